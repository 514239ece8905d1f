Caracal-FRM integration notes
=============================

Caracal-FRM is a flat hard block for the transponder chip, placed twice to
serve 24 OTU2e ports. These notes are for the chip integration team. The
block's pins and registers are specified in the interface specification, and
its design in the plan.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views/`` and then reads each of them back in a fresh session of an
open tool (``make views_check``):

===================================== ============================================= ========================= =======================================
File                                  Content                                       Written by                Read back by
===================================== ============================================= ========================= =======================================
``caracal_frm.gds``                   layout, kit cells and macro abstracts merged  ``scripts/gds.py``        KLayout, against the LEF
``caracal_frm.lef``                   abstract with pins and obstructions, M1 to M7 the router at SS          OpenROAD with the kit's technology LEF,
                                                                                                              and KLayout
``caracal_frm_ss.lib``                timing model at SS 0.63 V 100 C, mode func    the router at SS          OpenROAD, in a wrapper with the LEF
``caracal_frm_ff.lib``                timing model at FF, mode func                 the router at FF          OpenROAD, in a wrapper with the LEF
``caracal_frm.v``                     final netlist, without fill cells             the router at SS          OpenSTA, with each corner's SPEF and
                                                                                                              each mode's SDC
``caracal_frm_ss.spef``, ``_ff.spef`` extracted parasitics of each corner           the router at each corner OpenSTA, with the netlist
``caracal_frm_func.sdc``              functional constraints as resolved on the     the router, both corners  OpenSTA, at both corners
                                      layout
``caracal_frm_shift.sdc``             scan shift constraints as resolved on the     the router, both corners  OpenSTA, at both corners
                                      layout
``hold_report.rst``                   hold buffers by mode, domain and corner       ``make hold_report``      checked present only
===================================== ============================================= ========================= =======================================

Each Liberty view is written in a session with one corner loaded and from
constraints without driving cells, so the fast view carries the fast
clock-to-output and the port driver is not counted twice. The timing models
cover mode func only. Scan shift is timed at the chip level from the netlist
and the shift constraints, which name their driving cells without a
library, so they read at either corner alone.

The FIFO SRAM (``sram_1r1w_128x64``) is the project's own abstract, since the
kit has no two-clock SRAM. Its views are estimates from the kit's single-port
macro, and so is every figure that rests on them. The kit ships no GDS for its
fakeram macros, so those cells are empty in the merged GDS and must be
replaced by the real memories at the chip level.

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

Every view is held to the final layout. The layout's figures come from the
router's timer on the routed database with its own parasitics, one corner to
a session, in the same constraints as the view. Each check prints one PASS
or FAIL line per figure and fails on a missing file, a line that its tool
can't read, any message that is not allowed with a reason in the Makefile,
or a session that breaks off. ``make test_views_check`` shows that the GDS
check fails on an abstract whose pin ``line_data[100]`` is moved 0.34 um
off its shape, and that the model check fails on a model whose setup check
at ``line_valid`` is 50 ps longer.

The GDS is read in KLayout against the abstract. Its top cell spans exactly
the LEF's 189 x 95.58 um. Each of the 405 rectangles of the 389 LEF pins
holds a pin shape on its metal layer (datatype 251), each pin has a label of
its name inside it (datatype 2), and the GDS has no other pin shape or label.

The timing model is read by OpenROAD with the abstract and the kit's
technology LEF, and the block is placed in a wrapper that has the LEF's
pins as its ports. The LEF's 387 signal pins and the model's pins agree in
name and direction. The wrapper is timed in the functional constraints that
the model was written from. Since the model has no registers inside, the
port delays count from the clock at the block's pin in both runs rather
than from the registers' mean arrival. That adds the insertion delay to the
setup slacks below and takes it from the hold slacks, which are therefore
negative, so none of them is a sign-off figure. Note that the model's delay arcs carry no on-chip variation while
its checks do, so the chip must derate the block's arcs by 5% as it derates
its own cells. Without that the clock-to-output came out 21 ps short at SS.

===================== ===================== ======= ======= ======= ======= ========== =========
Figure (ps)           Ports                 SS      SS      FF      FF      Largest    Tolerance
                                            layout  model   layout  model   difference
===================== ===================== ======= ======= ======= ======= ========== =========
Setup slack           line inputs (133)     548.42  548.42  566.60  566.60  0.01       1
Hold slack            line inputs (133)     -161.13 -161.13 -117.69 -117.69 0.01       1
Setup slack           register inputs (46)  1746.84 1746.84 1874.62 1874.62 0.01       1
Hold slack            register inputs (46)  -104.80 -104.80 -79.57  -79.57  0.01       1
Late clock-to-output  client outputs (133)  452.16  452.24  239.09  239.18  0.49       2
Early clock-to-output client outputs (133)  320.51  320.50  176.70  176.69  0.51       2
Late clock-to-output  register outputs (34) 632.24  632.81  314.47  314.75  0.57       2
Early clock-to-output register outputs (34) 319.97  319.74  169.74  169.62  0.33       2
===================== ===================== ======= ======= ======= ======= ========== =========

Each figure is the worst over the ports, and the difference is the largest
at any port and corner. The inputs are held to 1 ps because the model's
checks carry the block's own paths to 0.01 ps at the same zero input slew,
so only rounding is left. The outputs are held to 2 ps because their loads
(4 fF and 10 fF) and the ports' own wires fall between the model's table
points. The resets and ``scan_in`` are not compared. Their bounds ignore
the clock latency, which Liberty can't state, so the model gives them up to
210 ps more slack than the layout, and the chip must time them flat.

The netlist is read by OpenSTA with each corner's SPEF and each mode's SDC.
It links 42,818 cells and 41,068 nets. The SPEF has the 40,896 nets with
two ends or more, and the 172 drivers without parasitics are full adder
carry outputs (CON) that drive nothing. Both SDCs read at both corners with no
message beyond the kit's own, and the worst slack agrees with the layout's
to within 2 ps, since OpenSTA reduces the same parasitics in its own way:

===== ====== ============ ============ =========== ============
Mode  Corner Setup slack, Setup slack, Hold slack, Hold slack,
             layout (ps)  netlist (ps) layout (ps) netlist (ps)
===== ====== ============ ============ =========== ============
func  SS     180.53       181.06       22.85       22.84
func  FF     418.31       417.96       5.99        5.90
shift SS     764.88       764.91       22.85       22.84
shift FF     853.58       853.56       6.34        6.33
===== ====== ============ ============ =========== ============

Every figure passed on the layout of commit 2d05c09 of main. With the
layout up to date, ``make views`` took about 4 min (4 min 10 s and 3 min
55 s in two runs), of which 25 s for the layout's figures and 3.5 min for the
read-back, most of it the four netlist sessions. Writing the views themselves takes another 53 s when
they are out of date. ``make test_views_check`` takes 15 s. The hold report
is only checked to be present, and neither the LEF's obstructions nor the
parasitics' values are compared with the layout beyond the slack.

Pins and placement
------------------

The block abuts the SerDes hub on its south edge. The 268 hub pins sit there
on M5 in the hub's order, from west to east line byte 0, client byte 0, line
byte 1, client byte 1 and so on, with the control and clock pins between
bytes 7 and 8. Each byte runs from its high bit in the west. The register
port, reg_clk, the resets and scan sit on the west edge on M4. Signals route
on M1 to M7. M8 and M9 carry the power grid, and the block's supply pins are
its M9 straps.

Clocks and resets
-----------------

============ ======== ============ ======================================
Clock        Period   Insertion    Notes
============ ======== ============ ======================================
rx_clk       941 ps   at most 350  line side, from the hub
cl_clk       1000 ps  at most 350  client side, asynchronous to rx_clk
reg_clk      4000 ps               management, asynchronous to both
scan_clk     10 ns                 shift mode only, drives every domain
============ ======== ============ ======================================

The figures measured on the final layout are in the README. rx_rst_n,
cl_rst_n and reg_rst_n are asynchronous and may be asserted and released in
any order. Each is synchronized inside the block. What each does alone is in
the interface specification, section Resets.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's port
registers, so the chip can time the hub interface without knowing the
block's tree. The hub's signals have 380 ps of input delay (line) and 400 ps
of output delay (client) at the block's pins, and the register port 2 ns each
way. The hub drives with BUFx4 and loads 4 fF, and every other port is
driven by BUFx2 and loads 10 fF.

Test
----

In shift mode scan_mode and scan_en are 1, and scan_clk, at up to 100 MHz,
drives every domain through the multiplexers at the domain roots. There are
16 chains, scan_in[i] to scan_out[i], balanced within 10%. Every scan flop of
the kit has only an inverting output, so data inverts at each flop along a
chain. Lockup latches sit where a chain crosses from one domain's tree to
another's. The functional resets must be held asserted during shift, since
the reset synchronizers are not in the chains.

Power
-----

Sign-off adds 2.5 mW to each FIFO macro and 1 mW to each single-port SRAM, as
the specification assumes, on top of the activity of the testbench's workload
run. The static IR-drop limit of 3% per rail is the block's share; the chip's
own drop adds to it.
