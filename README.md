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
It shows the layout of release 1.0; the picture drawn in the release run on
commit 63881a1 is the committed file, byte for byte.

## Status

The block is **signed off**. Release 1.0 is commit 63881a1, tagged `v1.0`.
A clean whole sign-off run on it (`make signoff`, from a fresh checkout with
an empty build folder) gave **SIGNOFF PASS**, with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable. Every
own script passed in the same run: the scan shift run on the routed netlist,
the four-state runs, skew, insertion delay, SLVT share, hold buffers,
utilization, scan balance, the equivalence of the stitched netlist and the
read-back of every hand-off view. The run rebuilt the layout bit for bit
(its DEF has the same SHA-256 as that of the third sign-off run on commit
2d05c09, and of the first clean run on commit 1f2bb3f, which also gave
SIGNOFF PASS).

RTL freeze is declared at commit 5164ad1 (tag `rtl-freeze`). From there on
an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Closed with release 1.0:

- every check of the sign-off command, the mutant bar included (29 of 30,
  with five of the six earlier survivors answered by new bench checks);
- the planned size, corrected to about 40,000 placed cells, and the locked
  limits with the frozen outline as a goal;
- the hand-off views, each read back, and the integration notes;
- the two findings of the layout review, the east strip of the picture
  (design review DR-19) and where the hold buffers go (DR-20).

The check lines of the release run are in runs/11_release_signoff.txt.

## Targets and results

Every figure in this table comes from the clean whole sign-off run on the
release commit 63881a1 (`make signoff`, which records its figures in
runs/signoff.csv): the sign-off command's figures, and the skew, insertion,
SLVT, hold-buffer, utilization and scan figures of the project's own checks
in the same run. Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF.

| Target | Requirement | Measured |
|---|---|---|
| rx_clk, cl_clk, reg_clk | 941, 1000, 4000 ps | setup slack +185 ps (func SS); in shift the worst is the rx_rst_n recovery check, +762 ps (SS) |
| Setup and hold uncertainty | 30 ps, 10 ps | in both modes' SDC (sign-off sdc check passes) |
| Hold, both modes, SS and FF | met | +6.2 ps worst (FF), +22.8 ps at SS |
| Hold buffers | under 8% of standard-cell area | 2,424 buffers, 2.63% (hold report, by mode, domain, corner and path group) |
| Clock skew per domain | within 80 ps | rx_clk 31, cl_clk 37, reg_clk 13, scan_clk 44 ps (SS) |
| Insertion delay, rx_clk and cl_clk | at most 350 ps | 245 ps, 238 ps (SS) |
| Line input, client output, register port | 380 ps, 400 ps, 2.0 ns from the mean arrival | port registers within 19 ps of the mean (limit 47 ps) |
| SLVT share | at most 25% of cells | 1.3% |
| Static IR drop | within 3% per rail | 0.67% (4.7 mV), an estimate on the SRAMs' assumed power |
| Scan | 16 chains within 10% | 732 to 733 flops, 0.1%, shift run passes on the routed netlist |
| Outline | 2:1 at 50% starting utilization, die at most 18,065 um2 | 189.00 x 95.58 um, 18,064.6 um2, 50.1% |
| Client payload, all ports at line rate | at least 123.0 Gb/s | 123.78 Gb/s (workload run) |
| Placed cells | about 40,000 planned, at most 80,000 | 40,200 |
| DRC, LVS, routing, crossings | clean | pass, 0 router violations |
| Coverage of lines and branches | 90% | 99.4%, 98.8% |
| Mutants caught | 85% of 30, 70% of 20 in control | 97% (29 of 30), 100% (20 of 20) |
| Testbench runs together | under 40 s | 27.5 s |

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
| Mutant survivor | one of 30: the cl domain's port clear lasting 8 instead of 16 cycles shows at no pin in a short run (testbench notes, section Mutants). |
| CI time | CI (`make -j3 ci`) passed in 26 min 37 s in a clean clone of commit 1d58c77 with an empty HOME (29 min 10 s on commit b2922c4), over the 20 aimed at. The mutant check's bench build takes 24 minutes on one core, whatever the cores (run record "Mutant survivors answered, and CI's length"). |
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
| doc/ | specification: plan, interface, constraints, design review, testbench notes, integration notes, hold report |
| runs/ | run table and records of the runs that decided something |
| tests/ | own test inputs (cases) and the scan and four-state benches |
