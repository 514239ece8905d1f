# Caracal-FRM

Caracal-FRM is the twelve-port OTU2e receive framer and 10GBASE-R demapper of
a transponder chip. It takes one 128-bit word per rx_clk cycle from the SerDes
hub, finds each port's frame, checks the overhead (BIP-8, BEI, BDI, trail
trace, justification) and hands each port's OPU2e payload to the client bus
at the client's own rate through a rate FIFO and a loop-filtered NCO per port.
It also supervises each port's multiframe alignment. It is hardened flat in
ASAP7, rated for rx_clk up to 1.25 GHz (800 ps) and run at the OTU2e line
clock of 1.0625 GHz (941 ps), with six SRAMs and two modes, func and scan
shift.

![Final layout](doc/layout.png)

The picture is drawn from the final DEF by `make picture` (scripts/picture.tcl).
It shows the layout of release 1.6, drawn from the final DEF of its release
run on commit 1c74717. The spare cells' groups are marked on the same layout
in [doc/spare_map.png](doc/spare_map.png) (`make spare_picture`); release 1.6
uses none of them.

## Status

The block is **signed off**. Release 1.6 is commit 1c74717: release 1.5's
function (register map revision 03, ID 46524D03) and pins, synthesized and
laid out anew with rx_clk timed at 800 ps in release 1.5's footprint. A
clean whole sign-off run on it (`make signoff`, from a fresh checkout with an
empty build folder and an empty HOME) gave **SIGNOFF PASS**, with 29 checks
passed and antenna, rebuilt, levels, faults and record not applicable, in
1,728 s. The lock passed with the locked testbench and limits, the frozen
check held ports, pins, pin order and outline to release 1.5's final DEF,
rebuilt in the same run from its own commit, and the sign-off command's
equivalence check and gate-level runs passed on the final netlist. Every own
script passed in the same run: skew, insertion delay, SLVT share, hold
buffers, utilization, scan balance, the spare map and picture, the stitched
equivalence, the scan shift and four-state runs on the final netlist, and
the read-back of every hand-off view (run record "Release 1.6: line clock at
1.25 GHz", excerpts in runs/21_release_signoff.txt).

| Release | Commit | What it is |
|---|---|---|
| 1.6 | 1c74717 | release 1.5's function and pins, rx_clk at 800 ps: a new layout from synthesis in release 1.5's footprint, with the RTL changes for the line clock |
| 1.5 | 6f21fd4 | revision 03 (CONFIG_DONE), a change of function in metal alone on release 1.4's routed layout from its spare cells; the register port's reset synchronizer one level up its clock tree |
| 1.4 | 8f1657e | release 1.3's function from synthesis in release 1.3's footprint: spare cells, setup margin back, trees by place on the control nets |
| 1.3 | fd54574 | release 1.2's function from synthesis in release 1.2's footprint: less power and area, fewer hold buffers |
| 1.2 | 4534dfe | multiframe alignment supervision, a change of function on release 1.1's routed layout |
| 1.1 | 5746356 | the aligner's shifters rewritten, proven equal to 1.0's RTL, laid out again; CI in about 10 minutes |
| 1.0 | 63881a1 | the first signed-off layout |

Releases are named by their commits, and the repository holds no tags.
releases.tsv lists each release with its commit, the full SHA-256 of its
release run's final DEF, the thread count of that run and the make target
that rebuilds it, which is `gds` for every release so far. `make release_def
RELEASE=1.2` rebuilds release 1.2 from its own commit in build/release_1.2,
in a clean environment at that thread count, and stops unless the final DEF
has that SHA-256. Every release was rebuilt so after release 1.6's release
run, one after the other at eight threads, in a clean clone:

| Release | Final DEF SHA-256 | Rebuilt by | Threads | Time |
|---|---|---|---|---|
| 1.6 | b0556a80... | `make release_def RELEASE=1.6` | 8 | 209 s |
| 1.5 | 12f52f08... | `make release_def RELEASE=1.5`, which rebuilds release 1.4 first (`make metal_start` of commit 6f21fd4); also `make footprint` in release 1.6's release run | 8 | 278 s |
| 1.4 | f57f9d6b... | `make release_def RELEASE=1.4` | 8 | 195 s |
| 1.3 | e960a1d2... | `make release_def RELEASE=1.3` | 8 | 196 s |
| 1.2 | f85dd330... | `make release_def RELEASE=1.2`, which rebuilds release 1.1 first (`make eco_start` of commit 4534dfe) | 8 | 267 s |
| 1.1 | e85305c4... | `make release_def RELEASE=1.1` | 8 | 91 s |
| 1.0 | 9b15cdc0... | `make release_def RELEASE=1.0` | 8 | 91 s |

The rebuilds ran in a clean clone of commit fb69704 with an empty HOME.

Release 1.6's final DEF has the SHA-256 b0556a80... (releases.tsv), the same
in its release run, in a build of the same commit in the working checkout,
and in the rebuild above.

Only the first eight digits of release 1.0's SHA-256 (9b15cdc0) were on
record, in the run table. The full SHA-256 in releases.tsv is the one that
its first rebuild gave, and it begins with those digits.

### Release 1.7 in progress: the block in a square outline

![Square layout](doc/layout_square.png)

The square's picture is drawn by `make picture OUTLINE=square` from the
final DEF of build/square on commit be8a7e6, the layout of the unrecorded
sign-off run below (excerpt in runs/22_square_signoff_unrecorded.txt; run
table rows square_signoff_unrecorded, plan_compare_square, ci_square_17).
Fixed, with the runs that the design review names, but not yet in a
recorded release run: SQ-1 and SQ-3 to SQ-6, R-1.6-B and two of R-1.6-C's
three survivors; SQ-2's check passes but has not yet been shown failing on
a changed setting. Open: the recorded release run, R-1.6-A, the TTI clear
address survivor of R-1.6-C, and R-1.6-D for the 2:1 block in the
integration notes. No locked limit was found to misstate the requirements.

Not signed off. `caracal_frm_square` is release 1.6's block in a 1:1
outline (plan, section The square outline): die 134.568 x 134.460 um,
18,094.0 um2, 490 rows at 50.0% starting utilization, the FIFO macros in one
row on the north edge and the TTI and counter SRAMs under its west end, south
pins at 0.480 um and west pins at 0.384 um (doc/pins_square.rst, generated
by `make pin_table OUTLINE=square`). `make gds OUTLINE=square` builds it in
build/square; `make wide_layout` rebuilds the 2:1 block at the head and held
its final DEF to release 1.6's SHA-256 (b0556a80...) on commit be8a7e6.

A sign-off run of the square without recording (`make signoff_outline
OUTLINE=square SIGNOFF_RECORD=`, commit be8a7e6, working checkout, 22 min)
passed 28 checks and failed only `record`, since runs/signoff.csv has no row
for caracal_frm_square until a recorded release run: setup +124.0 ps and
hold +9.2 ps (sign-off's worst), 33.04 mW, cell area 7,142.8 um2, 35,094
synthesized cells. The recorded release run of both outlines (`make
signoff`) has not been run, so release 1.7 has no commit and releases.tsv no
row for it. The macro plans were compared at placement by `make
plan_compare` (runs/22_plan_compare_fifo_row.txt and
runs/22_plan_compare_fifo_block.txt, commit dadfd0a).

Open with it: the worst setup path at SS still passes a hold cell in front
of the counter SRAM's write data (HB1xp67, 87.3 ps, for a hold slack of
4.1 ps at FF against the last round's 9 ps margin), and two clock-side
attempts (the SRAM early-pin rule, which the counter SRAM's clock gate
bypasses, and an early clock for that gate, which stopped the clock tree
stage on a slew limit) did not remove it; the timing views' clock-to-output
on the square is 22.7 ps (client) and 21.4 ps (register port) short of the
layout with its 5% derate at SS, 12.1 and 10.9 ps at FF (`make views_derate
OUTLINE=square`, commit be8a7e6).

### Release 1.6: line clock at 1.25 GHz

The locked limits give rx_clk 0.800 ns in func, with the same uncertainties,
and a second payload goal, the least client payload of every bench run that
reports one. The testbench, locked at the state of the previous work, runs
the workload at 800 ps (`+test=workload`, the power workload) and at 941 ps
(`+period_ns=0.941 +test=line_rate`). The sign-off and flow constraints take
rx_clk at 800 ps, with the rx_rst_n bound and the crossings' bounds, and the
flow's `RX_CLK_PERIOD_PS` is 800 by default.

The RTL changes, each with its latency in the interface specification and
its reason in the run records "Line clock at 1.25 GHz: first placement" and
"Release 1.6: line clock at 1.25 GHz":

* the slot error crosses to reg_clk by a request held until the register
  domain acknowledges it, so the start-up error is no longer lost at 800 ps
  (R-G-A);
* the rx reset reaches only control state, 2,617 of 9,134 rx registers,
  through a registered copy in each unit placed among its loads (R-G-B);
* the counter update selects the upper bits' increment by the low byte's
  carry, registered with the read word (SG-1);
* the hunt's match gate opens on registered flags, the overhead unit writes
  its BIP-8 counts back at t+4, and the FIFO write side takes a registered
  one-hot port number.

At placement at 800 ps no rx_clk endpoint misses, against 17 on release
1.5's RTL, and one is below +50 ps, in a class that no change touched. The
layout keeps release 1.5's pins and outline and changes the base layers. It
has scan spare flops (R-1.5-A), a clock leaf of its own for the register
port's reset synchronizer (R-1.5-C), a scan enable tree sized by load count
(333 buffers against 584, R-1.4-B), the hub and host inputs timed in shift
against scan_in's budget instead of a false path, hold repair with the kit's
hold delay cells, and setup repair aimed at +50 ps.

Every figure below comes from the release run on commit 1c74717, or from
the run that its row names.

| Grade target | Target | Release 1.6 |
|---|---|---|
| Sign-off | SIGNOFF PASS in func and shift, SS and FF, rx_clk at 800 ps, lock and frozen check passing | SIGNOFF PASS, 29 checks |
| Setup, SS, func | at least +50 ps | +87.9 ps (counter SRAM write data) |
| Hold, FF, func and shift | at least +5 ps | +10.1 ps in both |
| Hold buffers | at most 1,000, under 8% of cell area | 832 (709 of them hold delay cells), 0.85% |
| Power, workload at 800 ps | at most 35.0 mW | 33.24 mW; clock network 4.29 mW against about 4.18 mW estimated at the first placement |
| Cell area with spares | at most 7,600 um2 | 7,151.2 um2 |
| Starting utilization in the frozen outline | 50% +-2% | 50.2% (5,765.0 um2 synthesized at 800 ps) |
| Client payload at 800 and 941 ps | at least 123.0 Gb/s | 123.782 Gb/s (workload, 800 ps), least of the runs 123.781 Gb/s |
| Skew, insertion, SLVT, IR drop, scan | 80 ps a domain, 350 ps, 25%, 3%, 16 chains within 10% | skew at SS rx_clk 47.6, cl_clk 30.5, reg_clk 40.5, scan_clk 56.3 ps; insertion 249.8 and 245.1 ps; SLVT 1.3%; IR drop 0.87%; 751 to 752 flops a chain |
| Register port late clock-to-output, SS | at most 500 ps | 445.0 ps (views' read-back) |
| Coverage and mutants | release 1.5's bars | 99.4% and 98.9%; 28 of 30 and 19 of 20 |
| Whole bench at 850 ps (R-G-C) | every run | 12 of 12 pass (simulator, RTL of b1cc4a2) |
| CI | within 20 minutes | 2 min 34 s on commit 1cb7515, in a clean clone with an empty HOME |

Closed with release 1.6: the grade's targets above, the review findings
R-G-A, R-G-B and R-G-C, the grade's review cases SG-1 to SG-5, and R-1.5-A,
R-1.5-C and R-1.4-B, each with the run that the design review names; the
start-up slot error, the setup margin at 800 ps, the scan enable tree, the
new flops outside the chains and the shift inputs' false path, which were
open items. What stays open is in the table Open items below.

### Release 1.5: configuration event in metal

The targets of this release, against release 1.4's release run, from the
sign-off command's figures, the views' read-back, the own checks and the
spare map of the release run on commit 6f21fd4:

| Figure | Release 1.4 | Target | Release 1.5 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in both modes at both corners, with the lock, frozen base layers and the equivalence with the new RTL | SIGNOFF PASS, 29 checks; equivalence 6 of 6 items against this RTL's synthesized netlist |
| Base layers | | unchanged: no cell added, removed, resized or moved | frozen check with base_layers, ports, pins, pin order and outline: 0 changes; cells added, removed, resized and moved 0; 84 nets rerouted |
| Function | revision 02 | revision 03: ID 46524D03, CONFIG_DONE in DOMAIN_STATUS bit 12, counted in IRQ_STATUS bit 12 | the bench's new checks each fail on release 1.4's RTL and pass on this one and in the sign-off's gate simulation of the final netlist, 24 of 24 items (testbench notes) |
| Setup slack, func at SS | +106.6 ps | at least +50 ps | +106.6 ps |
| Hold at FF, func and shift | +5.6 ps, +6.0 ps | at least +5 ps | +5.6 ps, +5.8 ps |
| Register port outputs, late clock-to-output at SS | 513.5 ps | at most 500 ps, or listed at its figure | 475.4 ps, met (247.0 ps at FF) |
| Skew per domain at SS, reg_clk with the new flops | 9.9 ps (reg_clk) | within 80 ps | rx_clk 48.7, cl_clk 24.6, reg_clk 36.0, scan_clk 55.8 ps; the new flops 0.3 ps after their leaf's register, and reg_clk's skew set by the reset synchronizer one level up |
| Spare cells | 561 free | a map of the used and free spares, and a picture that marks the used ones | 44 used in 10 groups (8 INV, 19 NAND2, 14 NOR2, 1 OAI22, 2 DFF), 517 free (doc/spare_map.rst, doc/spare_map.png) |
| Masks | | metal and via layers only | V1 to V6 and M2 to M7 changed (doc/metal_layers.rst); M1, M8, M9, the power grid, cells and fill unchanged |

What changed:

1. The interface specification, the reference model and the testbench
   first: revision 03, with a test for each case where the event meets
   other requests (a clear in the cycle where a copy ends, a configuration
   write while the bit is set, reg_clk's reset, and the copies that each
   reset starts), each seen to fail on release 1.4's RTL. Then the RTL:
   two registers of the register block, `config_busy_previous` and
   `config_done`.
2. `make metal_patch` (scripts/metal_patch.py) finds what the new RTL adds
   against release 1.4's synthesized netlist, proves the rest unchanged,
   synthesizes the patch onto the spare kinds alone and lays each cell onto
   the nearest free spare of its kind. The patch is committed with its
   spare table (eco/), and the flow stops if it is not the generator's.
3. The stage 10_1_metal_eco (flow/metal_eco.tcl) wires the patch on release
   1.4's rebuilt routed database, takes the reg_clk reset synchronizer's two
   flops one level up their clock tree, fails on any cell added, removed,
   moved or resized, and routes only the changed nets. It is the layout
   that is handed off.
4. The hub and host outputs are timed in shift against a 2 ns budget, and
   the two false paths left inside one clock have their proofs in the
   constraints notes (R-1.4-E).
5. The testbench's reset pins fall at 0.05 ns, so that the synchronizers
   see the edge that sets them, and the FIFO's assertions wait for a clock
   edge in reset: the bench now passes from random start values (R-1.4-C).

Closed with release 1.5, by its release run on commit 6f21fd4 unless a line
says otherwise: the change of function in metal, its sign-off with frozen
base layers, the register port's 500 ps target (R-1.4-A), the random start
(R-1.4-C), the spare picture (R-1.4-D) and the false paths inside one clock
(R-1.4-E). The scan enable tree (R-1.4-B) waits for the next new layout:
see Open items.

### Release 1.4: spare cells and setup margin

The targets of this release, against release 1.3's release run, from the
sign-off command's figures, the views' read-back, the own checks and the
spare map of the release run:

| Figure | Release 1.3 | Target | Release 1.4 |
|---|---|---|---|
| Setup slack, func at SS | +40.3 ps | at least +100 ps | +106.6 ps |
| Register port outputs, late clock-to-output at SS | 619.7 ps | at most 500 ps | 513.5 ps, **missed** (Open items) |
| Workload power (power_mw, TT, func), spares in | 31.51 mW | at most 32.0 mW | 31.63 mW |
| Standard-cell area without the spares | 7,136.1 um2 | at most 7,240 um2 | 7,159.2 um2, and 86.98 um2 of spares (cell_area_um2 7,246.2) |
| Hold buffers, both modes and corners | 637 | at most 1,000 | 737, with hold at sign-off +5.6 ps (func) and +6.0 ps (shift) worst at FF |
| Spare cells | none | 1 to 2% of the standard-cell area, every site within about 25 um | 561 spares and 74 tie cells in 37 groups, 1.2%, every sampled row site within 17.2 um |
| Footprint | release 1.2's | release 1.3's (SHA-256 e960a1d2...) | frozen check: ports, pins, pin order and outline unchanged |
| Function | release 1.3's | equal to release 1.3's RTL and synthesized netlist | RTL unchanged; `make equiv_release_1.3` passed, 6 of 6 items |

What changed, in the order of the run record's layouts:

1. Power recovery behind the tree is off. It had saved 0.03 mW and 15 um2
   for about 90 ps of setup slack in release 1.3, which the next release's
   metal-only change will spend on wires to the spares.
2. A new stage, 5_1_spares (flow/spares.tcl), places groups of spare gates
   and flops on a lattice of 17 um Manhattan reach and adds groups where row
   sites are still out of reach, clear of the SRAMs' hold buffer bands. Each
   group takes the smallest usable kit cells of each kind by query, at the
   threshold voltage of the logic around it, with a larger mix among the
   register block, the overhead unit and the hunt. Inputs and the spare
   flops' clocks are tied low through the group's tie cells, outputs are
   open, and the cells are fixed before detailed placement (plan, section
   Spare cells). `make spare_query` lists the free spares by kind near a
   place or a cell, `make spare_map` maps them by group and region.
3. The scan enable and the reset synchronizers' nets of 64 loads or more get
   trees built by place before the slew repair (flow/control_nets.tcl). The
   34 gates that force the register port idle during reg_clk's reset take
   it from one INVx6 among them, straight from the synchronizer, whose flops
   stand beside it (plan, section Control nets).
4. The power report traces the slew repair's buffers to their root nets
   (section "Slew repair buffers by net"): in release 1.3, 0.508 of their
   0.522 mW were on data selects of large fan-out, which stay with the
   timing-driven repair.

Closed with release 1.4, by its release run on commit 8f1657e unless a line
says otherwise: the setup margin (finding R-1.3-A of the release 1.3
review), power, area and hold buffers with the spares in, the spare cells
and their query, the footprint of release 1.3 and the function; the slew
repair traced by net (R-1.3-B, its tracing half); every excepted endpoint
traced by exception, with no constraint to correct (R-1.3-C, run record
"Excepted endpoints of release 1.3"); a sharper test of the TTI clear after
reset, which shows that the surviving mutant `u_tti_ram.clear_addr[4]`
changes nothing at any pin (R-1.3-D, testbench notes); and releases named
by commit, each rebuilt to its SHA-256 (R-1.3-E). The register port target
of 500 ps was missed after six structures (R-1.3-B): see Open items.

### Release 1.3: power and area

The three targets of this release, against release 1.2's release run, both
from the sign-off command's figures and the hold report:

| Figure | Release 1.2 | Target | Release 1.3 |
|---|---|---|---|
| Workload power (power_mw, TT, func) | 33.00 mW | at most 32.0 mW | 31.51 mW |
| Standard-cell area (cell_area_um2) | 7,387.1 um2 | at most 7,240 um2 | 7,136.1 um2 |
| Hold buffers, both modes and corners | 3,018 | at most 1,500 | 637, with hold at sign-off +5.8 ps worst at FF |

What changed, in the order of the run record's layouts:

1. Scan chains are stitched branch by branch: all flops behind one clock
   gate, or on a domain's free branch, follow each other, so a chain passes
   between branches on 131 hops of 11,977 (scripts/scan_chains.py). The
   hold buffers on scan hops across clock gates fell from 1,958 in release
   1.2 to 14.
2. The FIFO SRAMs' write clocks come 40 ps (SS) before the leaves' median,
   for the SRAMs' 50 ps hold time on their write pins.
3. Hold repair before routing mends misses alone, and a last round
   (`make hold_round`) times the routed layout on the sign-off command's own
   parasitics and buffers the ends under 6 ps.
4. Timing-driven placement keeps its repairs virtual, which dropped some
   1,900 rebuffer cells, and power recovery behind the tree gives setup
   slack beyond 40 ps to smaller cells.
5. The clock tree aims at a slew of 52 ps at SS in place of 40 ps, which
   took 0.31 mW off the tree on the workload.
6. The RTL puts 836 register bits that hold in almost every cycle of the
   workload behind 19 new clock gates (commit 0dab2e3), with the register
   activity table of the power report as its reason. The sign-off command's
   equivalence check proved the final netlist equal to release 1.2's
   synthesized netlist (`make equiv_release_1.2`), and the locked testbench
   passed.

The frozen check holds ports, pin shapes, pin order and outline to release
1.2's final DEF, which make rebuilds from commit 4534dfe and confirms by its
SHA-256, so the abstract that chip integration holds stays valid. Power by
group before and after is in the power reports "Power of the final layout of
release 1.2, commit 4534dfe" and "Power of the final layout, commit
fd54574" in doc/, both written by `make power_report`.

Closed with release 1.3, all by its release run on commit fd54574: the
three targets above; the findings of the release 1.2 review on clock slew
(37.7 ps at TT, with the slew aim of 52 ps as its reason), register port
clock-to-output (the new figure and its path, see Open items), scan balance
(748 to 749 flops, so one chain can take 74 more flops before the 10% bar)
and bench time (25.9 s, with the machine's load in the run record); and the
hold buffers on scan hops across clock gates, which release 1.2 left open
(14 against 1,958). Closed with release 1.2: the change of function and the
findings of the release 1.1 review. Closed with release 1.1: CI's length and
the mutant survivor of release 1.0. Closed with release 1.0: every check of
the sign-off command, the planned size, the locked limits, the hand-off
views and integration notes. What stays open is in the table Open items
below, each row with the run that gives its figure.

## Targets and results

Every figure in this table comes from the clean whole sign-off run of
release 1.6 on commit 1c74717 (`make signoff`, which records its figures in
runs/signoff.csv): the sign-off command's figures, and the skew, insertion,
SLVT, hold-buffer, utilization and scan figures of the project's own checks
in the same run. Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF.
The grade's own targets are in the table above.

| Target | Requirement | Measured |
|---|---|---|
| rx_clk, cl_clk, reg_clk | 800, 1000, 4000 ps | setup slack +87.9 ps (func SS, into the counter SRAM's write data); in shift the worst is the rx_rst_n recovery check, +688.2 ps (SS) |
| Setup and hold uncertainty | 30 ps, 10 ps | in both modes' SDC (sign-off sdc check passes) |
| Hold, both modes, SS and FF | met | +10.1 ps worst (func and shift at FF), +25.8 ps at SS |
| Hold buffers | under 8% of standard-cell area | 832, 0.85% (hold report, by mode, domain, corner and path group, with every scan hop across clock gates) |
| Clock skew per domain | within 80 ps | rx_clk 47.6, cl_clk 30.5, reg_clk 40.5, scan_clk 56.3 ps (SS); the FIFO SRAM write clocks are the earliest rx_clk pins by design, and the reg_clk reset synchronizer the earliest reg_clk and scan_clk pins |
| Insertion delay, rx_clk and cl_clk | at most 350 ps | 250 ps, 245 ps (SS) |
| Line input, client output, register port | 380 ps, 400 ps, 2.0 ns from the mean arrival | port registers within 42.8 ps of the mean (sign-off's port skew); register port outputs 445.0 ps late clock-to-output at SS |
| Clock slew | at most 60 ps at TT | 38.4 ps |
| SLVT share | at most 25% of cells | 1.3% |
| Static IR drop | within 3% per rail | 0.87% (6.1 mV), an estimate on the SRAMs' assumed power |
| Scan | 16 chains within 10% | 751 to 752 flops, 0.1%, shift run passes on the final netlist; the spare flops are outside the chains |
| Outline | 2:1 at 50% starting utilization, die at most 18,065 um2 | 189.00 x 95.58 um, 18,064.6 um2, release 1.5's (frozen check) |
| Client payload, all ports at line rate | at least 123.0 Gb/s | 123.782 Gb/s (workload run, 800 ps), 123.781 Gb/s at 941 ps |
| Placed cells | about 40,000 planned, at most 80,000 | 38,529, of which 635 spare and tie cells (none in use); 35,094 synthesized |
| DRC, LVS, routing, crossings | clean | pass, 0 router violations |
| Coverage of lines and branches | 90% | 99.4%, 98.9% |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 95% (19 of 20) |
| Testbench runs together | under 40 s | 21.5 s in the release run, beside the other checks |
| CI (`make -j3 ci`) | about 20 minutes | 2 min 34 s on commit 1cb7515, in a clean clone with an empty HOME, with the twelve bench runs (workload at 800 ps, line_rate at 941 ps), the line clock check and the flow through the clock tree at 800 ps |

The run record "Release 1.6: line clock at 1.25 GHz" gives the RTL changes
and their placement, the layout, the release run against every target, the
worst path and the clock network's power. Release 1.5's figures are in the
run record "Metal-only change: configuration event", release 1.4's in
"Spare cells and setup margin", release 1.3's in "Power and area recovery",
release 1.2's in "Functional ECO: multiframe alignment supervision",
release 1.1's in "Aligner shifters rewritten for a quick bench build" and
release 1.0's in "Clean whole sign-off".

The outline, derived from the frozen synthesis at 50% starting utilization
and twice as wide as tall, is a die of 189.00 x 95.58 um with a core of
186.84 x 93.42 um (17,454.6 um2). The planned size was corrected from 51,000
to about 40,000 placed cells after the first synthesis, because HUNT_OFFSETS
at 128, the top of its range, moves the size by 1.4% only (plan, section
Floorplan). Paths, power and IR drop through the SRAMs rest on typical-only
views, and the FIFO SRAM is the project's own abstract, so those figures are
estimates.

## Hand-off views

`make views` builds the views from the final layout into `build/views/` and
reads each back in a fresh session of an open tool. They are built, never
committed. The integration notes give the figures that the read-back
compares and their tolerances.

| View | Built by | Read back by |
|---|---|---|
| GDS | KLayout merge of the routed DEF (`make gds`) | KLayout: outline and every pin against the LEF |
| Abstract LEF | the router, at SS | OpenROAD with the kit's technology LEF, with the Liberty |
| Liberty, SS and FF | the router, one corner a session, func constraints without driving cells | OpenROAD: port slacks and clock-to-output against the flat layout, within 1 and 2 ps |
| Netlist, SPEF per corner | the router | OpenSTA: both modes at both corners, worst slack within 2 ps of the layout |
| SDC of func and shift | the router, as resolved on the layout | OpenSTA, read at either corner alone |
| Hold report | `make hold_report` | checked present |

## Open items

| Item | State |
|---|---|
| Mutant survivors in changed logic | 28 of 30 and 19 of 20 caught in release 1.6's release run. Beside `u_tti_ram.clear_addr[4]` inverted, as in release 1.5, two survivors are new: bit 105 of the value that the port clear writes into the aligner's previous word, inverted (frm_align.sv line 72, since the reset of that row was dropped), and bit 0 of port 4's JC history stuck at 1 (frm_oh.sv line 169). The first shows only when a FAS straddles the first word after a port is enabled, the second only for a JC pattern on port 4 that no test sends; this is reasoning, not a proof. Both want a better test, which waits until the testbench lock is lifted (run record "Release 1.6: line clock at 1.25 GHz", section Release run). |
| Slot error events during a handshake | an error that comes while the previous one is still crossing to reg_clk raises one more event after it, so a burst of errors can set SLOT_ERROR twice about 24 ns apart, and a host that clears it right after a burst can find it set again (interface specification, section Register port). This is the chosen behaviour, stated, not a fault. |
| Fill rule at other periods | the hub's idle rule was checked at 941, 800 and 850 ps, and the whole bench passes at 850 ps. At 820 ps, 508 of 9,728 start phases find no row start with two busy rounds after it within three rows, so the enable test could fail there (testbench notes, section Check of the line clock). |
| Hold margin of the last round | sign-off timed a scan_in path 4 ps worse than the flow's own session, so the last hold round keeps 10 ps on sign-off's parasitics, and 832 hold cells stand where 628 sufficed at 6 ps on a layout that missed the 5 ps target by 2.7 ps at one end (run record "Release 1.6: line clock at 1.25 GHz", section Layout). The cause of the 4 ps was not found. |
| Hold delay cells | hold repair takes the kit's HB1xp67 to HB4xp67 (709 cells), which the platform bars elsewhere to ease routing. Routing, DRC and LVS are clean in the release run; a metal change that moves them has not been tried. |
| Slew repair on data selects | the slew repair's buffers on data selects of large fan-out (the demapper's word counts, the aligner's select terms) stay with the timing-driven repair, and no structure was designed for them (power report, section Slew repair buffers by net). |
| Random start in CI | the sign-off command's gate-level runs start from three random states and all ones in every release run. The project's own random-start runs in Verilator take about 3 minutes to build, so CI does not run them (testbench notes, section Start from random values). |
| Flops that still hold | flops that clock at full rate while they hold take internal power (power report, section Registers clocked while they hold); release 1.6 changed none for this. |
| Proof against an earlier release's RTL | the project's netlist proof (`make equiv_frozen FROZEN_COMMIT=4534dfe`) ends without an answer for release 1.3's clock gates. Release 1.6 changes the function at reset and in the slot error's timing, so it is not equal to release 1.5's RTL, and no such proof was attempted; the sign-off command's equivalence check proves the final netlist equal to this RTL's synthesized netlist. |
| Pessimism credit at the lockup latches | OpenSTA's default credits clock reconvergence pessimism to the func check of the cl_clk lockup latch, the layout's timer less; the views' read-back times without it (integration notes, section Views). |
| SRAM views | the FIFO SRAM is the project's own abstract and the kit's fakerams have typical views only, so their timing, power and IR drop are estimates. |
| Limits | no locked limit was found to misstate the requirements, and no sign-off item needed a `tool:` row. The testbench's pending list allows any row, and the project lists none (tb/pending is absent), since the release run has nothing open. |
| Timing model derate | the Liberty views' delay arcs carry no on-chip variation, so the chip must derate them by 5% as its own cells (integration notes, section Views). |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make -j3 ci

It runs the sign-off command's function checks (lock, design, the twelve
testbench runs, coverage), its mutant check beside them, then the flow from
RTL through the clock tree, the equivalence proof of the placed netlist
against the RTL, the floorplan and scan checks, the scan shift and
four-state runs, the early sign-off of the constraints on the placed design,
the testbench's line clock check, and the failing cases of the power report,
the register activity table, the footprint's SHA-256 check, the release
rebuild, the spare query, map and picture, the metal patch's generator, the
layer comparison, the line clock check and the speed grade's classes.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan, placement of this RTL's own flow; `RX_CLK_PERIOD_PS` sets rx_clk's period in the flow's constraints (800 by default) |
| `make grade_place`, `grade_tree` | synthesis and placement at `GRADE_PERIOD_PS` (800 by default) in build/grade_800, the endpoints within 200 ps of failing with the worst path of each register group, the floorplan check, and the endpoints below the grade's +50 ps by class and unit; `grade_tree` the same behind the clock tree (`test_grade_classes` is the classes' failing case) |
| `make grade_release` | a sign-off run's setup slacks at SS in func (`GRADE_SIGNOFF_RUN`), with rx_clk's paths moved to the grade's period, by class and unit |
| `make line_clock_check` | the testbench's idle rounds and rx_clk counts at 941, 800 and 850 ps in the simulator, against an exact computation (`test_line_clock` is its failing case) |
| `make gds` | the final layout and its GDS: this RTL laid out from synthesis to 8_final, with the last hold round on sign-off's parasitics (`make hold_round`); `FINAL_STAGE=9_eco` adds an ECO round on the final layout |
| `make metal_start`, `metal_patch`, `metal_patch_check`, `metal_eco` | the stages of release 1.5's change in metal, which release 1.6 does not run, kept for a later change: release 1.4's routed database rebuilt as the start; the patch of this RTL against release 1.4's synthesized netlist, synthesized onto the spare kinds and laid onto spares (eco/config_done.patch and its spare table); the check that the committed patch is the generator's; the stage that wires and routes it (`test_metal_patch` is the generator's failing case) |
| `make metal_layers` | the routed shapes of the final DEF against the start by layer, and whether the power grid and the cells stayed the same (doc/metal_layers.rst; `test_metal_layers` is its failing case) |
| `make footprint` | release 1.5's final DEF rebuilt from commit 6f21fd4 and confirmed by its SHA-256, copied to build/flow/footprint_release_1.5.def as the frozen check's start (`test_footprint` is its failing case) |
| `make release_def RELEASE=1.x` | a release of releases.tsv rebuilt from its own commit in build/release_1.x, at the thread count of its release run, and confirmed by its SHA-256 (`test_release_def` is its failing case, with a release that the list does not hold) |
| `make eco_start`, `eco_patch`, `eco_function`, `eco_hold` | the stages of release 1.2's change of function on release 1.1's layout, kept for a later change of function (`make gds FINAL_STAGE=9_2_eco_hold`); they start from commit 5746356 |
| `make spare_query` | the free spare cells near a place (`SPARE_AT="X Y"` in um) or a cell (`SPARE_CELL`), of the kinds in `SPARE_KIND`, within `SPARE_WITHIN` um, nearest first, with their groups' tie nets (`test_spare_cells` is its failing case) |
| `make spare_map`, `make spare_picture` | the spares by group and region, free and used, with every used spare's pins and the farthest row site from a group, and the layout picture with the groups marked and the used spares drawn in their own colour |
| `make power_report` | power by group, clock tree level, unit and branch, the flops clocked while they hold, and the slew repair's buffers by root net, from a sign-off power run (`POWER_RUN`; `test_power_report` is its failing case) |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes, the hold report, each read back (`make views_check`) |
| `make hold_report` | hold buffers by mode, domain, corner and path group, and every scan hop across clock gates with its buffers and clock arrivals (`test_hold_report` is its failing case) |
| `make equiv_frozen` | compares the placed netlist with an earlier release's RTL, taken from the repository's history (`FROZEN_COMMIT`, release 1.0's by default; `test_equiv_frozen` is its failing case); it proved release 1.1's RTL equal to 1.0's, and ends without an answer against release 1.2's RTL for release 1.3's clock gates |
| `scripts/compare_layouts.py` | two layout builds side by side, stage by stage |
| `scripts/compare_signoff.py` | two sign-off reports side by side: slack by kind, mode and corner, and the figures |
| `scripts/eco_touched.py` | the nets, wire length and cells that a change on a routed layout touched |
| `make exception_endpoints` | the endpoints that each timing exception reaches on the final layout, by mode; `scripts/exception_endpoints.py compare` sets two such listings side by side |
| `make own_checks` | skew, insertion delay, SLVT share, hold buffers, utilization, scan balance |
| `make register_activity` | each register on a free clock branch with its bits, clock and output toggle rates, the share of cycles in which it can hold and its internal power, by unit, from a power run of the sign-off command (`ACTIVITY_RUN`, default build/signoff/caracal_frm) on the layout in the build folder (`test_register_activity` is its failing case) |
| `make signoff` | the final layout to GDS, the views and their read-back, the hold report, the own checks and their failing cases, the spare map and picture, release 1.5's footprint, the stitched equivalence, the four-state and scan shift runs on the final netlist, the whole sign-off run, then the power report |
| `scripts/run_bench.sh` | the testbench runs in Verilator |
| `python3 model/frm_model.py check` | the reference model's self-check |

Tools that the project needs: the sign-off command `signoff`, Verilator 5,
OpenROAD, KLayout, the SMT solver z3 (for `make eco_patch` and `metal_patch`), Python 3 and
GNU make, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which tool runs each step. Runs leave
everything under `build/`.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `caracal_frm` |
| tb/ | self-checking top-level testbench and SRAM models for it |
| model/ | reference model of the receive path (Python) |
| macros/ | generator and views of the two-clock FIFO SRAM abstract |
| constraints/ | SDC for the flow and for each sign-off mode |
| flow/ | layout stages and their settings, by stage (spare cells and the control nets' trees among them), and the stages of a change of function and of a change in metal |
| eco/ | the functional patch of release 1.2 (scripts/eco_patch.py) and the metal patch of release 1.5 with its spare table (scripts/metal_patch.py) |
| scripts/ | floorplan, pins, scan, GDS, checks and reports |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration, locked limits, and the frozen check's list of release 1.2's change of function, which eco_patch writes |
| releases.tsv | every release by commit, with its final DEF's SHA-256, threads and make target |
| doc/ | specification: plan, interface, constraints, design review, testbench notes, integration notes, hold report, power reports, spare map, the layers of the metal change |
| runs/ | run table and records of the runs that decided something |
| tests/ | own test inputs (cases) and the scan and four-state benches |
