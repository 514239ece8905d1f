Caracal-FRM integration notes
=============================

Caracal-FRM is a flat hard block for the transponder chip, placed twice to
serve 24 OTU2e ports. Each instance takes twelve ports from the SerDes hub on
its south edge and returns their client payload on the same edge, and has its
own register port, resets and scan on the west edge. These notes are for the
chip integration team. The block's pins and registers are specified in the
interface specification, and its design in the plan.

The block is signed off. Release 1.5 is commit 6f21fd4. It is release 1.4's
routed layout with a change of function made in metal alone from its spare
cells: revision 03 of the register map, which adds the CONFIG_DONE event in
DOMAIN_STATUS bit 12 and reads 46524D03 in ID. The same change clocks the two
flops of the reg_clk reset synchronizer from one level higher up reg_clk's
tree, which brings the register port's late clock-to-output under 500 ps at
SS. No cell was added, removed, moved or resized, so the base-layer masks
are those of release 1.4.

Release 1.4 (commit 8f1657e) was a new layout of release 1.3's function in
release 1.3's footprint, with 561 spare cells for changes such as this one,
the setup margin regained and buffer trees built by place on the control
nets.

The release run of release 1.5 on commit 6f21fd4 was a clean whole sign-off
(``make signoff THREADS=8`` in a fresh clone with an empty build folder and
an empty HOME). It took 1,563 s and ended with this verdict::

    SIGNOFF PASS caracal_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held the base layers, ports, pins, pin order and outline to
release 1.4's final DEF, which make rebuilt in the same run from commit
8f1657e (211 s at eight threads) and confirmed by the SHA-256 of release
1.4's release run (f57f9d6b...). It counted 0 cells added, 0 removed, 0
resized and 0 moved, and 84 nets routed again. The lock check passed, and
the sign-off command's equivalence check proved the final netlist equal to
the synthesized netlist of this RTL (6 of 6 items). Every own script passed
in the same run: the patch's check against its generator, the layers that
the change touched, the clock, cell, floorplan and scan checks, the
equivalence of this RTL's own stitched netlist, the four-state and scan
shift runs on the final netlist, the spare map and the read-back of every
view. Unless a table says otherwise, the figures below come from the release
run of release 1.5 or from the flow's own reports on its final layout.

Each release builds from its own commit, and its final DEF has the SHA-256
of its release run (releases.tsv gives it in full):

======= ======= =========== ==================================================
Release Commit  Final DEF   How it is built
======= ======= =========== ==================================================
1.5     6f21fd4 12f52f08... change of function in metal alone on release
                            1.4's routed layout, which its make rebuilds from
                            commit 8f1657e first
1.4     8f1657e f57f9d6b... from synthesis, in release 1.3's footprint
1.3     fd54574 e960a1d2... from synthesis, in release 1.2's footprint
1.2     4534dfe f85dd330... change of function on release 1.1's routed layout,
                            which its make rebuilds from commit 5746356 first
1.1     5746356 e85305c4... from synthesis
1.0     63881a1 9b15cdc0... from synthesis
======= ======= =========== ==================================================

The final DEF of release 1.5 has the SHA-256
12f52f08c31364af9b6ac794513854ffe89480b4016a5705e6a9d6c4cfbe8f2e.
``make release_def RELEASE=1.x`` rebuilds a release from its own commit and
stops unless the final DEF has that SHA-256. Every release, 1.5 included,
was rebuilt so after release 1.5's release run. The figures of release 1.4 are those of
these notes at commit ac455b2, those of release 1.3 at commit 440e7bc, those
of release 1.2 at commit d9c9262, those of release 1.1 at commit a7239dd,
and those of release 1.0 are in the notes of its own commit.

Changes of release 1.5 for the chip
-----------------------------------

Release 1.5 keeps the block's outline, pins, obstructions and scan chains.
Its function and its metal layers change. What the chip sees:

====================== ==============================================================
Item                   Change
====================== ==============================================================
Pins                   none: names, shapes, layers, edges and order as in release
                       1.4 (the frozen check)
LEF                    none: the abstract of the release run is byte for byte that
                       of release 1.4 (SHA-256 d80582d3...), so release 1.4's
                       abstract stays valid
Registers and function revision 03: ID reads 46524D03, and DOMAIN_STATUS bit 12
                       (CONFIG_DONE, W1C) is set when a configuration copy ends and
                       counts in IRQ_STATUS bit 12 under IRQ_MASK bit 12
Masks                  V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7, on 84
                       nets. The base layers, M1, M8, M9, the power grid, the cells
                       and the fill are those of release 1.4
Scan chains            none: release 1.4's chains. The two new flops are not scan
                       flops and stay outside them (Scan)
GDS and timing views   new: take the GDS, Liberty, netlist, SPEF and SDC again. The
                       register port's late clock-to-output is 475.5 ps at SS
                       against 513.5 ps (Read-back of the views)
Clocks                 reg_clk skew 36.0 ps at SS against 9.9 ps, from the reset
                       synchronizer, and every mean arrival within 0.2 ps of
                       release 1.4's (Clocks)
Power                  31.63 mW in the workload, unchanged from release 1.4 (Power)
Setup margin           +106.6 ps at worst in func at SS, unchanged from release 1.4
                       (Timing and hold margin)
Hold margin            at least 5 ps at sign-off in both modes at both corners,
                       +5.6 ps at worst, unchanged from release 1.4 (Timing and
                       hold margin)
Spare cells            44 of the 561 spares used by the change, 517 free (Spare
                       cells)
====================== ==============================================================

The masks are those of the metal layers report of the release run, which
compares the routed shapes of the final DEF with those of release 1.4's
rebuilt final DEF. A re-spin from release 1.4 therefore cuts these twelve
masks again and no base layer.

Software written for release 1.4 runs unchanged, with two differences that a
driver can see. ID reads 46524D03 where it read 46524D02. And every
configuration copy now sets CONFIG_DONE when it ends, the copies that follow
a reset of any domain included, so a driver that sets IRQ_MASK bit 12 for
the other domain events will also see csr_irq after each copy until it
writes 1 to CONFIG_DONE (interface specification, sections Register port
and Configuration).

Of the timing views, the functional SDC as resolved on the layout is the
same file as release 1.4's. The shift SDC differs, because the hub and host
outputs are now timed in shift (Port timing). The register port outputs
leave earlier after the reg_clk edge, and the reg_clk tree reaches the
synchronizer earlier (Read-back of the views, Clocks).

Spare cells
~~~~~~~~~~~

The spares stand in 37 groups spread over the whole core, 22 on a regular
lattice and 15 more along the core's edges and in the channels beside the
SRAMs, and none in the bands in front of the SRAM pins. Every row site is
within 17.2 um (Manhattan) of a group. A group holds inverters, a buffer,
NAND2, NOR2, AOI22, OAI22 and XOR2 gates, flops without reset and one flop
with asynchronous set and reset, 13 spares in most groups and 21 in the ten
groups beside the overhead unit, the hunt and the register block. The 561
spares and the 74 tie cells of their groups take 86.98 um2.

Release 1.5's change uses 44 of them: 8 INV, 19 NAND2, 14 NOR2, 1 OAI22 and
2 DFF, from ten groups in the west of the core near the register block. No
tie cell is used, and the other 517 spares are free. The spare map of the
release run lists them:

===== =========== ============================================
Group Centre (um) Spares used
===== =========== ============================================
g05   9.6, 9.6    2 NAND2
g11   1.9, 26.6   2 NAND2, 1 NOR2
g12   26.6, 26.6  2 INV, 2 NAND2, 2 NOR2
g13   60.5, 26.6  1 NAND2
g18   9.5, 43.6   3 NAND2, 3 NOR2
g19   43.6, 43.6  2 INV, 2 NAND2, 2 NOR2
g24   29.1, 47.1  2 INV, 2 NAND2, 2 NOR2, 1 OAI22, 2 DFF
g25   23.8, 60.7  2 INV, 2 NAND2, 2 NOR2
g35   22.1, 78.7  2 NAND2, 2 NOR2
g36   18.3, 94.0  1 NAND2
===== =========== ============================================

The two used flops, ``spare_g24_dff_0`` (``u_csr.config_busy_previous``)
and ``spare_g24_dff_1`` (``u_csr.config_done``), take their clock from
``clknet_leaf_5__12336_``, the reg_clk leaf of ``u_csr.host_req``. Their
clock arrives 193.8 ps after the pin at SS and 115.7 ps at FF, within
0.3 ps of that register's. Their hold at FF is at least 44.9 ps at
sign-off. Like the patch gates, they stay in the fixed places of the spares
that they were, so no cell moved.

Every free spare's inputs are tied through its group's own TIELO or TIEHI
cell and its output is left open, so it switches nothing and takes only its
leakage. The free spare flops' clock pins are tied low, no clock tree
reaches them, and they are not in the scan chains. The spares are fixed in
place, and the gates and ties are marked don't-touch.

A further fix of function can be made in metal in the same way from the 517
free spares, with the base layers of release 1.4 kept. As in release 1.5,
such a change keeps the outline, the pins and the obstructions, so the LEF
stays valid, while the GDS, the netlist, the SPEF and the Liberty views
change and must be taken again. A spare flop that such a change puts into
use stays outside the scan chains. ``make spare_map`` lists the groups with
their free and used spares, and ``make spare_picture`` marks the used ones
on the layout.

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
negative, so none of them is a sign-off figure. Note that the model's delay
arcs carry no on-chip variation while its checks do, so the chip must derate
the block's arcs by 5% as it derates its own cells. On the layout of release
1.0 the clock-to-output came out 21 ps short at SS without that derate. The
release runs of releases 1.1 to 1.5 did not measure this again.

===================== ===================== ======= ======= ======= ======= ========== =========
Figure (ps)           Ports                 SS      SS      FF      FF      Largest    Tolerance
                                            layout  model   layout  model   difference
===================== ===================== ======= ======= ======= ======= ========== =========
Setup slack           line inputs (133)     565.78  565.78  575.26  575.26  0.00       1
Hold slack            line inputs (133)     -182.56 -182.56 -127.51 -127.51 0.01       1
Setup slack           register inputs (46)  1972.29 1972.29 1980.87 1980.87 0.01       1
Hold slack            register inputs (46)  -132.14 -132.14 -94.73  -94.74  0.01       1
Late clock-to-output  client outputs (133)  463.51  463.64  244.79  244.95  0.45       2
Early clock-to-output client outputs (133)  325.97  325.96  181.03  181.02  0.32       2
Late clock-to-output  register outputs (34) 475.43  475.49  247.00  247.18  0.18       2
Early clock-to-output register outputs (34) 343.61  343.38  183.32  183.21  0.33       2
===================== ===================== ======= ======= ======= ======= ========== =========

Each figure is the worst over the ports, and the difference is the largest
at any port and corner. The inputs are held to 1 ps because the model's
checks carry the block's own paths to 0.01 ps at the same zero input slew,
so only rounding is left. The outputs are held to 2 ps because their loads
(4 fF and 10 fF) and the ports' own wires fall between the model's table
points. The resets and ``scan_in`` are not compared. Their bounds ignore
the clock latency, which Liberty can't state, so the model and the layout
differ on them by up to 219 ps at SS and 134 ps at FF, and the chip must
time them flat.

The late clock-to-output of the register port outputs is 475.5 ps at SS and
247.2 ps at FF in the model (475.4 ps and 247.0 ps on the layout), against
513.5 ps and 270.1 ps in release 1.4 and 483.2 ps and 249.6 ps in release
1.1. The early one is 343.6 ps at SS on the layout, against 340.4 ps in
release 1.4. The line and client figures and the register inputs are
unchanged from release 1.4 to within 0.1 ps.

The latest paths to the register port outputs start at the reg_clk reset
synchronizer (``u_rst_reg.reset``), whose output gates every register port
output. Since release 1.4 it reaches the 34 output gates through one INVx6
placed among them, with the synchronizer's two flops beside it, so the reset
net costs a single stage. What was left was the clock. In release 1.4 the
reg_clk tree reached the synchronizer through four buffer levels below the
clock multiplexer, 191.6 ps after the pin at SS (the flow's final clock
arrivals). Release 1.5 connects the clock pins of both flops in metal to
``clknet_3_0__f__12336_``, the net one level above their leaf buffer
(``clknet_leaf_5__12336_``). The tree now reaches them 159.5 ps after the pin
at SS and 95.4 ps at FF, against 191.6 ps and 114.9 ps. The clock thus
arrives 32.1 ps earlier at SS, about one leaf buffer's delay, and the
outputs leave 38.0 ps earlier. No cell moved for this.

The synchronizer is now the earliest reg_clk pin, 31.3 ps before the mean
reg_clk arrival at SS (Clocks). Its hold into the registers that it resets
is at least 69.9 ps at FF at sign-off (``u_csr.irq_reg``), against 129.5 ps
in release 1.4, and the hold from its first flop to its second is 19.5 ps at
FF against 19.0 ps. Its asynchronous set takes reg_rst_n, whose release is
bounded ignoring the clock latency and which has no removal check (the
timing constraints), so neither check moves with the clock. At 475 ps from
the clock edge at the pin, the outputs use under a quarter of the 2 ns that
the register port's budget leaves the block.

The netlist is read by OpenSTA with each corner's SPEF and each mode's SDC.
It links 41,547 cells and 39,285 nets. The SPEF has the 39,106 nets with two
ends or more. The 696 drivers without parasitics drive nothing: 517 are the
outputs of the free spare cells, which are on no net, and the other 179 are
full adder carry outputs (CON). Release 1.4's netlist linked the same cells
and 39,241 nets, with 740 such drivers, since the 44 spares that the change
uses now drive nets of their own. The read-back passes only when the drivers
without parasitics are as many as those that drive nothing, and it counts
outputs on no net among the latter. Both SDCs read at both corners with no
message beyond the kit's own, and the worst slack agrees with the layout's
to within 2 ps, since OpenSTA reduces the same parasitics in its own way:

===== ====== ============ ============ =========== ============
Mode  Corner Setup slack, Setup slack, Hold slack, Hold slack,
             layout (ps)  netlist (ps) layout (ps) netlist (ps)
===== ====== ============ ============ =========== ============
func  SS     101.15       101.66       26.30       26.25
func  FF     393.49       393.12       5.96        6.03
shift SS     789.02       789.13       26.30       26.25
shift FF     866.26       866.28       5.96        6.03
===== ====== ============ ============ =========== ============

The layout session and the netlist session both time with
``sta_crpr_mode same_transition``, so neither credits clock reconvergence
pessimism to a check between opposite clock edges. This matters at FF in
func, where the worst setup check is the scan lockup latch
``scan_lockup_2_1``. Its data is launched on the rising edge of cl_clk (by
``u_cfg_cl.port_clear[2]``, the flop before it in chain 2) and the latch
opens on the falling edge. Without the credit the two timers give 393.49 ps
and 393.12 ps, as in the table. The sign-off timing credits 21.1 ps of
pessimism to this check and reads 414.6 ps (Timing and hold margin). This
was first seen on the layout of
commit d5f4b12, at a lockup latch of the same kind, where the layout's timer
credited 11.0 ps to the check and OpenSTA, in its default mode ``same_pin``,
16.0 ps. The chip should time the block with ``same_transition`` too. With
OpenSTA's default it must expect up to 21 ps more setup slack at the lockup
latches than the figures in this table.

Every figure passed in the release run of release 1.5 on commit 6f21fd4, and
the GDS and model checks failed on their bad inputs, as they must. That run
wrote the views in 17 s (6 s for the SS session, 6 s for the FF session, 3 s
for the func SDC and 2 s for the shift SDC) and took the flat layout's
figures in 7 s. The read-back sessions were not timed. On the layout of
release 1.0 ``make views`` took about 4 min with the layout up to date
(4 min 10 s and 3 min 55 s in two runs), of which 25 s for the layout's
figures and 3.5 min for the read-back, most of it the four netlist sessions,
and ``make test_views_check`` took 15 s. The hold report is only checked to
be present, and neither the LEF's obstructions nor the parasitics' values
are compared with the layout beyond the slack.

Outline
-------

The outline is twice as wide as it is tall and is fixed. It was derived with
commit 2ce1f26 from the synthesized netlist of the frozen RTL (5,746.5 um2
of standard cells and 2,995.1 um2 of macros) at 50.1% starting utilization.
The synthesized netlist of releases 1.3 and 1.4 starts at 50.6% in the same
core, and that of release 1.5's RTL, which is not laid out, at 50.7%. The
die's lower left corner is the origin of every coordinate below.

================================ ==============================================
Item                             Value
================================ ==============================================
Die                              189.00 x 95.58 um, 18,064.6 um2
Core                             186.84 x 93.42 um, 17,454.6 um2
Core inset from the die edge     1.08 um on every side
Rows                             346 rows of 3,460 sites (asap7sc7p5t)
Placed cells                     38,929, of which 635 in the spare groups
Standard cells, macros           7,246.2 um2, 2,995.1 um2 (59.1% of the core)
================================ ==============================================

Die, core, placed cells and areas are from the release run of release 1.5 on
commit 6f21fd4, and are those of release 1.4, since the change only wires
spares that were already placed. Placed cells leave out fill, tap cells and
macros, and the core's share counts the tap cells (76 um2) too. The spare
groups hold 561 spares and 74 tie cells, 86.98 um2. Without them the layout
has 38,294 placed cells and 7,159.2 um2 of standard cells, against release
1.3's 38,059 and 7,136.1 um2. The six macros stand exactly where release
1.3's do. Rows, sites and the inset are the flow's outline and floorplan
settings.

The six SRAMs stand in a row along the north edge, with the TTI and counter
SRAMs in the north-west corner above the west pins (the plan, section
Floorplan). The block routes its signals on M2 to M7 and its clock trees on
M4 to M7. M1 carries the cells and the rails, and M8 and M9 carry the power
grid alone, so the chip routes nothing across the block.

Pins
----

Signal pins sit on two edges. The north and east edges have none.

====== ===== ===== ========= ============================= ==========================================
Edge   Layer Pins  Pitch     Span of pin centres           Ports
====== ===== ===== ========= ============================= ==========================================
south  M5    268   0.672 um  x = 4.764 to 184.188 um       line_*, client_*, rx_clk, cl_clk
west   M4    119   0.384 um  y = 48.444 down to 3.132 um   csr_*, reg_clk, resets, scan
====== ===== ===== ========= ============================= ==========================================

A south pin is a 0.024 x 0.084 um M5 rectangle from y = 0, and a west pin a
0.084 x 0.024 um M4 rectangle from x = 0. Every pin centre lies on a track
of its layer (pitch 0.048 um, offset 0.012 um). The positions here and in
the tables below are those of the final DEF of the release run of release
1.5, whose pins are exactly those of release 1.4's final DEF. The floorplan
fixes them, and they are unchanged from release 1.0.

South edge and the hub
~~~~~~~~~~~~~~~~~~~~~~

The hub abuts the south edge, and the block's pins follow the hub's order.
From west to east, line byte 0 and client byte 0 come first, then line byte 1
and client byte 1, and so on to byte 7. The line and client control pins and
the two clocks come next, in the middle of the edge, and bytes 8 to 15 follow
in the same pattern. Byte n of either bus is bits 127-8n down to 120-8n, and
each byte runs from its high bit in the west. Every pin of the edge is one
pitch from the next, with no gap between groups.

================================= ================================= =========================
Group                             Pins, west to east                x of first and last (um)
================================= ================================= =========================
line byte 0                       line_data[127] to [120]           4.764 to 9.468
client byte 0                     client_data[127] to [120]         10.140 to 14.844
line byte 1                       line_data[119] to [112]           15.516 to 20.220
client byte 1                     client_data[119] to [112]         20.892 to 25.596
bytes 2 to 7                      line byte, then client byte       26.268 to 90.108
line control                      line_valid, line_slot[3] to [0]   90.780 to 93.468
client control                    client_valid, client_port[3]      94.140 to 96.828
                                  to [0]
clocks                            rx_clk, cl_clk                    97.500, 98.172
line byte 8                       line_data[63] to [56]             98.844 to 103.548
client byte 8                     client_data[63] to [56]           104.220 to 108.924
bytes 9 to 15                     line byte, then client byte       109.596 to 184.188
================================= ================================= =========================

As an example, take byte 3. Its sixteen pins are the 49th to the 64th of the
edge, counted from the west:

======== ================ =========
Position Pin              x (um)
======== ================ =========
49       line_data[103]   37.020
50       line_data[102]   37.692
51       line_data[101]   38.364
52       line_data[100]   39.036
53       line_data[99]    39.708
54       line_data[98]    40.380
55       line_data[97]    41.052
56       line_data[96]    41.724
57       client_data[103] 42.396
58       client_data[102] 43.068
59       client_data[101] 43.740
60       client_data[100] 44.412
61       client_data[99]  45.084
62       client_data[98]  45.756
63       client_data[97]  46.428
64       client_data[96]  47.100
======== ================ =========

Both instances are placed as drawn (R0). A mirrored instance would present
its south pins to the hub in the reverse order.

West edge
~~~~~~~~~

The west pins run from north to south in this order: csr_req, csr_we,
csr_addr[11:0], csr_wdata[31:0], csr_ack, csr_rdata[31:0] and csr_irq, then
reg_clk, reg_rst_n, rx_rst_n, cl_rst_n, scan_clk, scan_mode and scan_en, and
last the sixteen chains, each scan_in[i] just north of its scan_out[i], from
chain 0 to chain 15. Buses run from their high bit in the north. csr_req is
at y = 48.444 um, reg_clk at 17.724 um and scan_out[15] at 3.132 um. The pins
keep clear of the SRAMs in the north-west corner.

Clocks
------

============ ============= =========== ============================================
Clock        Period in SDC Pin         Registers
============ ============= =========== ============================================
rx_clk       941 ps        south, M5   line side, from the hub
cl_clk       1000 ps       south, M5   client side, asynchronous to rx_clk
reg_clk      4000 ps       west, M4    register port, asynchronous to both
scan_clk     10000 ps      west, M4    shift mode only, every register
============ ============= =========== ============================================

The trees of rx_clk, cl_clk and reg_clk each start at a clock multiplexer,
placed beside the domain's clock pin, which passes scan_clk instead when
scan_mode is 1. The project's clock check measured the trees in the release
run of release 1.5 on commit 6f21fd4, from the clock arrivals of the flow's
metal stage on the final layout. Insertion delay is the latest arrival at
any register or SRAM clock pin, counted from the block's clock pin, and skew
is the spread between the earliest and the latest.

========== ====== ===== ============== ========= ======
Clock      Corner Pins  Insertion (ps) Skew (ps) Limit
========== ====== ===== ============== ========= ======
rx_clk     SS     9113  250.9 (c)      48.7 (a)  80
rx_clk     FF     9113  153.1 (c)      28.6 (a)  80
cl_clk     SS     2226  240.6 (b)      24.6 (b)  80
cl_clk     FF     2226  149.8 (b)      21.5 (b)  80
reg_clk    SS     658   195.5 (e)      36.0 (e)  80
reg_clk    FF     658   116.6 (e)      21.2 (e)  80
scan_clk   SS     11997 321.8 (c)      55.8 (d)  80
scan_clk   FF     11997 199.0 (c)      34.6 (d)  80
========== ====== ===== ============== ========= ======

(a) The earliest rx_clk pins are the FIFO SRAM write clocks, by design. The
clock tree hangs each of them beside a buffer whose input sees the clock
40 ps before the median of the rx_clk leaves at SS, because the SRAM asks
50 ps of hold on its write pins. The earliest is ``u_fifo.u_bank0.u_high``
(202.2 ps at SS, 124.5 ps at FF), so the rx_clk skew is measured from it.
Release 1.2, whose SRAM clocks all hung within 10 ps of that median, had
20.5 ps of rx_clk skew at SS.

(b) The latest pin is a FIFO SRAM's read clock (``u_fifo.u_bank1.u_low``),
whose load comes from the project's own abstract, so these figures are
estimates.

(c) The latest pin is a flop of the overhead unit at SS
(``u_oh.tti_upd_addr[6]``) and one of the demapper at FF
(``u_demap.g_row[4].residue[41]``).

(d) In shift the earliest scan_clk pin is the reg_clk reset synchronizer of
note (e) (266.0 ps at SS, 164.4 ps at FF) and the latest that of note (c).
The scan_clk skew is 55.8 ps at SS, against 48.7 ps in release 1.4, whose
earliest scan_clk pin was the FIFO SRAM write clock of note (a).

(e) The earliest reg_clk pins are the two flops of the reset synchronizer
(``u_rst_reg``), which release 1.5 clocks one level above their leaf to
bring the register port outputs earlier (Read-back of the views). They see
the clock at 159.5 ps at SS and 95.4 ps at FF. Their load on
``clknet_3_0__f__12336_`` also delays the 48 other clock pins below that
net's two leaf buffers by 2.6 to 3.6 ps at SS, and the latest pin is now one
of them (``u_csr.u_sync_handshake.q[0]``, 195.5 ps at SS, 116.6 ps at FF).

The reg_clk tree has 36.0 ps of skew at SS, against 9.9 ps in release 1.4.
Without the synchronizer it would have 12.5 ps, from the lockup latch
``scan_lockup_3_1`` (183.0 ps) to the latest pin. The two new flops of
revision 03 see the clock at 193.8 ps at SS, beside the other flops of their
leaf, so they add no skew of their own.

The worst clock slew of the sign-off run is 39.2 ps at TT, at
``u_oh.s1_context[127]``, against the limit of 60 ps, unchanged from release
1.4. Release 1.3's worst was 37.7 ps, release 1.2's 46.3 ps, at a leaf
buffer that had taken flops of its change of function, and release 1.1's
30.8 ps. The tree now aims at a slew of 52 ps at SS where release 1.1's
aimed at 40 ps, because the larger aim took power off the clock network (the
run record "Power and area recovery", section Clock tree).

The specification limits the skew of each domain to 80 ps and the insertion
delay of rx_clk and cl_clk to 350 ps. reg_clk and scan_clk have no insertion
limit.

Latency at the block's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. For those budgets to hold in the chip, the chip's
tree must reach each block clock pin earlier than the registers on the other
side of the interface (the hub's for rx_clk and cl_clk, the host's for
reg_clk, and those that drive and read the chains for scan_clk) by the mean
arrival below, at each corner. The chip's tree builder can take each block
clock pin as a sink with this much delay of its own behind it. The sign-off
clock check of the release run of release 1.5 on commit 6f21fd4 measured:

========== ====== ================= ===================== ========
Clock      Corner Mean arrival (ps) Port registers off    Limit
                                    the mean (ps)         (ps)
========== ====== ================= ===================== ========
rx_clk     SS     240.5             9.7                   47.05
rx_clk     FF     144.9             7.7                   47.05
cl_clk     SS     224.5             5.8                   50
cl_clk     FF     134.4             4.6                   50
reg_clk    SS     190.8             31.3                  200
reg_clk    FF     114.4             18.9                  200
scan_clk   SS     308.8             39.7                  500
scan_clk   FF     189.6             22.5                  500
========== ====== ================= ===================== ========

Against release 1.4 every mean arrival moved by less than 0.2 ps at both
corners, so a chip tree balanced for release 1.4 stays balanced. On reg_clk
and scan_clk the port register furthest from the mean is now the reg_clk
reset synchronizer, which is clocked early on purpose (Clocks). Its input is
reg_rst_n, whose bound ignores the clock latency, so its offset does not
enter the register port's budget. From SS to FF the block's mean arrival
falls by 95.6 ps on rx_clk and by 90.1 ps on cl_clk. A chip tree that scales
differently between the corners leaves the difference as skew on the hub
interface, so the chip's tree must be balanced at both corners. Both
instances are the same layout and need the same latencies.

Port timing
~~~~~~~~~~~

The hub's signals have 380 ps of input delay (line) and 400 ps of output
delay (client) at the block's pins, and the register port 2 ns each way, all
counted from the mean arrival. The hub drives with BUFx4 and loads 4 fF, and
every other port is driven by BUFx2 and loads 10 fF. The timing constraints
give the exceptions and their reasons.

Since release 1.5 the hub and host outputs (client_*, csr_ack, csr_rdata
and csr_irq) are timed in shift against scan_clk, with 2 ns of output delay
and a minimum of 0 as at scan_out, because the hub's and the host's
registers can take them on the test clock in a capture cycle. The chip
keeps the rest of the 10 ns period for its wires, its skew and the receiving
register. The sign-off run read +7,698.3 ps of setup slack on them at SS
(``csr_rdata[11]``) and +44.9 ps of hold slack at FF (``client_data[6]``).
The hub and host inputs stay untimed in shift, with a false path whose
proof is in the timing constraints (section False paths inside one clock).

Timing and hold margin
~~~~~~~~~~~~~~~~~~~~~~

The release run of release 1.5 on commit 6f21fd4 timed both modes with
extracted parasitics and 5% OCV:

====== ====== ============================ ===============
Mode   Corner Worst setup or recovery (ps) Worst hold (ps)
====== ====== ============================ ===============
func   SS     +106.6 (a)                   +26.1
func   FF     +414.6 (b)                   +5.6 (d)
shift  SS     +791.3 (c)                   +26.0 (e)
shift  FF     +867.0 (c)                   +5.8 (f)
====== ====== ============================ ===============

(a) The path ends on a write data pin of the counter SRAM
(``u_pm_ram.u_ram``), so this figure is an estimate. The worst path between
registers has 139.7 ps, in the egress unit. Both are unchanged from release
1.4. Release 1.3 read +40.3 ps on the same SRAM path, because power recovery
behind the clock tree gave slack beyond 40 ps to smaller cells, and release
1.4 left that recovery out.

(b) This is the scan lockup latch ``scan_lockup_2_1``, whose data is launched
on the rising edge of cl_clk and which opens on the falling edge. Sign-off
credits 21.1 ps of clock reconvergence pessimism to this check. Without the
credit the layout reads 393.49 ps (Read-back of the views).

(c) This is the recovery check of rx_rst_n at its synchronizer. Every setup
path in shift has more slack.

(d) This is the hold check of the register port input ``csr_addr[3]`` at
``u_csr.access_addr[3]``, with the constraints' minimum input delay of 0 ps
from the mean reg_clk arrival (Port timing).

(e) This is the path from ``scan_in[9]`` to the scan input of
``u_oh.g_row[2].state_q[118]``, the first flop of chain 9, with the
constraints' minimum input delay of 0 ps from the mean scan_clk arrival.
The worst hold path in func at SS is the scan hop from
``u_align.s2_coarse[108]`` to the scan input of
``u_align.s2_coarse[107]``, inside the aligner, at +26.1 ps in both modes.

(f) This ends on a write data pin of the counter SRAM
(``u_pm_ram.u_ram``, ``wd_in[29]``), so this figure is an estimate. It
read +6.0 ps in release 1.4.

The chip is timed flat, and a hold path inside the block may then read
somewhat worse than in the block's own sign-off, since the chip extracts the
boundary nets and brings its own clock arrival to the pins. To leave room for
that, the block offers the chip 5 ps of hold slack at sign-off. Release
1.4's layout got that margin from a last hold round on the sign-off
command's own parasitics, which repaired every hold path under 6 ps (the
5 ps offered and 1 ps for the nets that the round routed anew).

Release 1.5 adds no hold buffer, and no path called for a spare buffer. The
sign-off run read at least 5.6 ps of hold in both modes at both corners,
and 20 endpoints in func and 19 in shift read less than 7 ps at FF, against
21 and 19 in release 1.4. The layout's timer reads at least 5.96 ps at FF in
both modes, and the metal stage's timing summary gives at least 6.0 ps of
hold at FF in every domain. The paths into the two new flops hold at least
44.9 ps at FF. The FIFO SRAM path that limited release 1.1 (``waddr[2]`` of
``u_fifo.u_bank0.u_high``) reads +46.3 ps at sign-off, since the write
clocks come early.

The final layout holds 737 hold buffers (0.81% of standard-cell area), as
release 1.4 did, where release 1.3 held 637 (0.73%). Of these, 50 (0.05%)
hold the margin alone (the hold report, section By mode and corner, of the
final layout of the release run). In func, 316 of them sit at the line input
registers and 186 at the counter and TTI SRAM pins, and only 9 on scan hops
across clock gates, since the chains are stitched branch by branch (Scan).
Should the chip's flat timing find a hold miss inside the block, the flow's
ECO stage can repair it on the final layout with a larger hold margin.

Resets
------

rx_rst_n, cl_rst_n and reg_rst_n are asynchronous and active low, one for each
domain, and sit on the west edge. Each is asserted at once and released
through a synchronizer on its own clock, so the chip needs no timing between
a reset and its clock. The constraints bound each reset pin to its
synchronizer within one period of its domain, without a hold check.

The three may be asserted and released in any order, and may overlap.
Traffic resumes after any single or overlapping reset, in whichever order
they end, because the FIFO flush between rx_clk and cl_clk waits for both
sides. What each reset does alone, with the others running:

========== ================================================== ==============================================
Reset      Clears                                             Keeps
========== ================================================== ==============================================
rx_rst_n   frame state of every port, the counter and TTI     the registers and configuration, which are
           SRAMs (after the reset ends), every FIFO in both   copied to rx_clk again once the SRAMs are clear
           domains
cl_rst_n   the client bus, every FIFO, loop filters and NCOs  frame state, so each port runs again from its
                                                              next row start
reg_rst_n  every register and the configuration, so every     counter and TTI contents
           port is disabled and cleared in both other
           domains
========== ================================================== ==============================================

A counter or TTI access that meets an rx reset is answered at once and
flagged, and one in progress at a reg reset is dropped without an
acknowledge. The configuration copy that follows a reset of any domain sets
CONFIG_DONE when it ends. The interface specification, section Resets,
gives the full behaviour and the cycle counts.

Scan
----

The block has full scan in 16 chains, scan_in[i] to scan_out[i]. Every flop
is in a chain except the reset synchronizers and the 131 spare flops, which
are not scan flops. Of the spare flops, 129 are free and have their clock
pins tied low, and two hold the registers of revision 03 (Scan faults left
out). A chain follows a clock domain, and where it passes from one domain's
tree to another's a lockup latch is placed, clocked from the tree that the
chain leaves. The stitch places each latch as a DLLx1, and the repair after
the clock tree may size it up (both are DLLx1). Release 1.5 keeps the chains
of release 1.4, as the stitch of release 1.4's layout lists them:

======== ===== ============================ ============================= =============
Chains   Flops Domains, from scan_in        Lockup latches                scan_out
======== ===== ============================ ============================= =============
0, 1     749   cl_clk                                                     inverted
2        749   cl_clk 721, then reg_clk 28  ``scan_lockup_2_1`` (cl_clk)  inverted
3        749   reg_clk 625, then rx_clk 124 ``scan_lockup_3_1`` (reg_clk) inverted
4 to 8   749   rx_clk                                                     inverted
9 to 15  748   rx_clk                                                     as shifted in
======== ===== ============================ ============================= =============

The stitch takes each domain one clock branch at a time, that is the flops
behind one clock gate or those on a free branch, and tours each branch by
nearest neighbour. A chain therefore passes from one branch to another on
only 131 of the 11,977 hops, which keeps hold buffers off the scan hops
across clock gates (the hold report, section Scan hops across clock gates).
The 11,977 scan flops are balanced within 0.1%, at 748 or 749 flops a chain,
and the stitch's plan puts 29.9 mm of wire in the chains.

Release 1.5 moves no flop and no latch, and release 1.4's chains are
release 1.3's, with the same flops in the same order and the lockup latches
in the same places, so a test program keeps the chain order of release 1.3.
The patterns must still be generated again from the final netlist of
release 1.5, because the logic in front of ``u_csr.rdata_reg[0]``,
``u_csr.rdata_reg[12]`` and ``u_csr.irq_reg`` has changed.

Every scan flop of the kit has only an inverting output, so a bit is
inverted once per flop, and the lockup latches don't invert. A chain with an
odd number of flops therefore returns the complement of what was shifted in,
and a chain with an even number returns it unchanged, as in the table. The
scan shift simulation of the final netlist of the release run passed on
every chain, with release 1.4's chain list.

The test pins are held as follows in each mode:

================== ================================= ==============================================
Pin                func                              shift
================== ================================= ==============================================
scan_mode          0                                 1
scan_en            0                                 1, steady for the whole shift
scan_clk           reaches no register               up to 100 MHz, drives every domain
scan_in            held steady                       2 ns input delay against scan_clk
scan_out           not read                          2 ns output delay against scan_clk
hub and host       as in operation                   outputs: 2 ns output delay against scan_clk,
pins                                                 inputs: not timed
resets             as in operation                   held asserted
rx_clk, cl_clk,    running                           may run, and reach no register
reg_clk
================== ================================= ==============================================

scan_mode may change only while the clocks are stopped. scan_en reaches
every scan flop and every clock gate's test input through a buffer tree
built by place, 584 buffers in three levels. The shift constraints bound it
to 2 ns from its pin to the clock gates without a hold check, and the flow
timed it to every scan flop with 2 ns of input delay against scan_clk, so it
must settle before the first shift edge. The resets are held asserted in
shift because the reset synchronizers are not in the chains, and this is how
the shift was simulated. scan_in, scan_out and the hub and host outputs are
timed from the mean scan_clk arrival, like the other ports (Port timing).
Functional paths stay timed against scan_clk in shift, as in a capture cycle
(the timing constraints, section How shift mode is timed).

Scan faults left out
~~~~~~~~~~~~~~~~~~~~

The two flops of revision 03 (``u_csr.config_busy_previous`` and
``u_csr.config_done``) are spare DFFHQNx1 cells, which have no scan input,
so they stay outside the chains. A scan multiplexer of spare gates in
front of each would have cost four more spares and a longer chain. The
chains therefore reach none of these stuck-at faults:

* D, CLK and QN of both flops.
* The 12 patch gates that only these flops observe (the end of a copy and
  the set and clear terms of CONFIG_DONE).

The other 30 patch gates are observed through the scan flops
``u_csr.rdata_reg[0]``, ``u_csr.rdata_reg[12]`` and ``u_csr.irq_reg``, but
those of their faults that need CONFIG_DONE at 1 can't be set from the
chains either, since ``u_csr.config_done`` can't be loaded by a shift. The
count of 12 and 30 is taken from the final DEF of the release run, by
following each patch gate's output to the registers that it reaches.

Power
-----

The block has one supply, VDD and VSS, and its supply pins are its top
straps on M9. Each net has nine straps, 1.6 um wide at a pitch of 21.6 um,
running north to south from y = 1.071 um to 94.509 um. The VSS straps span
x = 2.28 to 3.88 um plus multiples of 21.6 um, and the VDD straps x = 5.48
to 7.08 um plus the same multiples, so each VDD strap lies 1.6 um east of a
VSS strap. The chip's grid must connect to every one of these straps. The
grid below them is:

====== =============== =========== ========== ============
Layer  Direction       Width (um)  Pitch (um) Use
====== =============== =========== ========== ============
M1, M2 along the rows  0.018       every row  rails
M5     north-south     0.120       5.4        straps
M6     east-west       0.288       5.4        straps
M7     north-south     0.544       10.8       straps
M8     east-west       1.6         21.6       straps
M9     north-south     1.6         21.6       supply pins
====== =============== =========== ========== ============

The pitch is that of one net. The SRAMs' own supply pins are M4 stripes,
reached from the M5 straps. The grid is the flow's power grid script. The
strap positions are those of the final DEF of the release run of release
1.5, whose power grid is that of release 1.4 (the metal layers report), and
they are unchanged from release 1.0.

The release run of release 1.5 on commit 6f21fd4 took the power of the
sustained workload (the testbench run with all twelve ports at line rate)
on the final netlist with its parasitics, in mode func at the typical
corner, over 120.85 us of simulated time:

============================== ============ ============
Figure                         Release 1.5  Release 1.4
============================== ============ ============
Total power                    31.63 mW     31.63 mW
Clock network                  3.73 mW      3.73 mW
Sequential cells               10.13 mW     10.13 mW
Combinational cells            5.41 mW      5.41 mW
Macros                         12.36 mW     12.36 mW
Leakage, of the total          0.27 mW      0.27 mW
Workload energy                3,823 nJ     3,823 nJ
============================== ============ ============

The macro figure holds 12.00 mW of assumed SRAM power. Sign-off adds 2.5 mW
to each FIFO macro and 1 mW to each single-port SRAM, as the specification
assumes, so the macro figure and the total are estimates. The activity comes
from a simulation without cell delays, so glitch power is left out.

The change of release 1.5 adds 1.8 uW to the total (31.6324 mW against
31.6306 mW), of which 0.9 uW in the clock network and 0.6 uW in the two new
flops, which the workload clocks on every reg_clk edge. Release 1.3 read
31.51 mW. The free spares take only their leakage, since every input is
tied and no clock reaches them. ``make power_report`` breaks these figures
down by clock domain and tree level, by unit and branch, and by kind of
buffer, and its section "Slew repair buffers by net" gives the nets that
the slew repair buffers serve. Its report of this release, "Power of the
final layout, commit 6f21fd4", puts 0.51 mW on slew repair buffers, 0.49 mW
of it on data selects of large fan-out, unchanged from release 1.4.

The release run computed the static IR drop at that power with ideal
supplies on the nine M9 pin straps of each net, along their whole length,
because the sign-off configuration names no feed points of its own. If the
chip feeds the straps at only some points, the drop along them is not in
these figures and must be counted at the chip level.

====== =============== ==============================================
Net    Worst drop      Where
====== =============== ==============================================
VDD    0.766%, 5.36 mV ``clkbuf_sram_0`` at (149.04, 46.71) um
VSS    0.681%, 4.76 mV ``clkbuf_sram_6`` at (126.9, 37.8) um
====== =============== ==============================================

Both are unchanged from release 1.4. Release 1.3 read 0.736% (5.15 mV) on
VDD and 0.683% (4.78 mV) on VSS. The limit of 3% per rail is the block's
share of the drop, and the chip's own drop adds to it. Both figures rest on
the assumed SRAM power and are estimates.

SRAM views and estimates
------------------------

The kit has no two-clock SRAM, so the FIFO SRAM (``sram_1r1w_128x64``) is the
project's own abstract, generated from the kit's single-port fakeram7_128x64.
Its LEF and Liberty are estimates scaled from that macro. The kit's two
fakerams (``fakeram_256x64`` and ``fakeram7_256x32``) have typical views
only. The kit ships no GDS for its fakeram macros, so those cells are empty in
the merged GDS and must be replaced by the real memories at the chip level.
The FIFO cell in the GDS holds only pins, supply stripes and obstructions.

These figures rest on the SRAM views and are estimates:

* every path to or from an SRAM pin, at both corners and in both modes,
  among them the worst setup path in func at SS (+106.6 ps, at ``wd_in[31]``
  of the counter SRAM ``u_pm_ram.u_ram``) and the worst hold path to an SRAM
  pin at FF (+5.8 ps, at ``wd_in[29]`` of the same SRAM, in both modes).
  The constraints derate the SRAMs' cell delays by 10% instead of 5%.
* the insertion delay and skew of cl_clk, whose latest pins are FIFO read
  clocks, and the skew of rx_clk, whose earliest pins are the FIFO write
  clocks.
* the hold buffers in front of the SRAM pins, and so part of the hold-buffer
  count.
* the macro power, the total power and the static IR drop.
* the block's timing models (Views) on paths through the SRAMs.

DRC and LVS did not look inside the memories. The fakerams were taken as
their LEF pins and the FIFO abstract was traced to its pins only. The
crossing check does not see inside the FIFO SRAM either, although it takes
two unrelated clocks, so the FIFO's behaviour across its two clocks rests
on its simulation model alone.

When the real memories' views arrive, they replace the abstract and the
fakerams, and the following must be done again:

#. The floorplan, if a memory's size or pins differ from its abstract. The
   outline stays fixed, and the floorplan script places the macros again and
   moves the FIFO pins off the M5 tracks.
#. The 10% SRAM derate comes out of the constraints of both modes and of the
   flow, once the views have slow and fast corners.
#. The FIFO SRAM write clocks are set 40 ps early at SS for the abstract's
   50 ps hold time on the write pins (the flow's clock tree settings). That
   figure is set again from the real memory's hold time.
#. ``make signoff`` then lays the block out again from synthesis, writes the
   hand-off views and the hold report, and runs the project's clock,
   floorplan and scan checks, the scan shift simulation on the routed
   netlist and the whole sign-off. The spare stage places its groups again
   around the new macros, and the frozen check holds the pins and the
   outline to the final DEF of the last release. Power and IR drop need
   the memories' own power in place of the specification's assumed 2.5 mW
   and 1 mW, and DRC and LVS then see the memories' layouts.
#. These notes take the figures of that run.
