Caracal-FRM integration notes
=============================

Caracal-FRM is a flat hard block for the transponder chip, placed twice to
serve 24 OTU2e ports. Each instance takes twelve ports from the SerDes hub on
its south edge and returns their client payload on the same edge, and has its
own register port, resets and scan on the west edge. These notes are for the
chip integration team. The block's pins and registers are specified in the
interface specification, and its design in the plan.

Release 1.7, commit fbabab2, adds the same block in a square outline as
``caracal_frm_square`` (section The square outline). Its release run gave
SIGNOFF PASS for both outlines, and it rebuilt the 2:1 block to release
1.6's final DEF, so the 2:1 block below is release 1.6 unchanged.

The block is signed off. Release 1.6 is commit 1c74717. It has the function
of release 1.5, register map revision 03 with ID 46524D03, and the same
pins, pin order and outline, but it is a new layout from synthesis, timed
with rx_clk at 800 ps (1.25 GHz) instead of 941 ps (Line clock). Its RTL
also changes how a slot error reaches the register domain and how the rx
reset reaches the rx units (Changes of release 1.6 for the chip). The base
layers are new.

Release 1.5 (commit 6f21fd4) was release 1.4's routed layout with the
CONFIG_DONE event of revision 03 made in metal alone from spare cells, and
with the reg_clk reset synchronizer clocked one level higher up its tree.
Release 1.4 (commit 8f1657e) was a new layout of release 1.3's function in
release 1.3's footprint, with 561 spare cells, the setup margin regained and
buffer trees built by place on the control nets.

The release run of release 1.6 on commit 1c74717 was a clean whole sign-off
(``make signoff THREADS=8`` in a fresh clone with an empty build folder and
an empty HOME). It took 1,728 s and ended with this verdict::

    SIGNOFF PASS caracal_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held the ports, pins, pin order and outline to release
1.5's final DEF, which make rebuilt in the same run from commit 6f21fd4,
after release 1.4 from commit 8f1657e (275 s at eight threads), and
confirmed by the SHA-256 of release 1.5's release run (12f52f08...). The
lock check passed, and the sign-off command's equivalence check proved the
final netlist equal to the synthesized netlist of this RTL (6 of 6 items).
Every own script passed in the same run: the clock, cell, floorplan and
scan checks, the equivalence of the stitched netlist, the four-state and
scan shift runs on the final netlist, the spare map and the read-back of
every view. Unless a table says otherwise, the figures below come from the
release run of release 1.6 or from the flow's own reports on its final
layout.

Each release builds from its own commit, and its final DEF has the SHA-256
of its release run (releases.tsv gives it in full):

======= ======= =========== ==================================================
Release Commit  Final DEF   How it is built
======= ======= =========== ==================================================
1.6     1c74717 b0556a80... from synthesis, in release 1.5's footprint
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

The final DEF of release 1.6 has the SHA-256
b0556a80c835464026bd3eaf09859a0288c70dee8516981cb1ac8b03a7e8e085.
``make release_def RELEASE=1.x`` rebuilds a release from its own commit and
stops unless the final DEF has that SHA-256. Every release up to 1.5 was
rebuilt so after release 1.5's release run, and the release run of release
1.6 rebuilt releases 1.4 and 1.5 again. The figures of release 1.5 are
those of these notes at commit b6b6d2d, those of release 1.4 at commit
ac455b2, those of release 1.3 at commit 440e7bc, those of release 1.2 at
commit d9c9262, those of release 1.1 at commit a7239dd, and those of
release 1.0 are in the notes of its own commit.

Changes of release 1.6 for the chip
-----------------------------------

Release 1.6 keeps the block's outline, pins and register map. Its layout is
new from synthesis, so every mask changes, and every view but the LEF.
What the chip sees:

====================== ==============================================================
Item                   Change
====================== ==============================================================
Pins                   none: names, shapes, layers, edges and order as in release
                       1.5 (the frozen check)
LEF                    none: the abstract of the release run is byte for byte that
                       of releases 1.4 and 1.5 (SHA-256 d80582d3...), so it stays
                       valid
Registers              none: revision 03, and ID reads 46524D03
Function               a slot error reaches SLOT_ERROR by a request and acknowledge,
                       and the rx domain takes and leaves reset one rx_clk cycle
                       later (below)
Line clock             rx_clk timed at 800 ps (1.25 GHz) against 941 ps, with the
                       same port budgets in ns (Line clock)
Masks                  all, base layers included
Scan chains            new: stitched on the new layout, 751 or 752 flops a chain,
                       with lockup latches in chains 0 and 3 (Scan)
GDS and timing views   new: take every view again. The register port's late
                       clock-to-output is 445.1 ps at SS against 475.5 ps
                       (Read-back of the views)
Clocks                 rx_clk skew 47.6 ps and reg_clk skew 40.5 ps at SS, and the
                       mean reg_clk arrival 20.7 ps earlier than in release 1.5
                       (Clocks)
Power                  33.24 mW in the workload at 800 ps, against 31.63 mW at
                       941 ps (Power)
Setup margin           +87.9 ps at worst in func at SS at 800 ps, against +106.6 ps
                       at 941 ps (Timing and hold margin)
Hold margin            at least 5 ps at sign-off in both modes at both corners,
                       +10.1 ps at worst (Timing and hold margin)
Spare cells            561 new spares in 37 groups, none used (Spare cells)
====================== ==============================================================

Release 1.5 changed only the metal layers of release 1.4, for the
CONFIG_DONE event of revision 03 and an earlier clock at the reg_clk reset
synchronizer. Release 1.6 keeps both, the first in its RTL and the second
in its clock tree.

Software written for release 1.5 runs unchanged. Two changes of the RTL can
be seen at the register port, and the interface specification gives both. A
slot error now reaches SLOT_ERROR in DOMAIN_STATUS by a four-phase request
and acknowledge instead of a pulse of 16 rx_clk cycles, so no slot error is
lost to the ratio of the clocks. Slot errors that come while a handshake is
in progress raise one more event when it ends, and an error that comes while
the register domain is in reset is recorded when that reset ends (section
Register port). The rx reset now reaches only control state, through nine
registered copies (``rx_reset_<unit>``), so the rx domain takes reset and
leaves it one rx_clk cycle later than in release 1.5 (section Resets). The
other RTL changes were made for timing at 800 ps and change nothing at the
pins: a carry select in the counter update, the BIP-8 counts written back at
t+4, the hunt's match gate opened from registered flags, and a one-hot port
number at the FIFO write port.

Both SDCs change. The functional one times rx_clk at 800 ps and bounds the
crossings between rx_clk and the other clocks at 800 ps, and the shift one
times the hub and host inputs against scan_clk (Port timing). The timing
constraints give every exception with its reason.

Spare cells
~~~~~~~~~~~

Release 1.6 uses no spare cell. Its spares were placed anew with the
layout, in 37 groups spread over the whole core, 22 on a regular lattice
and 15 more along the core's edges and in the channels beside the SRAMs,
and none in the bands in front of the SRAM pins. Every row site is within
17.3 um (Manhattan) of a group. A group holds inverters, a buffer, NAND2,
NOR2, AOI22, OAI22 and XOR2 gates, flops without reset and one flop with
asynchronous set and reset, 13 spares in most groups and 21 in the ten
groups beside the overhead unit, the hunt and the register block. The 561
spares and the 74 tie cells of their groups take 93.84 um2. The spare map
of the release run gives them by region, the unit with most cells near a
group:

========= ====== === === ===== ==== ===== ===== ==== === ====
Region    Groups inv buf nand2 nor2 aoi22 oai22 xor2 dff dffr
========= ====== === === ===== ==== ===== ===== ==== === ====
u_align   8      16  8   16    16   8     8     8    16  8
u_csr     3      8   3   8     8    5     5     5    10  3
u_demap   7      15  7   15    15   8     8     8    16  7
u_egress  5      10  5   10    10   5     5     5    10  5
u_fifo    4      8   4   8     8    4     4     4    8   4
u_hunt    2      6   2   6     6    4     4     4    8   2
u_oh      6      17  6   17    17   11    11    11   22  6
u_pm_ram  1      2   1   2     2    1     1     1    2   1
u_tti_ram 1      2   1   2     2    1     1     1    2   1
all       37     84  37  84    84   47    47    47   94  37
========= ====== === === ===== ==== ===== ===== ==== === ====

The plain spare flops (dff) are now scan flops, SDFHx1 with SI and SE tied
low through their group's TIELO, where release 1.5's were DFFHQNx1. The
flops with asynchronous set and reset (dffr) stay DFFASRHQNx1, since the kit
has no scan flop with one. A change that puts a spare flop into use can
therefore stitch it into a chain, with its scan input taken from a chain
flop nearby and its scan enable from the scan enable tree.

Every spare's inputs are tied through its group's own TIELO or TIEHI cell
and its output is left open, so it switches nothing and takes only its
leakage. The spare flops' clock pins are tied low, no clock tree reaches
them, and they are not in the scan chains. The spares are fixed in place,
and the gates and ties are marked don't-touch.

A later fix of function can be made in metal alone from these spares, with
the base layers of release 1.6 kept. As in release 1.5, such a change keeps
the outline, the pins and the obstructions, so the LEF stays valid, while
the GDS, the netlist, the SPEF and the Liberty views change and must be
taken again. ``make spare_map`` lists the groups with their free and used
spares, and ``make spare_picture`` marks the used ones on the layout.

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
release runs of releases 1.1 to 1.6 did not measure this again.

===================== ===================== ======= ======= ======= ======= ========== =========
Figure (ps)           Ports                 SS      SS      FF      FF      Largest    Tolerance
                                            layout  model   layout  model   difference
===================== ===================== ======= ======= ======= ======= ========== =========
Setup slack           line inputs (133)     417.78  417.78  435.48  435.48  0.01       1
Hold slack            line inputs (133)     -136.42 -136.42 -107.45 -107.45 0.01       1
Setup slack           register inputs (46)  1943.39 1943.39 1970.88 1970.88 0.01       1
Hold slack            register inputs (46)  -74.68  -74.68  -67.37  -67.37  0.01       1
Late clock-to-output  client outputs (133)  467.06  467.31  247.26  247.53  0.41       2
Early clock-to-output client outputs (133)  323.77  323.75  180.75  180.64  0.33       2
Late clock-to-output  register outputs (34) 445.03  445.11  225.15  225.38  0.23       2
Early clock-to-output register outputs (34) 330.10  329.87  173.30  173.26  0.31       2
===================== ===================== ======= ======= ======= ======= ========== =========

Each figure is the worst over the ports, and the difference is the largest
at any port and corner. The inputs are held to 1 ps because the model's
checks carry the block's own paths to 0.01 ps at the same zero input slew,
so only rounding is left. The outputs are held to 2 ps because their loads
(4 fF and 10 fF) and the ports' own wires fall between the model's table
points. The resets and ``scan_in`` are not compared. Their bounds ignore
the clock latency, which Liberty can't state, so the model and the layout
differ on them by up to 216 ps at SS and 133 ps at FF, and the chip must
time them flat.

The line inputs have 148.0 ps less setup slack at SS than in release 1.5
(417.8 ps against 565.8 ps), of which 141 ps is the shorter rx_clk period.
The client outputs' late clock-to-output is 467.1 ps at SS against 463.5 ps.
The late clock-to-output of the register port outputs is 445.1 ps at SS and
225.4 ps at FF in the model (445.0 ps and 225.2 ps on the layout), against
475.5 ps and 247.2 ps in release 1.5 and 513.5 ps and 270.1 ps in release
1.4. The early one is 330.1 ps at SS on the layout, against 343.6 ps in
release 1.5.

The latest paths to the register port outputs start at the reg_clk reset
synchronizer (``u_rst_reg.reset``), whose output gates every register port
output. It reaches the 34 output gates through one INVx6 placed among them,
with the synchronizer's two flops beside it, so the reset net costs a
single stage and the clock sets the rest. Release 1.5 moved the two flops'
clock pins one level up reg_clk's tree in metal. Release 1.6 plans the same
in its clock tree stage, which hangs both flops on a BUFx12 of their own
beside the tree buffer whose input sees reg_clk 32 ps before the median of
the leaf buffers' inputs at SS. The tree now reaches them 134.1 ps after
the pin at SS and 80.0 ps at FF (the flow's final clock arrivals), against
159.5 ps and 95.4 ps in release 1.5, and the outputs leave 30.4 ps earlier
at SS than in release 1.5.

The synchronizer is the earliest reg_clk pin, 36.2 ps before the mean
reg_clk arrival at SS (Clocks). Its hold into the registers that it resets
is at least 57.0 ps at FF at sign-off (``u_csr.access_state[1]``), against
69.9 ps in release 1.5, and the hold from its first flop to its second is
19.1 ps at FF against 19.5 ps. Its asynchronous set takes reg_rst_n, whose
release is bounded ignoring the clock latency and which has no removal
check (the timing constraints), so neither check moves with the clock. At
445 ps from the clock edge at the pin, the outputs use under a quarter of
the 2 ns that the register port's budget leaves the block.

The figures above are release 1.6's. From release 1.8.1 the 2:1 block's ECO
round holds the register port outputs to the grade's 500 ps from the clock
at the pin (timing constraints, section Ports): it puts the synchronizer on
SLVT and the port gates and output buffers on LVT or SLVT, in place.
Release 1.8.1's release run read back their late clock-to-output as
403.3 ps at SS on the layout and 403.4 ps in the model, and 222.1 ps and
222.3 ps at FF; the early one as 302.0 ps at SS and 171.8 ps at FF in both,
28 ps below release 1.6's at SS, which the chip's hold at its receiving
registers must allow for. ``make check_port_timing`` holds the late figure
at SS to 500 ps in each release run.

The netlist is read by OpenSTA with each corner's SPEF and each mode's SDC.
It links 41,147 cells and 38,776 nets. The SPEF has the 38,636 nets with
two ends or more. The 701 drivers without parasitics drive nothing: 561 are
the outputs of the spare cells, which are on no net, and the other 140 are
full adder carry outputs (CON). The read-back passes only when the drivers
without parasitics are as many as those that drive nothing, and it counts
outputs on no net among the latter. Both SDCs read at both corners with no
message beyond the kit's own, and the worst slack agrees with the layout's
to within 2 ps, since OpenSTA reduces the same parasitics in its own way:

===== ====== ============ ============ =========== ============
Mode  Corner Setup slack, Setup slack, Hold slack, Hold slack,
             layout (ps)  netlist (ps) layout (ps) netlist (ps)
===== ====== ============ ============ =========== ============
func  SS     83.11        83.15        25.75       25.78
func  FF     278.23       277.90       10.14       10.12
shift SS     684.84       684.87       25.75       25.78
shift FF     743.80       743.79       10.14       10.12
===== ====== ============ ============ =========== ============

The layout session and the netlist session both time with
``sta_crpr_mode same_transition``, so neither credits clock reconvergence
pessimism to a check between opposite clock edges. Such checks are the scan
lockup latches, whose data is launched on the rising edge of the clock that
the chain leaves and which open on its falling edge. In release 1.5 the
worst setup check in func at FF was one of them, and sign-off credited it
21.1 ps of pessimism that neither timer took. In release 1.6 the worst
setup check in func at FF is the line input register
``u_line_in.pin_data[94]``, between rising edges, and the lockup latch
``scan_lockup_3_1`` has +427.2 ps at sign-off. The chip should time the
block with ``same_transition`` too. With OpenSTA's default, ``same_pin``,
it will see more setup slack at the lockup latches than the block's own
timers do, by up to 21 ps in release 1.5.

Every figure passed in the release run of release 1.6 on commit 1c74717,
and the GDS and model checks failed on their bad inputs, as they must. That
run wrote the views in 14 s (4 s for the SS session, 5 s for the FF
session, 3 s for the func SDC and 2 s for the shift SDC) and took the flat
layout's figures in 6 s. The read-back sessions were not timed. On the
layout of release 1.0 ``make views`` took about 4 min with the layout up to
date (4 min 10 s and 3 min 55 s in two runs), of which 25 s for the
layout's figures and 3.5 min for the read-back, most of it the four netlist
sessions, and ``make test_views_check`` took 15 s. The hold report is only
checked to be present, and neither the LEF's obstructions nor the
parasitics' values are compared with the layout beyond the slack.

Outline
-------

The outline is twice as wide as it is tall and is fixed. It was derived with
commit 2ce1f26 from the synthesized netlist of the frozen RTL (5,746.5 um2
of standard cells and 2,995.1 um2 of macros) at 50.1% starting utilization.
The synthesized netlist of releases 1.3 and 1.4 starts at 50.6% in the same
core, that of release 1.5's RTL at 50.7%, and that of release 1.6 at
50.2%. The die's lower left corner is the origin of every coordinate below.

================================ ==============================================
Item                             Value
================================ ==============================================
Die                              189.00 x 95.58 um, 18,064.6 um2
Core                             186.84 x 93.42 um, 17,454.6 um2
Core inset from the die edge     1.08 um on every side
Rows                             346 rows of 3,460 sites (asap7sc7p5t)
Placed cells                     38,529, of which 635 in the spare groups
Standard cells, macros           7,151.2 um2, 2,995.1 um2 (58.6% of the core)
================================ ==============================================

Die, core, placed cells and areas are from the release run of release 1.6 on
commit 1c74717. Placed cells leave out fill, tap cells and macros, and the
core's share counts the tap cells (76 um2) too. The spare groups hold 561
spares and 74 tie cells, 93.84 um2, against 86.98 um2 in releases 1.4 and
1.5, since the plain spare flops are now scan flops. Without them the
layout has 37,894 placed cells and 7,057.4 um2 of standard cells,
against release 1.5's 38,294 and 7,159.2 um2. The six macros stand exactly
where release 1.5's do. Rows, sites and the inset are the flow's outline and
floorplan settings.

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
1.6, whose pins are exactly those of release 1.5's final DEF (the frozen
check). The floorplan fixes them, and they are unchanged from release 1.0.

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
rx_clk       800 ps        south, M5   line side, from the hub
cl_clk       1000 ps       south, M5   client side, asynchronous to rx_clk
reg_clk      4000 ps       west, M4    register port, asynchronous to both
scan_clk     10000 ps      west, M4    shift mode only, every register
============ ============= =========== ============================================

The trees of rx_clk, cl_clk and reg_clk each start at a clock multiplexer,
placed beside the domain's clock pin, which passes scan_clk instead when
scan_mode is 1. The project's clock check measured the trees in the release
run of release 1.6 on commit 1c74717, from the clock arrivals of the flow's
final stage. Insertion delay is the latest arrival at any register or SRAM
clock pin, counted from the block's clock pin, and skew is the spread
between the earliest and the latest.

========== ====== ===== ============== ========= ======
Clock      Corner Pins  Insertion (ps) Skew (ps) Limit
========== ====== ===== ============== ========= ======
rx_clk     SS     9151  249.8 (c)      47.6 (a)  80
rx_clk     FF     9151  152.5 (c)      29.0 (a)  80
cl_clk     SS     2226  245.1 (b)      30.5 (b)  80
cl_clk     FF     2226  151.8 (b)      24.3 (b)  80
reg_clk    SS     658   174.5 (e)      40.5 (e)  80
reg_clk    FF     658   104.2 (e)      24.2 (e)  80
scan_clk   SS     12035 320.2 (c)      56.3 (d)  80
scan_clk   FF     12035 197.2 (c)      34.3 (d)  80
========== ====== ===== ============== ========= ======

(a) The earliest rx_clk pins are the FIFO SRAM write clocks, by design. The
clock tree hangs each of them beside a buffer whose input sees the clock
40 ps before the median of the rx_clk leaves at SS, because the SRAM asks
50 ps of hold on its write pins. The earliest is ``u_fifo.u_bank1.u_high``
(202.1 ps at SS, 123.5 ps at FF), so the rx_clk skew is measured from it.
Release 1.2, whose SRAM clocks all hung within 10 ps of that median, had
20.5 ps of rx_clk skew at SS.

(b) The latest pin is a FIFO SRAM's read clock (``u_fifo.u_bank1.u_high``),
whose load comes from the project's own abstract, so these figures are
estimates.

(c) The latest pin is a flop of the host access on the rx side
(``u_host_rx.host_rdata[4]``) at both corners.

(d) In shift the earliest scan_clk pin is the reg_clk reset synchronizer of
note (e) (263.8 ps at SS, 162.9 ps at FF) and the latest that of note (c).
The scan_clk skew is 56.3 ps at SS, against 55.8 ps in release 1.5.

(e) The earliest reg_clk pins are the two flops of the reset synchronizer
(``u_rst_reg``), which the clock tree hangs on an early leaf of their own to
bring the register port outputs earlier (Read-back of the views). They see
the clock at 134.1 ps at SS and 80.0 ps at FF. The latest pin is
``u_csr.u_sync_rx.meta[58]`` (174.5 ps at SS, 104.2 ps at FF).

The reg_clk tree has 40.5 ps of skew at SS, against 36.0 ps in release 1.5.
Without the synchronizer it would have 8.9 ps, from ``u_csr.host_sel`` at
165.7 ps to the latest pin, where release 1.5 had 12.5 ps. The two flops of
revision 03 (``u_csr.config_busy_previous`` and ``u_csr.config_done``) are
now ordinary flops of the register block and see the clock at 171.3 ps at
SS.

The worst clock slew of the sign-off run is 38.4 ps at TT, at
``u_align.s2_fine_select[0][0]``, against the limit of 60 ps and 39.2 ps in
release 1.5. Release 1.3's worst was 37.7 ps, release 1.2's 46.3 ps, at a
leaf buffer that had taken flops of its change of function, and release
1.1's 30.8 ps. The tree aims at a slew of 52 ps at SS where release 1.1's
aimed at 40 ps, because the larger aim took power off the clock network (the
run record "Power and area recovery", section Clock tree).

The specification limits the skew of each domain to 80 ps and the insertion
delay of rx_clk and cl_clk to 350 ps. reg_clk and scan_clk have no insertion
limit.

Line clock
~~~~~~~~~~

Release 1.6 is timed with rx_clk at 800 ps (1.25 GHz) in func, where
releases 1.0 to 1.5 were timed at 941 ps (1.0625 GHz). The line rate is
the same, so at 800 ps the hub leaves more rx_clk cycles without a valid
word. A chip that runs rx_clk at 941 ps can take the block as it is:

* Every rx_clk path has at least 141 ps more setup slack than signed off,
  because the period grows by 141 ps and the port budgets are the same in
  ns at either period (380 ps of input delay on line_*, 400 ps of output
  delay on client_* and 2 ns at the register port).
* The crossing bounds between rx_clk and the other clocks stay at 800 ps,
  which is tighter than a 941 ps rx_clk needs.
* Hold does not depend on the period, so the hold figures below stand as
  they are.

The testbench runs all twelve ports at line rate with rx_clk at both
800 ps and 941 ps, and the release run measured 123.78 Gb/s of client
payload at both (123.782 Gb/s at 800 ps and 123.781 Gb/s at 941 ps).

Latency at the block's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. For those budgets to hold in the chip, the chip's
tree must reach each block clock pin earlier than the registers on the other
side of the interface (the hub's for rx_clk and cl_clk, the host's for
reg_clk, and those that drive and read the chains for scan_clk) by the mean
arrival below, at each corner. The chip's tree builder can take each block
clock pin as a sink with this much delay of its own behind it. The sign-off
clock check of the release run of release 1.6 on commit 1c74717 measured:

========== ====== ================= ===================== ========
Clock      Corner Mean arrival (ps) Port registers off    Limit
                                    the mean (ps)         (ps)
========== ====== ================= ===================== ========
rx_clk     SS     239.1             4.2                   40
rx_clk     FF     144.4             2.3                   40
cl_clk     SS     224.8             6.2                   50
cl_clk     FF     134.6             5.3                   50
reg_clk    SS     170.1             36.2                  200
reg_clk    FF     100.7             20.7                  200
scan_clk   SS     306.6             42.8                  500
scan_clk   FF     187.4             24.0                  500
========== ====== ================= ===================== ========

Against release 1.5 the mean arrival of rx_clk, cl_clk and scan_clk moved
by 2.2 ps or less at both corners, but that of reg_clk is 20.7 ps earlier
at SS and 13.7 ps earlier at FF, so a chip tree balanced for release 1.5
must be balanced again on reg_clk. The limit on rx_clk is 5% of its
period, 40 ps at 800 ps. On reg_clk
and scan_clk the port register furthest from the mean is the reg_clk reset
synchronizer, which is clocked early on purpose (Clocks). Its input is
reg_rst_n, whose bound ignores the clock latency, so its offset does not
enter the register port's budget. From SS to FF the block's mean arrival
falls by 94.7 ps on rx_clk and by 90.2 ps on cl_clk. A chip tree
that scales differently between the corners leaves the difference as skew
on the hub interface, so the chip's tree must be balanced at both corners.
Both instances are the same layout and need the same latencies.

Port timing
~~~~~~~~~~~

The hub's signals have 380 ps of input delay (line) and 400 ps of output
delay (client) at the block's pins, and the register port 2 ns each way, all
counted from the mean arrival. The hub drives with BUFx4 and loads 4 fF, and
every other port is driven by BUFx2 and loads 10 fF. The timing constraints
give the exceptions and their reasons.

In shift, the hub and host ports are timed against scan_clk with 2 ns of
delay each way and a minimum of 0, as scan_in and scan_out are, because the
hub's and the host's registers can take the outputs, and launch the inputs,
on the test clock in a capture cycle. The outputs (client_*, csr_ack,
csr_rdata and csr_irq) have been timed so since release 1.5. The inputs
(line_*, csr_req, csr_we, csr_addr and csr_wdata) are timed so from release
1.6, in place of release 1.5's false path. The chip keeps the rest of the
10 ns period for its wires, its skew and the receiving register. The
sign-off run read +7,707.1 ps of setup slack at SS on the outputs
(``csr_rdata[4]``) and +43.6 ps of hold slack at FF (``client_data[6]``),
and +7,735.4 ps of setup slack at SS on the inputs (``csr_req``) and
+13.5 ps of hold slack at FF (``csr_addr[10]``).

Timing and hold margin
~~~~~~~~~~~~~~~~~~~~~~

The release run of release 1.6 on commit 1c74717 timed both modes with
extracted parasitics and 5% OCV, with rx_clk at 800 ps:

====== ====== ============================ ===============
Mode   Corner Worst setup or recovery (ps) Worst hold (ps)
====== ====== ============================ ===============
func   SS     +87.9 (a)                    +25.8 (e)
func   FF     +280.1 (b)                   +10.1 (d)
shift  SS     +688.2 (c)                   +25.8 (e)
shift  FF     +745.2 (c)                   +10.1 (d)
====== ====== ============================ ===============

(a) The path ends on a write data pin of the counter SRAM
(``u_pm_ram.u_ram``, ``wd_in[31]``), so this figure is an estimate. The
worst path between registers has 147.1 ps, in the overhead unit
(``u_oh.s1_context[107]`` to ``u_oh.oh_data[69]``). Release 1.5 read
+106.6 ps on the same SRAM path and 139.7 ps between registers, with rx_clk
at 941 ps.

(b) This is the line input register ``u_line_in.pin_data[94]``, from
``line_data[94]`` with its 380 ps of input delay. In release 1.5 it was
the scan lockup latch ``scan_lockup_2_1`` (Read-back of the views).

(c) This is the recovery check of rx_rst_n at its synchronizer
(``u_rst_rx.stage``). Every setup path in shift has more slack.

(d) This is the scan path from ``u_pm_ram.update_write`` to the scan input
of ``u_pm_ram.update_read``, in the same place in both modes. The worst
hold path to an SRAM pin at FF is +10.3 ps, at ``wdata[2]`` of the FIFO
SRAM ``u_fifo.u_bank1.u_low``, and is an estimate.

(e) This is the scan path from ``u_egress.e1_phase[0]`` to the scan input
of ``u_egress.e1_inc[10]``, in the egress unit, in both modes. The worst
hold path from ``scan_in`` is +28.7 ps at SS and +11.3 ps at FF in shift
(``scan_in[7]`` to ``u_line_in.lin_data[28]``).

The chip is timed flat, and a hold path inside the block may then read
somewhat worse than in the block's own sign-off, since the chip extracts the
boundary nets and brings its own clock arrival to the pins. To leave room for
that, the block offers the chip 5 ps of hold slack at sign-off. Release
1.6's layout gets that margin from a last hold round on the sign-off
command's own parasitics, which repaired every hold path under 10 ps: the
5 ps offered, 1 ps for the nets that the round routed anew, and 4 ps for
the scan_in paths, which sign-off timed up to 4 ps worse than the round's
own session.

The sign-off run read at least 10.1 ps of hold in both modes at both
corners, and 71 endpoints in func and 77 in shift read less than 12 ps at
FF. The layout's timer reads at least 10.14 ps at FF in both modes. The
FIFO SRAM path that limited release 1.1 (``waddr[2]`` of
``u_fifo.u_bank0.u_high``) reads +25.4 ps at sign-off, since the write
clocks come early.

The final layout holds 832 hold buffers (0.85% of standard-cell area),
against 737 (0.81%) in releases 1.4 and 1.5. Repair now takes the kit's
hold delay cells, and 706 of the buffers are HB1xp67 to HB3xp67 and the
other 126 BUFx2 and BUFx4. Of these, 234 (0.20%) hold the margin alone (the
hold report, section By mode and corner, of the final layout of the
release run). In func, 265 of them sit at the line input registers, 143 at
the counter and TTI SRAM pins and 34 at the FIFO SRAM write pins, and 45 on
scan hops across clock gates, since the chains are stitched branch by
branch (Scan). Should the chip's flat timing find a hold miss inside the
block, the flow's ECO stage can repair it on the final layout with a larger
hold margin.

Resets
------

rx_rst_n, cl_rst_n and reg_rst_n are asynchronous and active low, one for each
domain, and sit on the west edge. Each is asserted at once and released
through a synchronizer on its own clock, so the chip needs no timing between
a reset and its clock. The constraints bound each reset pin to its
synchronizer within one period of its domain, without a hold check.

From release 1.6 the rx synchronizer drives nine registered copies of the
reset (``rx_reset_<unit>``), one for each rx unit that has reset
registers, and only the control state of the rx domain takes the reset.
The rx domain therefore takes the reset at the second rx_clk edge after
rx_rst_n falls and leaves it three or four rx_clk cycles after the pin
rises, one cycle later than in release 1.5.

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
cl_rst_n   the client bus, every FIFO, loop filters and NCOs  frame state, so each port sends again from its
                                                              first or second row start after the flush
reg_rst_n  every register and the configuration, so every     counter and TTI contents
           port is disabled and cleared in both other
           domains
========== ================================================== ==============================================

A counter or TTI access that meets an rx reset reads 0, drops its write and
sets RX_RESET_ACCESS. It is acknowledged two reg_clk cycles after its request
if RX_IN_RESET is 1 in the cycle after the request, and otherwise one cycle
after RX_IN_RESET rises. One in progress at a reg reset is dropped without an
acknowledge. A slot error that comes while the register domain is in reset
is recorded in SLOT_ERROR when that reset ends. The configuration copy that
follows a reset of any domain sets CONFIG_DONE when it ends. The interface
specification, section Resets, gives the full behaviour and the cycle
counts.

Scan
----

The block has full scan in 16 chains, scan_in[i] to scan_out[i]. Every flop
is in a chain except the reset synchronizers and the 131 spare flops, which
are all free and have their clock pins tied low. A chain follows a clock
domain, and where it passes from one domain's tree to another's a lockup
latch is placed, clocked from the tree that the chain leaves. The stitch
places each latch as a DLLx1, and ``scan_lockup_3_1`` ended in the layout
as the SLVT DLLx1. Release 1.6's chains are new, as the stitch of its layout lists them:

======== ===== ============================ ============================= =============
Chains   Flops Domains, from scan_in        Lockup latches                scan_out
======== ===== ============================ ============================= =============
0        752   reg_clk 655, then cl_clk 97  ``scan_lockup_0_1`` (reg_clk) as shifted in
1, 2     751   cl_clk                                                     inverted
3        751   cl_clk 620, then rx_clk 131  ``scan_lockup_3_1`` (cl_clk)  inverted
4 to 15  751   rx_clk                                                     inverted
======== ===== ============================ ============================= =============

The stitch takes each domain one clock branch at a time, that is the flops
behind one clock gate or those on a free branch, and tours each branch by
nearest neighbour. A chain therefore passes from one branch to another on
only 143 of the 12,017 hops, which keeps hold buffers off the scan hops
across clock gates (the hold report, section Scan hops across clock gates).
The 12,017 scan flops are balanced within 0.1%, at 751 or 752 flops a
chain, and the stitch's plan puts 27.5 mm of wire in the chains.

The chains of release 1.6 differ from those of releases 1.3 to 1.5 in
length, order and lockup latches, so a test program must take the new
chain order, and the patterns must be generated again from the final
netlist of release 1.6. The two flops of revision 03
(``u_csr.config_busy_previous`` and ``u_csr.config_done``) are now scan
flops in chain 0, and the nine rx reset copies are in chains 4 and 7. In
release 1.5 the two flops were spare flops outside the chains, which left
their stuck-at faults and those of 12 patch gates unreached. Release 1.6
has no such gap.

Every scan flop of the kit has only an inverting output, so a bit is
inverted once per flop, and the lockup latches don't invert. A chain with an
odd number of flops therefore returns the complement of what was shifted in,
and a chain with an even number returns it unchanged, as in the table. The
scan shift simulation of the final netlist of the release run passed on
every chain.

The test pins are held as follows in each mode:

================== ================================= ==============================================
Pin                func                              shift
================== ================================= ==============================================
scan_mode          0                                 1
scan_en            0                                 1, steady for the whole shift
scan_clk           reaches no register               up to 100 MHz, drives every domain
scan_in            held steady                       2 ns input delay against scan_clk
scan_out           not read                          2 ns output delay against scan_clk
hub and host       as in operation                   2 ns input and output delay against
pins                                                 scan_clk
resets             as in operation                   held asserted
rx_clk, cl_clk,    running                           may run, and reach no register
reg_clk
================== ================================= ==============================================

scan_mode may change only while the clocks are stopped. scan_en reaches
every scan flop and every clock gate's test input through a buffer tree
built by place, 333 buffers in three levels for 12,160 loads, where
release 1.5's tree had 584. The shift constraints bound it to 2 ns from its
pin to the clock gates without a hold check, and the flow timed it to every
scan flop with 2 ns of input delay against scan_clk, so it must settle
before the first shift edge. The resets are held asserted in shift because
the reset synchronizers are not in the chains, and this is how the shift
was simulated. scan_in, scan_out and the hub and host pins are timed from
the mean scan_clk arrival, like the other ports (Port timing). Functional
paths stay timed against scan_clk in shift, as in a capture cycle (the
timing constraints, section How shift mode is timed).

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
1.6, and they are unchanged from release 1.0.

The release run of release 1.6 on commit 1c74717 took the power of the
sustained workload (the testbench run with all twelve ports at line rate)
on the final netlist with its parasitics, in mode func at the typical
corner, with rx_clk at 800 ps, over 120.86 us of simulated time:

============================== ============ ============
Figure                         Release 1.6  Release 1.5
============================== ============ ============
Total power                    33.24 mW     31.63 mW
Clock network                  4.29 mW      3.73 mW
Sequential cells               11.00 mW     10.13 mW
Combinational cells            5.59 mW      5.41 mW
Macros                         12.35 mW     12.36 mW
Leakage, of the total          0.28 mW      0.27 mW
Workload energy                4,017 nJ     3,823 nJ
============================== ============ ============

The macro figure holds 12.00 mW of assumed SRAM power. Sign-off adds 2.5 mW
to each FIFO macro and 1 mW to each single-port SRAM, as the specification
assumes, so the macro figure and the total are estimates. The activity comes
from a simulation without cell delays, so glitch power is left out.

Release 1.6 takes 1.61 mW more than release 1.5, most of it in the clock
network (+0.56 mW) and the sequential cells (+0.87 mW), because its
workload runs rx_clk at 800 ps where release 1.5's ran it at 941 ps, so
the rx_clk tree and registers switch about 18% more often. The free spares
take only their leakage, since every input is tied and no clock reaches
them. ``make power_report`` breaks these figures down by clock domain and
tree level, by unit and branch, and by kind of buffer, and its section
"Slew repair buffers by net" gives the nets that the slew repair buffers
serve. Its report of this release, "Power of the final layout, commit
1c74717", puts 0.92 mW on slew repair buffers, 0.89 mW of it on data
selects of large fan-out, against 0.51 mW and 0.49 mW in release 1.5.

The release run computed the static IR drop at that power with ideal
supplies on the nine M9 pin straps of each net, along their whole length,
because the sign-off configuration names no feed points of its own. If the
chip feeds the straps at only some points, the drop along them is not in
these figures and must be counted at the chip level.

====== =============== ==================================================
Net    Worst drop      Where
====== =============== ==================================================
VDD    0.853%, 5.97 mV ``clkbuf_leaf_69__12406_`` at (133.812, 20.25) um
VSS    0.866%, 6.06 mV ``clkbuf_4_4__f__12406_`` at (139.698, 30.78) um
====== =============== ==================================================

Release 1.5 read 0.766% (5.36 mV) on VDD and 0.681% (4.76 mV) on VSS, and
release 1.3 0.736% (5.15 mV) and 0.683% (4.78 mV). The limit of 3% per rail is the block's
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
  among them the worst setup path in func at SS (+87.9 ps, at ``wd_in[31]``
  of the counter SRAM ``u_pm_ram.u_ram``) and the worst hold path to an SRAM
  pin at FF (+10.3 ps, at ``wdata[2]`` of the FIFO SRAM
  ``u_fifo.u_bank1.u_low``, in both modes).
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

The square outline
------------------

Release 1.7 adds ``caracal_frm_square``, release 1.6's block in a 1:1
outline for a chip that places it beside its hub in a square slot. It has
the same RTL, register map revision 03 (ID 46524D03), ports, pin order,
modes, constraints and six macros as release 1.6, and a layout of its own
from synthesis (``make gds OUTLINE=square``, build/square). Its cell name
is ``caracal_frm_square`` in every view, and the instances inside are
named as in ``caracal_frm``. Unless a line names another run, the figures
of this section come from release 1.7's release run on commit fbabab2 (run
record "Release 1.7: the block in a square outline").

=================================== ===================================== =====================================
Item                                caracal_frm (release 1.6)             caracal_frm_square (release 1.7)
=================================== ===================================== =====================================
Die                                 189.00 x 95.58 um, 18,064.6 um2       134.568 x 134.460 um, 18,094.0 um2
Core                                186.84 x 93.42 um                     132.408 x 132.300 um, 17,517.6 um2
Rows and sites                      346 rows of 3,460 sites               490 rows of 2,452 sites
Starting utilization                50.2%                                 50.0%
Standard cells, final               7,151.2 um2                           7,143.0 um2
Macros                              FIFO row on the north edge, TTI and   FIFO row on the north edge, TTI and
                                    counter SRAMs in the north-west       counter SRAMs under its west end
                                    corner
South pins (M5)                     268 at 0.672 um, x = 4.764 to         268 at 0.480 um, x = 3.180 to
                                    184.188 um                            131.340 um
West pins (M4)                      119 at 0.384 um, y = 48.444 down to   119 at 0.384 um, y = 52.620 down to
                                    3.132 um                              7.308 um
M9 supply straps                    nine VDD and nine VSS, 21.6 um pitch  six VDD and seven VSS, 21.6 um pitch
=================================== ===================================== =====================================

The pins keep release 1.6's order on both edges (sections South edge and
the hub, and West edge), so a hub that meets the 2:1 block meets the
square with its wires compressed to the narrower pitch. Every pin's place
is in the pin table of the square (doc/pins_square.rst, written by ``make
pin_table OUTLINE=square`` from the final DEF). The M9 straps are 1.6 um
wide and run north to south from y = 1.071 to 133.389 um; the VSS straps
are centred at x = 3.08 um plus multiples of 21.6 um up to 132.68 um, and
the VDD straps 3.2 um east of each VSS strap but the last, up to
114.28 um. The grid below them is that of the table in section Power.

Clocks of the square
~~~~~~~~~~~~~~~~~~~~

The trees are built by the same scripts and settings. The project's clock
check measured them from the final stage's clock arrivals, counted from
the block's clock pins:

========== ====== ===== ============== ========= ======================== ========================
Clock      Corner Pins  Insertion (ps) Skew (ps) caracal_frm insertion    caracal_frm skew
========== ====== ===== ============== ========= ======================== ========================
rx_clk     SS     9151  242.3          53.8      249.8                    47.6
rx_clk     FF     9151  150.6          30.2      152.5                    29.0
cl_clk     SS     2226  243.7          30.8      245.1                    30.5
cl_clk     FF     2226  153.0          27.0      151.8                    24.3
reg_clk    SS     658   175.6          34.3      174.5                    40.5
reg_clk    FF     658   104.8          20.6      104.2                    24.2
scan_clk   SS     12035 308.0          55.3      320.2                    56.3
scan_clk   FF     12035 194.1          34.0      197.2                    34.3
========== ====== ===== ============== ========= ======================== ========================

As in the 2:1 block, the earliest rx_clk pins are the FIFO SRAM write
clocks, hung early for the SRAM's 50 ps hold, and the latest cl_clk pin is
a FIFO SRAM's read clock, whose load comes from the project's own
abstract. The reg_clk reset synchronizer (``u_rst_reg``) again hangs on an
early leaf of its own. The latest arrivals of rx_clk and cl_clk lie within
7.5 ps of the 2:1 block's at both corners, and scan_clk's latest arrives
12.2 ps earlier at SS, so a chip that balances its trees to the 2:1
block's arrivals sees the square's within those figures. reg_clk and
scan_clk have no insertion limit, and their insertion here is the latest
arrival.

Scan of the square
~~~~~~~~~~~~~~~~~~

The square has the 2:1 block's 16 chains with the same domains and lockup
latches, stitched anew by location on its own placement, so the chain
order differs and a test program must take it from the square's final
netlist:

======== ===== ============================ ============================= =============
Chains   Flops Domains, from scan_in        Lockup latches                scan_out
======== ===== ============================ ============================= =============
0        752   reg_clk 655, then cl_clk 97  ``scan_lockup_0_1`` (reg_clk) as shifted in
1, 2     751   cl_clk                                                     inverted
3        751   cl_clk 620, then rx_clk 131  ``scan_lockup_3_1`` (cl_clk)  inverted
4 to 15  751   rx_clk                                                     inverted
======== ===== ============================ ============================= =============

The 12,017 scan flops are balanced within 0.1%, the chains pass from one
clock branch to another on 142 hops, and the stitch's plan puts 27.6 mm of
wire in them. The scan shift simulation of the square's final netlist in
the release run passed on every chain, and the test pins are held as in
section Scan.

Views of the square
~~~~~~~~~~~~~~~~~~~

``make views OUTLINE=square`` writes the same set of views as in section
Views under the square's name (build/square/views/caracal_frm_square.*),
each Liberty view in a session with one corner loaded. The read-back holds
each set to one cell name and one die, and the square's views passed it in
the release run. All ten files name ``caracal_frm_square`` alone; the LEF,
the GDS and both Liberty views give a die of 134.568 x 134.46 um
(18,094.0 um2); the models' clock-to-output at the outputs agree with flat
timing of the layout within 0.7 ps, and the netlist with its SPEF within
0.5 ps in both modes at both corners. The late clock-to-output at the
register port is 451.7 ps at SS, against release 1.6's 445.0 ps.

What differs from the 2:1 block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Outline, macro places, pin pitch on the south edge, pin span on the west
  edge and the number of M9 straps (table above).
* Layout and chain order, from a synthesis of the same RTL under the
  square's name; the function and the register map are release 1.6's.
* The last hold round reads the constraints again on sign-off's
  parasitics and keeps 9 ps of hold margin in place of 10 ps, and it puts
  its hold cells for ends that close setup narrowly on their short branch
  (plan, section The square outline).
* Timing at the pins, hold buffers and power differ by the layout alone
  (run record "Release 1.7: the block in a square outline").

Timing models against the derated layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views carry no on-chip variation on their arcs, while the
layout is signed off with a 5% derate on cell delays. ``make
views_derate`` times each output class on the layout, flat, with and
without the derate, and the views in a wrapper of the abstract. The table
gives by how much the view's clock-to-output differs from the derated
layout's (view less layout, ps): a late arrival that the view gives early
is short for the chip's setup, and an early arrival that it gives late is
short for its hold.

======================================= ========= ========= =========== ===========
Output class, edge                      2:1, SS   2:1, FF   square, SS  square, FF
======================================= ========= ========= =========== ===========
client outputs (133), late              -22.00    -11.51    -22.69      -12.08
register port outputs (34), late        -21.12    -10.50    -21.42      -10.85
client outputs (133), early             +17.02    +9.40     +17.70      +10.17
register port outputs (34), early       +17.13    +9.08     +17.38      +9.19
======================================= ========= ========= =========== ===========

Without any derate the views agree with the flat layout within 0.5 ps, and
with the same 5% applied to the views' arcs within 0.5 ps too. The chip
should therefore derate the views' cell arcs by 5% late and early, or
widen the outputs' arrival windows by these figures. The 2:1 figures are
of release 1.6's layout as rebuilt in release 1.7's release run (its final
DEF is release 1.6's), and both sets come from ``make views_derate`` and
``make views_derate OUTLINE=square`` on that run's build of commit fbabab2.
