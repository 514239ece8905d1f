# Caracal-FRM

Caracal-FRM is the twelve-port OTU2e receive framer and 10GBASE-R demapper of
a transponder chip. It takes one 128-bit word per rx_clk cycle from the SerDes
hub, finds each port's frame, checks the overhead (BIP-8, BEI, BDI, trail
trace, justification) and hands each port's OPU2e payload to the client bus
at the client's own rate through a rate FIFO and a loop-filtered NCO per port.
It is hardened flat in ASAP7 with rx_clk at 1.0625 GHz, six SRAMs and two
modes, func and scan shift.

![Final layout](doc/layout.png)

The picture is drawn from the final DEF by `make picture` (scripts/picture.tcl).
It shows the layout of release 1.1; the picture drawn in the release run on
commit 5746356 is the committed file, byte for byte.

## Status

The block is **signed off**. Release 1.1 is commit 5746356, tagged `v1.1`.
A clean whole sign-off run on it (`make signoff`, from a fresh checkout with
an empty build folder) gave **SIGNOFF PASS**, with 28 checks passed (lock included) and
frozen, antenna, rebuilt, levels, faults and record not applicable, in 40
minutes. Every own
script passed in the same run: the scan shift run on the routed netlist, the
four-state runs, skew, insertion delay, SLVT share, hold buffers,
utilization, scan balance, the equivalence of the stitched netlist and the
read-back of every hand-off view (run record "Aligner shifters rewritten for
a quick bench build").

| Release | Commit | Tag | What it is |
|---|---|---|---|
| 1.1 | 5746356 | `v1.1` | the aligner's shifters rewritten, proven equal to 1.0's RTL, laid out again; CI in about 10 minutes |
| 1.0 | 63881a1 | `v1.0` | the first signed-off layout |

Release 1.0 stays buildable from its own commit: `make gds` on a fresh
checkout of 63881a1 rebuilt its final DEF with the same SHA-256 (9b15cdc0...)
as its release run, in 3 min 26 s at four threads.

RTL freeze is declared at commit 5164ad1 (tag `rtl-freeze`). From there on
an RTL change needs a reason from a report, a review or a failing test,
written in its commit. Release 1.1 has one such change, commit d5f4b12: the
aligner's coarse and fine shifters, whose form made the mutant check's bench
build take 24 minutes, are written as multiplexers of constant slices. The
new RTL is proven equal to release 1.0's (`make equiv_frozen` with
`make equiv`).

Closed with release 1.1:

- CI's length: `make -j3 ci` now passes in 10 min 3 s on the release commit
  5746356, in 10 min 37 s on commit feb20bd and in 10 min 24 s on commit
  8745155, each in a clean clone with an empty HOME (27 min 28 s before), since the mutant check's bench builds in
  about a minute;
- the mutant survivor of release 1.0, the cl port clear cut to 8 cycles,
  which the enable run now catches.

Closed with release 1.0: every check of the sign-off command, the planned
size, the locked limits, the hand-off views and integration notes, and the
two findings of the layout review (design review DR-19 and DR-20).

The check lines of the release runs are in runs/11_release_signoff.txt
(1.0) and runs/12_release_signoff.txt (1.1).

## Targets and results

Every figure in this table comes from the clean whole sign-off run of
release 1.1 on commit 5746356 (`make signoff`, which records its figures in
runs/signoff.csv): the sign-off command's figures, and the skew, insertion,
SLVT, hold-buffer, utilization and scan figures of the project's own checks
in the same run. Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF.

| Target | Requirement | Measured |
|---|---|---|
| rx_clk, cl_clk, reg_clk | 941, 1000, 4000 ps | setup slack +153 ps (func SS); in shift the worst is the rx_rst_n recovery check, +708 ps (SS) |
| Setup and hold uncertainty | 30 ps, 10 ps | in both modes' SDC (sign-off sdc check passes) |
| Hold, both modes, SS and FF | met | +4.8 ps worst (FF), +22.5 ps at SS |
| Hold buffers | under 8% of standard-cell area | 2,991 buffers, 3.19% (hold report, by mode, domain, corner and path group) |
| Clock skew per domain | within 80 ps | rx_clk 18, cl_clk 33, reg_clk 15, scan_clk 42 ps (SS) |
| Insertion delay, rx_clk and cl_clk | at most 350 ps | 246 ps, 238 ps (SS) |
| Line input, client output, register port | 380 ps, 400 ps, 2.0 ns from the mean arrival | port registers within 15 ps of the mean (limit 47 ps) |
| SLVT share | at most 25% of cells | 0.5% |
| Static IR drop | within 3% per rail | 0.69% (4.8 mV), an estimate on the SRAMs' assumed power |
| Scan | 16 chains within 10% | 732 to 733 flops, 0.1%, shift run passes on the routed netlist |
| Outline | 2:1 at 50% starting utilization, die at most 18,065 um2 | 189.00 x 95.58 um, 18,064.6 um2, 50.1% |
| Client payload, all ports at line rate | at least 123.0 Gb/s | 123.78 Gb/s (workload run) |
| Placed cells | about 40,000 planned, at most 80,000 | 40,875 |
| DRC, LVS, routing, crossings | clean | pass, 0 router violations |
| Coverage of lines and branches | 90% | 99.3%, 98.7% |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 100% (20 of 20) |
| Testbench runs together | under 40 s | 27.8 s |
| CI (`make -j3 ci`) | about 20 minutes | 10 min 3 s on commit 5746356 and 10 min 37 s on feb20bd, each in a clean clone with an empty HOME |

Release 1.0's figures are in runs/11_clean_signoff.rst, and the run record
"Aligner shifters rewritten for a quick bench build" compares the two
layouts stage by stage and gives the cause of each change. Setup at SS fell
by 33 ps on the counter SRAM's write path, since the tree now clocks the
counter and TTI SRAMs about 12 ps after their registers instead of 8 ps
before, and the hold buffers rose by 567, most of them holding the 5 ps
margin on scan hops. The run record "Hold buffers on scan hops across clock
gates traced" finds the cause in the top of the rx_clk tree and the
stitching change that would remove most of them.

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
| Mutant survivors | two of 30, both of release 1.1's new draw, and by reasoning neither can show at a pin: port 6's rx copy of the read pointer read wrongly for two cycles after a flush, and a bit of port 4's cleared previous word (testbench notes, section Mutants). |
| Hold margin | the flow's hold repair keeps 5 ps by the layout's timer. The sign-off timer reads +4.8 ps at FF on the write address pin waddr[2] of the FIFO SRAM u_fifo.u_bank0.u_high, where the layout's timer reads +8.6 ps: sign-off's extraction gives the inverter's net to the SRAM 31.1 fF against 32.4 fF, and the data arrives 3.5 ps earlier (run record "Aligner shifters rewritten for a quick bench build"). Hold is met; the margin that the integration notes offer the chip's flat timing is 0.2 ps short at sign-off on this path, which runs through the project's own SRAM abstract. |
| Pessimism credit at the lockup latches | OpenSTA's default credits 16 ps of clock reconvergence pessimism to the func check of scan_lockup_3_1 (launched on the rising, opening on the falling edge of cl_clk), the layout's timer 11 ps; the views' read-back times without it (integration notes, section Views). |
| Exception endpoints | traced: the whole difference between 2,388 (1.0) and 2,462 (1.1) was the scan_en bound in shift, which also ended at the last buffers of the scan flops' enable tree, whose number follows each layout. Commit 400f63d bounds scan_en at the clock gates alone, and both layouts now reach 1,534. The sign-off's sdc, constrained and exceptions checks pass with the new constraints on release 1.1's layout; a whole sign-off has not run with them (run record "Exception endpoints of releases 1.0 and 1.1"). |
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
| `make place` | synthesis, floorplan, scan, placement |
| `make gds` | clock trees, routing, fill, GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes, the hold report, each read back (`make views_check`) |
| `make hold_report` | hold buffers by mode, domain, corner and path group, and every scan hop across clock gates with its buffers and clock arrivals (`test_hold_report` is its failing case) |
| `make equiv_frozen` | proves the placed netlist against release 1.0's RTL, taken from the repository's history (`test_equiv_frozen` is its failing case) |
| `scripts/compare_layouts.py` | two layout builds side by side, stage by stage |
| `make exception_endpoints` | the endpoints that each timing exception reaches on the final layout, by mode; `scripts/exception_endpoints.py compare` sets two such listings side by side |
| `make own_checks` | skew, insertion delay, SLVT share, hold buffers, utilization, scan balance |
| `make signoff` | the layout to GDS, the views and their read-back, the hold report, the own checks and their failing cases, and the whole sign-off run |
| `scripts/run_bench.sh` | the testbench runs in Verilator |
| `python3 model/frm_model.py check` | the reference model's self-check |

Tools that the project needs: the sign-off command `signoff`, Verilator 5,
OpenROAD, KLayout, Python 3 and GNU make, and the synthesis, layout,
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
| flow/ | layout stages and their settings, by stage |
| scripts/ | floorplan, pins, scan, GDS, checks and reports |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification: plan, interface, constraints, design review, testbench notes, integration notes, hold report |
| runs/ | run table and records of the runs that decided something |
| tests/ | own test inputs (cases) and the scan and four-state benches |
