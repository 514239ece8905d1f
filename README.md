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

## Status

The design is **not signed off**. The last whole sign-off run gave SIGNOFF
OPEN: 27 checks passed, and the mutant check, at 80% against 85%, is the one
open item, listed in signoff/pending with its survivors. The layout is routed
to GDS and every target of the requirements that the run and the project's
own checks measure is met.

RTL freeze is declared at commit 5164ad1 (tag `rtl-freeze`). From there on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

## Targets and results

Figures from the third whole sign-off run (`signoff run --record`) on the
layout of commit 2d05c09, recorded in runs/signoff.csv, and from the
project's own checks on the same layout (`make own_checks`, `make
hold_report`). Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF.

| Target | Requirement | Measured |
|---|---|---|
| rx_clk, cl_clk, reg_clk | 941, 1000, 4000 ps | setup slack +185 ps (func SS), +762 ps (shift SS) |
| Setup and hold uncertainty | 30 ps, 10 ps | in both modes' SDC (sign-off sdc check passes) |
| Hold, both modes, SS and FF | met | +6.2 ps worst (FF), +22.8 ps at SS |
| Hold buffers | under 8% of standard-cell area | 2,424 buffers, 2.63% (doc/hold_report.rst) |
| Clock skew per domain | within 80 ps | rx_clk 31, cl_clk 37, reg_clk 13, scan_clk 44 ps (SS) |
| Insertion delay, rx_clk and cl_clk | at most 350 ps | 245 ps, 238 ps (SS) |
| Line input, client output, register port | 380 ps, 400 ps, 2.0 ns from the mean arrival | port registers within 19 ps of the mean (limit 47 ps) |
| SLVT share | at most 25% of cells | 1.3% |
| Static IR drop | within 3% per rail | 0.67% (4.7 mV), an estimate on the SRAMs' assumed power |
| Scan | 16 chains within 10% | 732 to 733 flops, 0.1%, shift run passes on the routed netlist |
| Starting utilization, 2:1 outline | 50% | 50.1% |
| Client payload, all ports at line rate | at least 123.0 Gb/s | 123.78 Gb/s (workload run) |
| Placed cells | about 51,000 (estimate) | 40,200 |
| DRC, LVS, routing, crossings | clean | pass, 0 router violations |
| Coverage of lines and branches | 90% | 99.4%, 98.8% |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), open; 100% in control |

The outline, derived from the frozen synthesis at 50% starting utilization
and twice as wide as tall, is a die of 189.00 x 95.58 um (18,064.6 um2) with
a core of 186.84 x 93.42 um (17,454.6 um2). Paths, power and IR drop through
the SRAMs rest on typical-only views, and the FIFO SRAM is the project's own
abstract, so those figures are estimates.

## Open items

| Item | State |
|---|---|
| mutants | 80% (24 of 30) against 85%; the control draw passes at 100%. The bench answers to two survivors (per-port payload share, FIFO events in the settled window, host write patterns during traffic) did not catch them. Listed in signoff/pending with its survivors. |
| CI time | the mutant check takes about 30 minutes, so CI (`make -j2 ci`) took 32 minutes in a clean clone, over the 20 aimed at. |
| SRAM views | the FIFO SRAM is the project's own abstract and the kit's fakerams have typical views only, so their timing, power and IR drop are estimates. |
| Placed size | 40,200 placed cells against the planned 51,000, since HUNT_OFFSETS moves the size by 1.4% only (runs/first_synthesis.rst). |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make -j3 ci

It runs the sign-off command's function checks (lock, design, the eleven
testbench runs, coverage), its mutant check beside them, then the flow from RTL to detailed placement, the
equivalence proof of the placed netlist against the RTL, the floorplan and
scan checks, the scan shift and four-state runs, and the early sign-off of
the constraints on the placed design.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan, placement |
| `make gds` | clock trees, routing, fill, GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes, the hold report, each read back (`make views_check`) |
| `make hold_report` | hold buffers by mode, domain, corner and path group |
| `make own_checks` | skew, insertion delay, SLVT share, hold buffers, utilization, scan balance |
| `make signoff` | all of the above and the whole sign-off run |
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
| doc/ | specification: plan, interface, constraints, design review, integration notes |
| runs/ | run table and records of the runs that decided something |
| tests/ | own test inputs (cases) and the scan and four-state benches |
