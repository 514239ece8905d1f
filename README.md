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
It shows the layout of release 1.2, drawn from the final DEF of its release
run on commit 4534dfe.

## Status

The block is **signed off**. Release 1.2 is commit 4534dfe, tagged `v1.2`:
multiframe alignment supervision per port (PORT_STATUS and PORT_EVENT bit 6,
OOM), built as a change of function on release 1.1's routed layout. A clean
whole sign-off run on it (`make signoff`, from a fresh checkout with an
empty build folder and an empty HOME) gave **SIGNOFF PASS**, with 29
checks passed (lock and frozen included) and antenna, rebuilt, levels,
faults and record not applicable, in 58 minutes. Every own script passed in the same run: the scan shift and
four-state runs on the final netlist, skew, insertion delay, SLVT share, hold
buffers, utilization, scan balance, the equivalence of this RTL's own
stitched netlist and the read-back of every hand-off view (run record
"Functional ECO: multiframe alignment supervision").

| Release | Commit | Tag | What it is |
|---|---|---|---|
| 1.2 | 4534dfe | `v1.2` | multiframe alignment supervision, a change of function on release 1.1's routed layout |
| 1.1 | 5746356 | `v1.1` | the aligner's shifters rewritten, proven equal to 1.0's RTL, laid out again; CI in about 10 minutes |
| 1.0 | 63881a1 | `v1.0` | the first signed-off layout |

Releases 1.1 and 1.0 stay buildable from their own commits. The release run
of 1.2 rebuilt release 1.1's routed layout from commit 5746356 as its start
(`make eco_start`), and its final DEF had the SHA-256 of release 1.1's
release run (e85305c4...); the rule stops the change on any other. `make gds`
on a fresh checkout of 63881a1 rebuilt release 1.0's final DEF with the
SHA-256 of its release run (9b15cdc0...), in 4 min 34 s at four threads.

### The change of function

The interface specification gained multiframe alignment supervision after
G.798's multiframe alignment process (section Overhead) and the OOM status
bit (section Register port), and the reference model and testbench took the
change before the RTL (commit c0becda, which gives the specification change
as its reason for changing the frozen RTL). The layout is release 1.1's,
patched:

1. `make eco_start` rebuilds release 1.1's routed database from commit
   5746356 and confirms it by its DEF's SHA-256.
2. `scripts/eco_patch.py` compares the synthesized netlists of release 1.1's
   RTL and this RTL register by register (structure first, then an SMT
   solver for cones that differ) and writes eco/mfas.patch: 254 flops and
   825 gates to add, 13 start register pins to reconnect, and the 211 start
   cells that then drive nothing to remove. make checks that the committed
   patch is the generator's.
3. `flow/eco_function.tcl` applies it with every start cell locked and
   legalizes the new cells; from their legal places it joins new loads to
   the nearest buffered copy of their start net, new flops to the nearest
   leaf buffer or gate of their own clock branch and to the nearest scan
   flop of that branch on a chain with room, then routes only the changed
   nets and repairs within the patch.
4. `flow/eco_hold.tcl` makes the last hold round on sign-off's own
   parasitics of the patched layout, at 6 ps, then fills.

The sign-off's frozen check, with release 1.1's database as its start, finds
ports, pins, pin order, outline, placement and clock tree unchanged apart
from the listed removed cells and added flops:

| Frozen check figure | Release 1.2 |
|---|---|
| cells_added | 1,106 (254 flops and 825 gates of the patch, 27 hold buffers) |
| cells_removed | 211 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 2,008 |

The change touched 4.21% of the nets and 9.87% of the signal
wire length (`scripts/eco_touched.py` on the start and final DEFs of the
release run).

Closed with release 1.2:

- the change of function, with its own testbench run (twelve runs, 39.5 s
  together), coverage and mutant bar on the new draw;
- the findings of the release 1.1 review: the hold margin at sign-off, now
  +6.1 ps at FF since the last hold round reads sign-off's parasitics;
  the exception endpoints, traced to the shift bound on scan_en, which now
  ends at the clock gates alone (run record "Exception endpoints of releases
  1.0 and 1.1"); the rise of hold buffers, traced to the top of the rx_clk
  tree, with every scan hop across clock gates in the hold report (run
  record "Hold buffers on scan hops across clock gates traced"); and the
  wording of five statements in the documents.

Closed with release 1.1: CI's length (about 10 minutes since the mutant
check's bench builds in about a minute) and the mutant survivor of release
1.0. Closed with release 1.0: every check of the sign-off command, the
planned size, the locked limits, the hand-off views and integration notes,
and the two findings of the layout review (design review DR-19 and DR-20).

The check lines of the release runs are in runs/11_release_signoff.txt
(1.0), runs/12_release_signoff.txt (1.1) and runs/14_release_signoff.txt
(1.2).

## Targets and results

Every figure in this table comes from the clean whole sign-off run of
release 1.2 on commit 4534dfe (`make signoff`, which records its figures in
runs/signoff.csv): the sign-off command's figures, and the skew, insertion,
SLVT, hold-buffer, utilization and scan figures of the project's own checks
in the same run. Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF.

| Target | Requirement | Measured |
|---|---|---|
| rx_clk, cl_clk, reg_clk | 941, 1000, 4000 ps | setup slack +152.5 ps (func SS); in shift the worst is the rx_rst_n recovery check, +702.9 ps (SS) |
| Setup and hold uncertainty | 30 ps, 10 ps | in both modes' SDC (sign-off sdc check passes) |
| Hold, both modes, SS and FF | met | +6.1 ps worst (FF), +22.5 ps at SS |
| Hold buffers | under 8% of standard-cell area | 3,018 buffers, 3.15% (hold report, by mode, domain, corner and path group, with every scan hop across clock gates) |
| Clock skew per domain | within 80 ps | rx_clk 20.5, cl_clk 32.3, reg_clk 24.6, scan_clk 44.7 ps (SS) |
| Insertion delay, rx_clk and cl_clk | at most 350 ps | 249 ps, 238 ps (SS) |
| Line input, client output, register port | 380 ps, 400 ps, 2.0 ns from the mean arrival | port registers within 10 ps of the mean (limit 47 ps) |
| SLVT share | at most 25% of cells | 0.5% |
| Static IR drop | within 3% per rail | 0.69% (4.8 mV), an estimate on the SRAMs' assumed power |
| Scan | 16 chains within 10% | 732 to 804 flops, 9.6%, shift run passes on the final netlist |
| Outline | 2:1 at 50% starting utilization, die at most 18,065 um2 | 189.00 x 95.58 um, 18,064.6 um2, unchanged from release 1.1 |
| Client payload, all ports at line rate | at least 123.0 Gb/s | 123.78 Gb/s (workload run) |
| Placed cells | about 40,000 planned, at most 80,000 | 41,770 |
| DRC, LVS, routing, crossings | clean | pass, 0 router violations |
| Coverage of lines and branches | 90% | 99.3%, 98.7% |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100% (20 of 20) |
| Testbench runs together | under 40 s | 39.5 s in the release run, 38.7 s on an otherwise idle machine (see Open items) |
| CI (`make -j3 ci`) | about 20 minutes | 9 min 41 s on commit 4f824bb and 8 min 48 s on commit 77bfb7c, each in a clean clone with an empty HOME |

The run record "Functional ECO: multiframe alignment supervision" compares
release 1.2 with release 1.1 check by check. Setup is release 1.1's path and
figure, since no path of the patch comes within 149 ps of it. Hold at FF rose
from +4.8 to +6.1 ps, because the last hold round timed on sign-off's own
parasitics. Skew rose by 2.7 ps (rx_clk) and 9.5 ps (reg_clk), and the worst
clock slew from 30.8 to 46.3 ps (limit 60), at leaf buffers that took new
flops. Release
1.1's figures are in runs/12_shifter_rewrite.rst and release 1.0's in
runs/11_clean_signoff.rst. The run record "Hold buffers on scan hops across
clock gates traced" finds the cause of release 1.1's rise in hold buffers in
the top of the rx_clk tree, and the stitching change that would remove most
of them in the next layout from synthesis.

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
| Mutant survivors | two of 30, the same two as in release 1.1's draw, and by reasoning neither can show at a pin: port 6's rx copy of the read pointer read wrongly for two cycles after a flush, and a bit of port 4's cleared previous word (testbench notes, section Mutants). |
| Hold buffers on scan hops | most of the 1,950 hold buffers on scan hops across clock gates would go if each domain were stitched branch by branch (run record "Hold buffers on scan hops across clock gates traced"). That restitches about 6,400 scan nets, so it waits for the next layout from synthesis; the share, 3.15%, is within the 8% budget meanwhile. |
| Register port clock-to-output | the register port's outputs leave 533.6 ps after the clock at SS, 50 ps later than in release 1.1, since three patch cells load the reg_clk reset synchronizer's first repair buffer, which gates every output; they keep over 1.5 ns of slack against their 2.0 ns budget (integration notes, section Port timing). |
| Room in the scan chains | the change of function filled chains 7 and 8 to the most that the 10% balance allows (804 flops against 732), so a later patch with flops near the overhead unit must rebalance the chains. |
| Testbench time | the twelve runs took 38.7 s (`signoff run ... --only bench -j 4` on commit 6871dc8, whose RTL and bench are release 1.2's) on an otherwise idle machine, and the sign-off command measured 39.5 s in the release run, with the layout checks running beside it (testbench notes, section Runs). |
| Pessimism credit at the lockup latches | OpenSTA's default credits 16 ps of clock reconvergence pessimism to the func check of scan_lockup_3_1 (launched on the rising, opening on the falling edge of cl_clk), the layout's timer 11 ps; the views' read-back times without it (integration notes, section Views). |
| SRAM views | the FIFO SRAM is the project's own abstract and the kit's fakerams have typical views only, so their timing, power and IR drop are estimates. |
| Limits | no locked limit was found to misstate the requirements, and no sign-off item needed a `tool:` row. |
| Timing model derate | the Liberty views' delay arcs carry no on-chip variation, so the chip must derate them by 5% as its own cells (integration notes, section Views). |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make -j3 ci

It runs the sign-off command's function checks (lock, design, the eleven
testbench runs, coverage), its mutant check beside them, then the flow from
RTL to detailed placement, the equivalence proof of the placed netlist against the RTL, the floorplan and
scan checks, the scan shift and four-state runs, and the early sign-off of
the constraints on the placed design.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan, placement of this RTL's own flow |
| `make gds` | the final layout, release 1.2's change of function on release 1.1's layout, and its GDS (`make gds FINAL_STAGE=8_final` lays this RTL out from synthesis instead) |
| `make eco_start` | release 1.1's routed layout rebuilt from commit 5746356 and confirmed by its final DEF's SHA-256 |
| `make eco_patch` | eco/mfas.patch and the frozen check's list, written from the synthesized netlists (`eco_patch_check`, part of the layout's make, stops on a difference) |
| `make eco_function`, `make eco_hold` | the patch applied to the start layout, then the last hold round on sign-off's parasitics |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes, the hold report, each read back (`make views_check`) |
| `make hold_report` | hold buffers by mode, domain, corner and path group, and every scan hop across clock gates with its buffers and clock arrivals (`test_hold_report` is its failing case) |
| `make equiv_frozen` | compares the placed netlist with release 1.0's RTL, taken from the repository's history (`test_equiv_frozen` is its failing case); it proved release 1.1's RTL equal to 1.0's, and was not run for release 1.2, whose RTL changes the function |
| `scripts/compare_layouts.py` | two layout builds side by side, stage by stage |
| `scripts/compare_signoff.py` | two sign-off reports side by side: slack by kind, mode and corner, and the figures |
| `scripts/eco_touched.py` | the nets, wire length and cells that a change on a routed layout touched |
| `make exception_endpoints` | the endpoints that each timing exception reaches on the final layout, by mode; `scripts/exception_endpoints.py compare` sets two such listings side by side |
| `make own_checks` | skew, insertion delay, SLVT share, hold buffers, utilization, scan balance |
| `make register_activity` | each register on a free clock branch with its bits, clock and output toggle rates, the share of cycles in which it can hold and its internal power, by unit, from a power run of the sign-off command (`ACTIVITY_RUN`, default build/signoff/caracal_frm) on the layout in the build folder (`test_register_activity` is its failing case) |
| `make signoff` | the final layout to GDS, the views and their read-back, the hold report, the own checks and their failing cases, the four-state and scan shift runs on the final netlist, and the whole sign-off run |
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
| flow/ | layout stages and their settings, by stage, and the stages of the change of function |
| eco/ | the functional patch of release 1.2, written by scripts/eco_patch.py |
| scripts/ | floorplan, pins, scan, GDS, checks and reports |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration, locked limits, the frozen check's list of release 1.2 |
| doc/ | specification: plan, interface, constraints, design review, testbench notes, integration notes, hold report |
| runs/ | run table and records of the runs that decided something |
| tests/ | own test inputs (cases) and the scan and four-state benches |
