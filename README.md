# Caracal-FRM

Caracal-FRM is the twelve-port OTU2e receive framer and 10GBASE-R demapper of
a transponder chip. It takes one 128-bit word per rx_clk cycle from the SerDes
hub, finds each port's frame, checks the overhead (BIP-8, BEI, BDI, trail
trace, justification) and hands each port's OPU2e payload to the client bus
at the client's own rate through a rate FIFO and a loop-filtered NCO per port.
It also supervises each port's multiframe alignment. It is hardened flat in
ASAP7 with rx_clk at 1.0625 GHz, six SRAMs and two modes, func and scan
shift.

![Final layout](doc/layout.png)

The picture is drawn from the final DEF by `make picture` (scripts/picture.tcl).
It shows the layout of release 1.3, drawn from the final DEF of its release
run on commit fd54574.

## Status

The block is **signed off**. Release 1.3 is commit fd54574:
release 1.2's function laid out again from synthesis in release 1.2's
footprint, for less power and area. A clean whole sign-off run on it
(`make signoff`, from a fresh checkout with an empty build folder and an
empty HOME) gave **SIGNOFF PASS**, with 29 checks passed (lock, with
the locked testbench, and frozen included) and antenna, rebuilt, levels, faults and record not applicable, in
46 minutes. Every own script passed in the same run: the scan shift
and four-state runs on the final netlist, skew, insertion delay, SLVT share,
hold buffers, utilization, scan balance, the equivalence of this RTL's own
stitched netlist, the equivalence of the final netlist with release 1.2's
synthesized netlist, and the read-back of every hand-off view (run record
"Power and area recovery").

| Release | Commit | What it is |
|---|---|---|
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
has that SHA-256. Every release was rebuilt so, one after the other at
eight threads:

| Release | Final DEF SHA-256 | Rebuilt by | Threads | Time |
|---|---|---|---|---|
| 1.3 | e960a1d2... | `make footprint`, the frozen check's start | 8 | 380 s |
| 1.2 | f85dd330... | `make release_def RELEASE=1.2`, which rebuilds release 1.1 first (`make eco_start` of commit 4534dfe) | 8 | 476 s, of which 186 s for release 1.1 |
| 1.1 | e85305c4... | `make release_def RELEASE=1.1` | 8 | 141 s |
| 1.0 | 9b15cdc0... | `make release_def RELEASE=1.0` | 8 | 146 s |

Only the first eight digits of release 1.0's SHA-256 (9b15cdc0) were on
record, in the run table. The full SHA-256 in releases.tsv is the one that
this rebuild gave, and it begins with those digits.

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
release 1.3 on commit fd54574 (`make signoff`, which records its figures in
runs/signoff.csv): the sign-off command's figures, and the skew, insertion,
SLVT, hold-buffer, utilization and scan figures of the project's own checks
in the same run. Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF.
The three targets of release 1.3 are in the table above.

| Target | Requirement | Measured |
|---|---|---|
| rx_clk, cl_clk, reg_clk | 941, 1000, 4000 ps | setup slack +40.3 ps (func SS, into the counter SRAM's write data); in shift the worst is the rx_rst_n recovery check, +828.9 ps (SS) |
| Setup and hold uncertainty | 30 ps, 10 ps | in both modes' SDC (sign-off sdc check passes) |
| Hold, both modes, SS and FF | met | +5.8 ps worst (func FF), +6.1 ps in shift at FF, +17.2 ps at SS |
| Hold buffers | under 8% of standard-cell area | 637 buffers, 0.73% (hold report, by mode, domain, corner and path group, with every scan hop across clock gates) |
| Clock skew per domain | within 80 ps | rx_clk 49.4, cl_clk 36.5, reg_clk 11.4, scan_clk 59.0 ps (SS); the FIFO SRAM write clocks are the earliest rx_clk pins by design |
| Insertion delay, rx_clk and cl_clk | at most 350 ps | 255 ps, 232 ps (SS) |
| Line input, client output, register port | 380 ps, 400 ps, 2.0 ns from the mean arrival | port registers within 8 ps of the mean (limit 47 ps) |
| Clock slew | at most 60 ps at TT | 37.7 ps |
| SLVT share | at most 25% of cells | 0.2% |
| Static IR drop | within 3% per rail | 0.74% (5.2 mV), an estimate on the SRAMs' assumed power |
| Scan | 16 chains within 10% | 748 to 749 flops, 0.1%, shift run passes on the final netlist |
| Outline | 2:1 at 50% starting utilization, die at most 18,065 um2 | 189.00 x 95.58 um, 18,064.6 um2, release 1.2's (frozen check) |
| Client payload, all ports at line rate | at least 123.0 Gb/s | 123.78 Gb/s (workload run) |
| Placed cells | about 40,000 planned, at most 80,000 | 38,059 |
| DRC, LVS, routing, crossings | clean | pass, 0 router violations |
| Coverage of lines and branches | 90% | 99.3%, 98.7% |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 95% (19 of 20) |
| Testbench runs together | under 40 s | 25.9 s in the release run, beside the other checks |
| CI (`make -j3 ci`) | about 20 minutes | 5 min 27 s on commit 440e7bc, in a clean clone with an empty HOME |

The run record "Power and area recovery" compares release 1.3 with release
1.2 check by check, and gives each layout of this release with the change
that it tried and its power. Setup slack went to power and area: power
recovery behind the tree leaves 40 ps on placement's estimates. Release
1.2's figures are in the run record "Functional ECO: multiframe alignment
supervision", release 1.1's in "Aligner shifters rewritten for a quick bench
build" and release 1.0's in "Clean whole sign-off".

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
| Proof against release 1.2's RTL | the project's netlist proof (`make equiv_frozen FROZEN_COMMIT=4534dfe`) ends without an answer, with the 19 new clock gates among the registers that it cannot pair, also with its key that takes a clock gate for an enable. The sign-off command's equivalence check, which takes a clock gate for the enable that it replaces, proved the final netlist equal to release 1.2's synthesized netlist (`make equiv_release_1.2`, part of `make signoff`). |
| Mutant survivors | three: the two of release 1.2's draw, which by reasoning cannot show at a pin (testbench notes, section Mutants), and in control logic `u_tti_ram.clear_addr[4]` inverted, which changes only the order in which the TTI SRAM is cleared after reset. The testbench is locked for release 1.3, so no check was added; the bars (85% and 70%) are met. |
| Flops that still hold | 1,632 flops clock at full rate while they hold in the workload (1.60 mW of internal power): the FIFO's read pointer copies, free registers of the egress rows and of the overhead unit, and the register block's status registers (power report, section Registers clocked while they hold). |
| Excepted endpoints | 1,595 against release 1.2's 1,558; the 19 new clock gates' test inputs account for 19 under the shift bound on scan_en, and the other 18 were not traced. |
| Register port clock-to-output | 619.7 ps late at SS (release 1.2: 533.6 ps, release 1.1: 483.2 ps), 317.4 ps at FF, by the views' read-back. Every output is gated by the reg_clk reset synchronizer's flop, clocked 212 ps after the reg_clk pin in a timing run of the views, whose output reaches the output gates through an inverter and two slew repair buffers, the second driving 37 gates (185 ps). The outputs keep 1.56 ns of slack against their 2.0 ns budget; a buffer tree on that net is left for a later layout (integration notes, section Read-back of the views). |
| Pessimism credit at the lockup latches | OpenSTA's default credits clock reconvergence pessimism to the func check of the cl_clk lockup latch, the layout's timer less; the views' read-back times without it (integration notes, section Views). |
| SRAM views | the FIFO SRAM is the project's own abstract and the kit's fakerams have typical views only, so their timing, power and IR drop are estimates. |
| Limits | no locked limit was found to misstate the requirements, and no sign-off item needed a `tool:` row. |
| Timing model derate | the Liberty views' delay arcs carry no on-chip variation, so the chip must derate them by 5% as its own cells (integration notes, section Views). |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make -j3 ci

It runs the sign-off command's function checks (lock, design, the twelve
testbench runs, coverage), its mutant check beside them, then the flow from
RTL to detailed placement, the equivalence proof of the placed netlist
against the RTL, the floorplan and scan checks, the scan shift and
four-state runs, the early sign-off of the constraints on the placed design,
and the failing cases of the power report, the register activity table and
the footprint's SHA-256 check.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan, placement of this RTL's own flow |
| `make gds` | the final layout of this RTL from synthesis (8_final), with the last hold round on sign-off's parasitics (`make hold_round`), and its GDS |
| `make footprint` | release 1.3's final DEF rebuilt from commit fd54574 and confirmed by its SHA-256, copied to build/flow/footprint_release_1.3.def as the frozen check's start (`test_footprint` is its failing case) |
| `make release_def RELEASE=1.x` | a release of releases.tsv rebuilt from its own commit in build/release_1.x, at the thread count of its release run, and confirmed by its SHA-256 (`test_release_def` is its failing case, with a release that the list does not hold) |
| `make eco_start`, `eco_patch`, `eco_function`, `eco_hold` | the stages of release 1.2's change of function on release 1.1's layout, kept for a later change of function (`make gds FINAL_STAGE=9_2_eco_hold`); they start from commit 5746356 |
| `make power_report` | power by group, clock tree level, unit and branch, and the flops clocked while they hold, from a sign-off power run (`POWER_RUN`; `test_power_report` is its failing case) |
| `make equiv_release_1.3` | the sign-off command's equivalence check of the final layout against release 1.3's synthesized netlist, from the footprint's rebuild |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes, the hold report, each read back (`make views_check`) |
| `make hold_report` | hold buffers by mode, domain, corner and path group, and every scan hop across clock gates with its buffers and clock arrivals (`test_hold_report` is its failing case) |
| `make equiv_frozen` | compares the placed netlist with an earlier release's RTL, taken from the repository's history (`FROZEN_COMMIT`, release 1.0's by default; `test_equiv_frozen` is its failing case); it proved release 1.1's RTL equal to 1.0's, and ends without an answer against release 1.2's RTL for release 1.3's clock gates |
| `scripts/compare_layouts.py` | two layout builds side by side, stage by stage |
| `scripts/compare_signoff.py` | two sign-off reports side by side: slack by kind, mode and corner, and the figures |
| `scripts/eco_touched.py` | the nets, wire length and cells that a change on a routed layout touched |
| `make exception_endpoints` | the endpoints that each timing exception reaches on the final layout, by mode; `scripts/exception_endpoints.py compare` sets two such listings side by side |
| `make own_checks` | skew, insertion delay, SLVT share, hold buffers, utilization, scan balance |
| `make register_activity` | each register on a free clock branch with its bits, clock and output toggle rates, the share of cycles in which it can hold and its internal power, by unit, from a power run of the sign-off command (`ACTIVITY_RUN`, default build/signoff/caracal_frm) on the layout in the build folder (`test_register_activity` is its failing case) |
| `make signoff` | the final layout to GDS, the views and their read-back, the hold report, the own checks and their failing cases, release 1.3's footprint, the four-state and scan shift runs on the final netlist, the whole sign-off run, then the equivalence with release 1.3's netlist and the power report |
| `scripts/run_bench.sh` | the testbench runs in Verilator |
| `python3 model/frm_model.py check` | the reference model's self-check |

Tools that the project needs: the sign-off command `signoff`, Verilator 5,
OpenROAD, KLayout, the SMT solver z3 (for `make eco_patch`), Python 3 and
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
| flow/ | layout stages and their settings, by stage, and the stages of a change of function |
| eco/ | the functional patch of release 1.2, written by scripts/eco_patch.py |
| scripts/ | floorplan, pins, scan, GDS, checks and reports |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration, locked limits, and the frozen check's list of release 1.2's change of function, which eco_patch writes |
| doc/ | specification: plan, interface, constraints, design review, testbench notes, integration notes, hold report, power reports of releases 1.2 and 1.3 |
| runs/ | run table and records of the runs that decided something |
| tests/ | own test inputs (cases) and the scan and four-state benches |
