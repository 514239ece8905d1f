# Caracal-FRM

Caracal-FRM is the twelve-port OTU2e receive framer and 10GBASE-R demapper of
a transponder chip. It takes one 128-bit word per rx_clk cycle from the SerDes
hub, finds each port's frame, checks the overhead (BIP-8, BEI, BDI, trail
trace, justification), supervises the multiframe alignment and hands each
port's OPU2e payload to the client bus at the client's own rate through a
rate FIFO and a loop-filtered NCO per port. It is hardened flat in ASAP7 with
six SRAMs and two modes, func and scan shift, rated for rx_clk up to 1.25 GHz
(800 ps) and run at the OTU2e line clock of 1.0625 GHz (941 ps).

One RTL top and one flow give two outlines, chosen by the make variable
`OUTLINE`:

| Outline | Cell | Die | Release |
|---|---|---|---|
| 2:1, `wide` (default) | `caracal_frm` | 189.00 x 95.58 um, 18,064.6 um2 | 1.8.1, signed off |
| 1:1, `square` | `caracal_frm_square` | 134.568 x 134.460 um, 18,094.0 um2 | 1.8, not signed off (`tool:` row); 1.7 signed off |

Both outlines hold the same RTL, register map revision 03 and hub pin order.
The square's FIFO macros stand in one row on the north edge, with the TTI and
counter SRAMs under its west end (plan, section The square outline).

<img src="doc/layout.png" width="420" alt="Layout of caracal_frm, release 1.8.1">

The 2:1 block of release 1.8.1, drawn by `make picture` from the final DEF of
its release run on commit 939ddb0. The square's layout of release 1.8 is in
[doc/layout_square.png](doc/layout_square.png) (`make picture OUTLINE=square`).

## Status

The 2:1 block is **signed off** at release 1.8.1: release 1.8's layout with an ECO round that holds the register port outputs to the grade's late clock-to-output of 500 ps (403.3 ps at SS). The square's release 1.8 is **not signed off**: its release run passed every check but the sign-off command's `rtl` check, which pairs none of the registers of the egress and the FIFO with the final netlist's registers of the same names, in the release run, again alone, and again alone on the same layout rebuilt bit for bit at b213e58. The project's own equivalence proof finds the same RTL and final netlist equal (`make equiv OUTLINE=square EQUIV_NETLIST=build/square/flow/8_final.v`), the command's `equiv` check passes, and the same RTL passes `rtl` in the 2:1 block, so the item stands in signoff/pending with a reason that starts with 'tool:', and that proof stands in for it. Release 1.7 remains the square's last signed-off release.

| Release | Cell | Commit | State | Run |
|---|---|---|---|---|
| 1.8.1 | `caracal_frm` | 939ddb0 | **SIGNOFF PASS**, 29 checks | release run, `make signoff_outline THREADS=8`, clean clone, empty HOME, 1,876 s ([excerpt](runs/24_release_signoff.txt)) |
| 1.8 | `caracal_frm_square` | 9fe2cc2 | **not signed off**: 27 checks pass, `rtl` fails on the command's register pairing (a `tool:` row in signoff/pending); the project's own proof finds the RTL equal to the final netlist | release run, `make signoff_outline OUTLINE=square THREADS=8`, clean clone, empty HOME, 1,711 s ([excerpt](runs/23_release_signoff.txt)) |
| 1.0 to 1.8 | `caracal_frm`, and 1.7 `caracal_frm_square` | [releases.tsv](releases.tsv) | SIGNOFF PASS each | their release runs |

Release 1.8 mends the rate FIFO's margin (a row-shaped NCO step, a
fractional loop error, a start at LOOP_TARGET, now 6, and a restart after a
loss of frame), sets RX_RESET_SEEN and CL_RESET_SEEN once for each reset,
and counts the branch step's hold cells in the hold-buffer check and the hold
report. Both outlines were laid out again from synthesis and run through sign-off
with `--record`, and every own script of those runs passed; the square's
power report was made from its run's activity after the run stopped (run record
"Release 1.8: rate FIFO margin, reset events and the hold-cell count"). The
square's run is on commit 9fe2cc2, which adds a slew repair that only the
square's clock tree stage takes; the 2:1 block's final DEF at that commit is
release 1.8's (cadc9aff...).

Release 1.8.1 changes the 2:1 block's layout alone. An ECO round on release
1.8's routed database (`make eco`, flow/eco.tcl) times the register port
outputs against 500 ps from reg_clk's edge at the pin, where the
constraints give them the requirement's 2 ns, and swaps 49 cells on those
paths to a faster flavour of the same footprint in place: the register
block's reset synchronizer, which gates every register port output, and the
port gates and output buffers. The round moves and adds no cell; sign-off's
frozen check holds logic, placement, clock tree, pins and outline to release
1.8's final DEF, which make confirms by its SHA-256. A new own check,
`make check_port_timing`, fails when any register port output's late
clock-to-output at SS is over 500 ps: it fails on release 1.8's layout
(506.4 ps at csr_irq) and passes on release 1.8.1's (403.3 ps). Run record
"Release 1.8.1: the register port's clock-to-output by an ECO round". No
locked limit was found to misstate the requirements.

What each release changed, its targets and its rebuilds are in the
[release history](doc/releases.rst).

## Targets and results

Targets are at SS 0.63 V 100 C with 5% OCV, hold also at FF. Figures through
the SRAMs rest on typical-only views and the FIFO SRAM's own abstract, so they
are estimates.

### caracal_frm, release 1.8.1

From the release run on commit 939ddb0 (figures in runs/signoff.csv, own
checks in the same run), unless the run column says otherwise. Bars are the
requirements'. Those marked grade are release 1.6's own targets for the
1.25 GHz grade, and those marked locked are the locked limits'.

| Target | Bar | Release 1.8.1 | Run |
|---|---|---|---|
| Sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS | release run |
| Setup, func, SS, rx_clk at 800 ps | met (grade +50 ps) | +76.5 ps | release run |
| Hold, both modes, FF | met (grade +5 ps) | +10.0 ps | release run |
| Hold buffers | under 8% of cell area | 0.94% (901) | release run |
| Skew per domain, SS | within 80 ps | 71.9 ps (scan_clk) | release run |
| Insertion, rx_clk and cl_clk, SS | at most 350 ps | 260.6, 246.8 ps | release run |
| Register port late clock-to-output, SS | 2.0 ns (grade 500 ps) | 403.3 ps at csr_rdata[14] | release run (views, `make check_port_timing`) |
| SLVT share | at most 25% | 1.8% | release run |
| Static IR drop | within 3% per rail | 0.83% | release run |
| Scan chains | 16 within 10% | 0.1% | release run |
| Starting utilization, 2:1 outline | 50% | 50.8% | release run |
| Placed cells | about 51,000, an estimate | 39,197 | release run |
| Workload power at 800 ps | grade 35.0 mW | 33.46 mW | release run |
| Cell area with spares | grade 7,600 um2 | 7,267.3 um2 | release run |
| Client payload at 800 and 941 ps | locked 123.0 Gb/s | 123.794, 123.795 Gb/s | release run |
| Coverage | locked 90% | 99.5% lines, 99.1% branches | release run |
| Mutants caught | locked 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | release run |
| Rate FIFO fill, `make rate_fifo` | 1 to 20 words in every row in frame | 2 to 18 | a8ced10 |
| CI | about 20 minutes | 325 s | ci_181, 261cff1 |

### caracal_frm_square, release 1.8

From the square's release run on commit 9fe2cc2, its sign-off figures and
the own checks of the same run, unless the run column says otherwise. Bars
are release 1.7's targets for the square.

| Target | Bar | Release 1.8 | Run |
|---|---|---|---|
| Sign-off of signoff/caracal_frm_square.toml, func and shift, SS and FF, 800 ps, lock passing | SIGNOFF PASS | **SIGNOFF FAIL**, 27 passed, `rtl` failed (`tool:` row) | release run |
| Setup, func, SS | at least +50 ps | +108.7 ps | release run |
| Hold, func and shift, FF | at least +5 ps | +9.2 ps | release run |
| Hold buffers, holdN and hold_branchN | at most 1,000, under 8% | 651 (18 branch cells), 0.68% | release run |
| Workload power at 800 ps | at most 35.0 mW | 33.47 mW | release run |
| Cell area with spares | at most 7,600 um2 | 7,268.9 um2 | release run |
| Starting utilization | 50% +-2% | 50.6% | release run |
| Client payload at 800 and 941 ps | at least 123.0 Gb/s | 123.794, 123.795 Gb/s | release run |
| Register port late clock-to-output, SS | at most 500 ps | 470.2 ps | release run (views); `make check_port_timing` passes on the same layout rebuilt at b213e58 |
| Skew per domain | at most 80 ps | 51.2 ps (scan_clk) | release run |
| Insertion, rx_clk and cl_clk | at most 350 ps | 250.8, 228.3 ps | release run |
| SLVT share | at most 25% | 1.9% | release run |
| Static IR drop | at most 3% | 0.88% | release run |
| Scan chains | 16 within 10% | 0.1% | release run |
| Coverage | release 1.6's (99.4% lines) | 99.5% lines, 99.1% branches | release run |
| Mutants | release 1.6's (28 of 30, 19 of 20) | 29 of 30, 19 of 20 | release run |

## Open items

Closed with release 1.8: the rate FIFO's margin (cases of underflow at a lock, in steady traffic at 820 ps and a dropped word after relocks), the double set of CL_RESET_SEEN and RX_RESET_SEEN, the branch cells left out of the square's hold count, and the interface specification's false sentence on the client bus at a cl reset with its eleven gaps. Closed with release 1.8.1: the 2:1 block's register port late clock-to-output, 403.3 ps at SS against the grade's 500 ps (506.4 ps in release 1.8). Open:

| Item | State |
|---|---|
| Square's `rtl` check | the sign-off command's `rtl` check pairs none of 2,767 registers of the egress, the FIFO and part of the register block with the final netlist's registers of the same names, on commit 9fe2cc2's square, and fails 13 outputs and 320 macro inputs through them. It passed on the square of commit 0b4da09 and on the 2:1 block of a8ced10, with the same or nearly the same RTL. Run alone again on that layout, rebuilt bit for bit at b213e58, it gave the same. The project's own proof finds the RTL equal to the final netlist in 9 s; the cause in the command was not found. `tool:` row in signoff/pending, so `make signoff` gives SIGNOFF OPEN for the square at best. |
| Rate FIFO margin | shown by simulation alone: seven runs under a probe of the fill (2 to 18 words) and a one-port event model. The allowed lateness of 36 rx_clk cycles rests on two runs of 34 pauses each at phases that the seed does not move; a pause placed on purpose at a port's least fill was not tried. No proof bounds the fill. |
| Reset-event check on release 1.7's RTL | the cl half fails there at all four phases as it must, but the rx half passes, because in simulation the rx reset level and the rx reload level always reach reg_clk together; it was seen to fail only on a copy of that RTL with the rx reload set one cycle late (testbench notes). |
| Mutants of the square's draw | the square's own draw (it holds the design as `u_frm`) caught 29 of 30 and 19 of 20 in release 1.8's run; its survivors, 24 (`write_hold[11]` stuck at 0) and 90 (`~host_we` stuck at 1), are argued to show at no pin, on reasoning that is not a proof (testbench notes, section Draw of release 1.7's square). |
| Hold cell on the worst setup path (R-1.6-A) | open in part, and not measured again on the layouts of releases 1.8 and 1.8.1. The square's last hold round keeps putting its cells for ends within 250 ps of setup on their short branch. |
| TTI clear address mutant | `u_tti_ram.clear_addr[4]` inverted is proved to show at no pin of the TTI SRAM wrapper (`make tti_clear`; testbench notes, section Proof on the TTI SRAM wrapper), but the sign-off mutant check's own proof still lists it as a survivor in both draws. |
| Timing model derate (R-1.6-D) | the Liberty arcs carry no OCV, so the chip must derate them by 5% (integration notes, section The square outline). The figures there are of release 1.7's layouts; `make views_derate` was not run on those of releases 1.8 and 1.8.1. |
| Bench run time | the twelve sign-off runs took 38 to 49 s on a loaded machine, over the 40 s that the sign-off command asks for (it passed). |
| Hold delay cells | hold repair takes the kit's HB1xp67 to HB4xp67, which the platform bars elsewhere; routing, DRC and LVS are clean, and a metal change that moves them is untried. |
| Fill rule at 820 ps | 508 of 9,728 start phases find no row start with two busy rounds after it within three rows (testbench notes, section Check of the line clock). 800, 850 and 941 ps pass. |
| Slew repair on data selects | no structure was designed for them (power report, section Slew repair buffers by net). |
| Flops that still hold | they take internal power while clocked (power report, section Registers clocked while they hold). |
| Random start in CI | the project's own runs from random values take about 3 minutes to build, so CI leaves them out; the sign-off command's gate-level runs start from random states (testbench notes). |
| Proof against an earlier RTL | releases 1.6 and 1.8 change the function, so no proof against an earlier release's RTL was tried. `make equiv_frozen` ends without an answer for release 1.3's clock gates. |
| Pessimism credit at the cl_clk lockup latch | OpenSTA's default credits more than the layout's timer (integration notes, section Views). |
| Releases rebuilt | releases 1.0 to 1.7 were not rebuilt after release 1.8; release 1.8's 2:1 DEF and square DEF were rebuilt from the flow of b213e58 in a working checkout, not by `make release_def`; release 1.8.1 was not rebuilt by `make release_def` after its release run. |

## Building and testing

CI runs `.ci/run`, which fails on a missing python3, verilator, signoff,
openroad or klayout and then runs the test command:

    make -j3 ci THREADS=8

It runs side by side the sign-off command's function and mutant checks,
both outlines through the clock tree with their floorplan checks and early
sign-off, the 2:1 block's equivalence, scan and netlist checks, the rate
FIFO's margin tests and the scripts' failing cases.

Every target takes `OUTLINE=square` for the square, built in build/square.
Runs write only under build/.

| Target | What it does |
|---|---|
| `make place`, `make cts` | synthesis, floorplan, scan and placement; the clock tree |
| `make gds` | the final layout and its GDS, with the last hold round on sign-off's parasitics, and for the 2:1 block the ECO round (`make eco`) that holds the register port outputs to 500 ps |
| `make signoff` | `make wide_layout`, then `make signoff_outline` for each outline, recorded in runs/signoff.csv |
| `make signoff_outline` | one outline: GDS, views and their read-back, the register port's clock-to-output against the grade, hold report, own checks, stitched equivalence, scan shift and four-state runs on the final netlist, the sign-off command, the power report (`SIGNOFF_RECORD=` leaves out the record) |
| `make wide_layout` | the 2:1 block at the head, held to release 1.8.1's SHA-256 (`wide_layout_compare` alone, with its failing case `test_wide_layout`) |
| `make rate_fifo` | the rate FIFO's margin tests under a probe of the fill (two minutes; `test_rate_fifo` is its failing case) |
| `make tti_clear` | proof that the TTI clear address survivor shows at no pin of its wrapper (five minutes; `test_tti_clear` is its failing case) |
| `make release_def RELEASE=1.x` | a release rebuilt from its own commit to its SHA-256 |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes and the hold report, each read back (integration notes, section Views) |
| `make hold_report`, `make own_checks`, `make check_floorplan` | hold buffers by mode, domain and corner; skew, insertion, SLVT, utilization and scan balance; floorplan and scan targets |
| `make check_port_timing` | every register port output's late clock-to-output at SS from the views' read-back, at most 500 ps (`test_check_port_timing` is its failing case, on release 1.8's figures) |
| `make picture`, `make pin_table` | layout picture and pin table from the final DEF |
| `make plan_compare`, `make hold_compare`, `make views_derate` | macro plans compared at placement; one hold path beside sign-off's; the views' clock-to-output against the derated layout |
| `make power_report`, `make register_activity`, `make exception_endpoints`, `make spare_map`, `make spare_query` | reports of a sign-off run or the final layout |
| `scripts/compare_layouts.py`, `compare_signoff.py` | two layouts or sign-off reports side by side |
| `scripts/run_bench.sh`, `python3 model/frm_model.py check` | bench runs in Verilator; the reference model's self-check |

Targets of earlier changes (metal, ECO, speed grade) are in the release
history. Their scripts stay in the tree but serve those releases' layouts
alone and are not part of the build or CI: release 1.2's change of function
(`make eco_function`, eco.mk) runs at commit 4534dfe, and release 1.5's
change in metal (`make metal_eco`, metal.mk) at commit 6f21fd4. The rebuild
of release 1.5's final DEF (`make footprint`), the 2:1 block's frozen start
up to release 1.8, stays in the build; release 1.8.1's frozen check starts
from release 1.8's final DEF (`make eco_round_start`).

The project needs the sign-off command `signoff` (`signoff help`),
Verilator 5, OpenROAD and OpenSTA, KLayout with its Python module, z3,
SymbiYosys with Yosys, ABC and Yices (for `make tti_clear`),
Python 3.11 with numpy, GNU make and the ASAP7 platform under `FLOW_HOME`.
Synthesis, the router, the simulator and the equivalence checker are named in
[tools/](tools/README.rst) with their versions and the steps each one runs.
A design is signed off only where `signoff` ends in SIGNOFF PASS.
