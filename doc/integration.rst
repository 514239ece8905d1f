Caracal-FRM integration notes
=============================

Caracal-FRM is a flat hard block for the transponder chip, placed twice to
serve 24 OTU2e ports. Each instance takes twelve ports from the SerDes hub on
its south edge and returns their client payload on the same edge, and has its
own register port, resets and scan on the west edge. These notes are for the
chip integration team. The block's pins and registers are specified in the
interface specification, and its design in the plan.

The block is signed off. Release 1.2 is commit 4534dfe. It adds multiframe
alignment supervision to every port as a change of function on the routed
layout of release 1.1 (commit 5746356). Its make rules rebuild release 1.1's
routed database from that release's own commit, and in the release run the
rebuilt final DEF had the SHA-256 of release 1.1's (e85305c4...). A
generated patch is then applied with every start cell locked. It adds 254
flops and 825 gates, removes 211 start cells and reconnects 13 start
register pins. The added cells are legalized before they are joined to the
clock tree and the scan chains, so each added flop takes the clock leaf
nearest its legal place. A new load on a start net that the start layout
buffers is joined to the nearest buffered copy of that net, which moved 10
loads in the release run. A last hold round, timed on the sign-off command's
own parasitics of the patched layout with a margin of 6 ps, added 27 hold
buffers. The outline, the pins, the power grid, and the place and clock of
every start cell stay as in release 1.1, but every figure that depends on
the layout has moved with the added cells. The release run of release 1.2 on
commit 4534dfe was a clean whole sign-off (``make signoff THREADS=8`` in a
fresh clone) and ended with this verdict::

    SIGNOFF PASS caracal_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check, which holds the layout to release 1.1's, passed, and so
did the lock check, which compares the limits with their locked copy.
Unless a table says otherwise, the figures below come from that run or from
the flow's own reports and checks on its final layout. Release 1.1 remains
commit 5746356 and release 1.0 commit 63881a1 (tag ``v1.0``). Each builds
from its own commit. The figures of release 1.1 are those of these notes at
commit a7239dd, and those of release 1.0 are in the notes of its own commit.

Changes of release 1.2 for the chip
-----------------------------------

Release 1.2 adds multiframe alignment supervision to every port as a change
of function on release 1.1's routed layout. The block's pins are those of
release 1.1: the sign-off's frozen check finds the ports, the pin shapes, the
pin order, the outline, the placement of every start cell and the clock tree
unchanged, with the removed cells and added flops listed. What the chip sees:

================== ===================================================================
Item               Change
================== ===================================================================
Pins               none: names, shapes, layers, edges and order as in release 1.1
PORT_STATUS        bit 6, OOM: the port is out of multiframe, 1 while it is disabled
                   or out of frame, and after an rx or reg reset (a cl reset alone
                   leaves it)
PORT_EVENT         bit 6 is set when OOM changes and cleared by writing 1 (W1C)
IRQ_STATUS         bit p also follows PORT_EVENT bit 6 of port p, under the same mask
ID                 reads 46524D02 (revision 02)
Scan chains        the added flops lengthen the chains to 732 to 804 flops (tables in
                   Scan)
Timing at the pins port budgets, clock latency and skew at the pins stay within the
                   limits of release 1.1 (tables below, from the release run of 1.2)
Hold margin        at least 5 ps at sign-off in both modes at both corners (Timing and
                   hold margin)
================== ===================================================================

Software that compares a whole PORT_STATUS word with an expected value must
allow for bit 6, since an enabled port that is in frame but not yet in
multiframe now reads 40 where release 1.1 read 0. The counters, the trail
trace and the client bus are unchanged.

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
release runs of releases 1.1 and 1.2 did not measure this again.

===================== ===================== ======= ======= ======= ======= ========== =========
Figure (ps)           Ports                 SS      SS      FF      FF      Largest    Tolerance
                                            layout  model   layout  model   difference
===================== ===================== ======= ======= ======= ======= ========== =========
Setup slack           line inputs (133)     575.36  575.36  573.60  573.60  0.01       1
Hold slack            line inputs (133)     -172.20 -172.20 -119.61 -119.61 0.01       1
Setup slack           register inputs (46)  1754.44 1754.44 1876.03 1876.03 0.01       1
Hold slack            register inputs (46)  -101.25 -101.25 -76.69  -76.69  0.01       1
Late clock-to-output  client outputs (133)  472.53  472.99  253.12  253.17  0.46       2
Early clock-to-output client outputs (133)  329.58  329.54  186.21  186.10  0.56       2
Late clock-to-output  register outputs (34) 533.56  533.68  273.79  274.09  0.55       2
Early clock-to-output register outputs (34) 309.76  309.77  164.77  164.77  0.30       2
===================== ===================== ======= ======= ======= ======= ========== =========

Each figure is the worst over the ports, and the difference is the largest
at any port and corner. The inputs are held to 1 ps because the model's
checks carry the block's own paths to 0.01 ps at the same zero input slew,
so only rounding is left. The outputs are held to 2 ps because their loads
(4 fF and 10 fF) and the ports' own wires fall between the model's table
points. The resets and ``scan_in`` are not compared. Their bounds ignore
the clock latency, which Liberty can't state, so the model gives them up to
213 ps more slack than the layout (129 ps at FF), and the chip must time
them flat.

The late clock-to-output of the register port outputs is 50 ps longer at
SS than in release 1.1 (483.24 ps) and 24 ps longer at FF (249.60 ps), while
the early one is at most 2.1 ps longer. The latest path to each of these
outputs starts at the reg_clk reset synchronizer (``u_rst_reg.reset``),
whose output gates every register port output through a buffer
(``rebuffer1824``, a BUFx2) and an inverter (``rebuffer1831``). The patch
adds two large inverters and an AO32 of the new reg_clk logic on the
synchronizer's output. They are joined to that buffer's output, its nearest
buffered copy, so the synchronizer's flop drives the same load as in release
1.1. The buffer now drives three more cells, and its slower edge also slows
the inverter after it. At 534 ps from the clock edge at the pin, the outputs
still use less than a third of the 2 ns that the register port's budget
leaves the block.

The netlist is read by OpenSTA with each corner's SPEF and each mode's SDC.
It links 44,388 cells and 42,644 nets. The SPEF has the 42,463 nets with
two ends or more. Of the 181 drivers without parasitics, which drive
nothing, 179 are full adder carry outputs (CON) and two are inverters that
timing repair left without a load (``rebuffer2306`` and ``rebuffer2308``). Both SDCs read
at both corners with no message beyond the kit's own, and the worst slack
agrees with the layout's to within 2 ps, since OpenSTA reduces the same
parasitics in its own way:

===== ====== ============ ============ =========== ============
Mode  Corner Setup slack, Setup slack, Hold slack, Hold slack,
             layout (ps)  netlist (ps) layout (ps) netlist (ps)
===== ====== ============ ============ =========== ============
func  SS     149.64       150.65       22.50       22.52
func  FF     397.47       397.14       6.30        6.29
shift SS     700.75       700.86       22.50       22.52
shift FF     824.41       824.44       6.30        6.29
===== ====== ============ ============ =========== ============

The layout session and the netlist session both time with
``sta_crpr_mode same_transition``, so neither credits clock reconvergence
pessimism to a check between opposite clock edges. This matters at FF in
func, where the worst setup check is the scan lockup latch
``scan_lockup_3_1``. Its data is launched on the rising edge of cl_clk and
the latch opens on the falling edge. Without the credit the two timers give
397.47 ps and 397.14 ps, as in the table. On the layout of commit d5f4b12,
where this was first seen, the layout's timer credited 11.0 ps of pessimism
to that check and OpenSTA, in its default mode ``same_pin``, 16.0 ps. The
sign-off timing of releases 1.1 and 1.2 credits the same 16.0 ps there
(Timing and hold margin). The chip should time the block with
``same_transition`` too. With OpenSTA's default it must expect up to 16 ps
more setup slack at the lockup latches than the figures in this table.

Every figure passed in the release run of release 1.2 on commit 4534dfe, and
the GDS and model checks failed on their bad inputs, as they must. That run
wrote the views in 45 s (17 s for the SS session, 15 s for the FF session,
7 s for the func SDC and 6 s for the shift SDC) and took the flat layout's
figures in 17 s. The read-back sessions were not timed. On the layout of
release 1.0 ``make views`` took about 4 min with the layout up to date
(4 min 10 s and 3 min 55 s in two runs), of which 25 s for the layout's
figures and 3.5 min for the read-back, most of it the four netlist sessions,
and ``make test_views_check`` took 15 s. The hold report is only checked to
be present, and neither the LEF's obstructions nor the parasitics' values
are compared with the layout beyond the slack.

Outline
-------

The outline is twice as wide as it is tall and is fixed. It was derived with
commit 2ce1f26 from the synthesized netlist of the frozen RTL (5,746.5 um2 of
standard cells and 2,995.1 um2 of macros) at 50.1% starting utilization. The
die's lower left corner is the origin of every coordinate below.

================================ ==============================================
Item                             Value
================================ ==============================================
Die                              189.00 x 95.58 um, 18,064.6 um2
Core                             186.84 x 93.42 um, 17,454.6 um2
Core inset from the die edge     1.08 um on every side
Rows                             346 rows of 3,460 sites (asap7sc7p5t)
Placed cells                     41,770
Standard cells, macros           7,387.1 um2, 2,995.1 um2 (59.9% of the core)
================================ ==============================================

Die, core, placed cells and areas are from the release run of release 1.2
on commit 4534dfe, and the core's share counts the tap cells (76 um2) too.
The final DEF of that run has 895 placed cells more than release 1.1's,
which are the patch's 254 flops and 825 gates and the 27 hold buffers of the
last round, less the 211 start cells that the patch removes. Rows, sites and
the inset are the flow's outline and floorplan settings.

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
1.2, whose pins are exactly those of release 1.1's final DEF. The floorplan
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
run of release 1.2 on commit 4534dfe, from the clock arrivals that the last
hold round of the change reports on the final layout. Insertion delay is the
latest arrival at any register or SRAM clock pin, counted from the block's
clock pin, and skew is the spread between the earliest and the latest.

========== ====== ===== ============== ========= ======
Clock      Corner Pins  Insertion (ps) Skew (ps) Limit
========== ====== ===== ============== ========= ======
rx_clk     SS     9113  248.9 (c)      20.5 (c)  80
rx_clk     FF     9113  148.6 (c)      15.1 (c)  80
cl_clk     SS     2226  237.7 (a)      32.3 (a)  80
cl_clk     FF     2226  150.4 (a)      25.4 (a)  80
reg_clk    SS     656   168.1 (b)      24.6 (b)  80
reg_clk    FF     656   101.7 (b)      15.5 (b)  80
scan_clk   SS     11995 324.5 (c)      44.7 (c)  80
scan_clk   FF     11995 196.7 (a)      27.3 (a)  80
========== ====== ===== ============== ========= ======

(a) The latest pin is a FIFO SRAM's read clock (``u_fifo.u_bank1.u_low``),
whose load comes from the project's own abstract, so these figures are
estimates.

(b) The latest pin is a flop that the patch added (``u_csr.oom_previous[8]``).
Each added flop takes the leaf buffer, or clock gate, of its own branch that
is nearest its legal place, and the tree is not balanced again. This flop's
leaf buffer took 33 of the 48 added reg_clk flops and now drives 77 scan
flops.

(c) The latest pin is a flop of release 1.1 that the added flops have made
later. At SS it is ``u_oh.g_row[0].state_q[88]``, which shares its leaf
buffer with 10 added flops and arrives 6.6 ps later than in release 1.1
(248.9 ps on rx_clk, 324.5 ps on scan_clk). At FF the latest rx_clk pin is
the one of release 1.1 (``u_fifo.write_data_q[77]``), now 0.7 ps later.

The earliest pins are those of release 1.1, and cl_clk, which gained no
flop, keeps its latest pin. Skew grew from release 1.1's 17.8 ps to 20.5 ps
on rx_clk, from 15.1 ps to 24.6 ps on reg_clk and from 41.9 ps to 44.7 ps on
scan_clk (all at SS). The worst clock slew of the sign-off run is 46.3 ps
at TT against the limit of 60 ps, where release 1.1's worst was 30.8 ps. It
is at ``u_csr.oom_event[9]``, another added flop on the leaf buffer of note
(b).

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
clock check of the release run of release 1.2 on commit 4534dfe measured:

========== ====== ================= ===================== ========
Clock      Corner Mean arrival (ps) Port registers off    Limit
                                    the mean (ps)         (ps)
========== ====== ================= ===================== ========
rx_clk     SS     238.3             9.5                   47.05
rx_clk     FF     140.8             6.3                   47.05
cl_clk     SS     219.7             7.3                   50
cl_clk     FF     135.5             3.4                   50
reg_clk    SS     158.1             3.5                   200
reg_clk    FF     95.8              3.0                   200
scan_clk   SS     309.9             15.2                  500
scan_clk   FF     185.2             6.4                   500
========== ====== ================= ===================== ========

The added flops move the mean arrival by at most 1.7 ps from release 1.1's
(reg_clk at SS). From SS to FF the block's mean arrival falls by 97.5 ps on
rx_clk and by 84.2 ps on cl_clk. A chip tree that scales differently between
the corners leaves the difference as skew on the hub interface, so the
chip's tree must be balanced at both corners. Both instances are the same
layout and need the same latencies.

Port timing
~~~~~~~~~~~

The hub's signals have 380 ps of input delay (line) and 400 ps of output
delay (client) at the block's pins, and the register port 2 ns each way, all
counted from the mean arrival. The hub drives with BUFx4 and loads 4 fF, and
every other port is driven by BUFx2 and loads 10 fF. The timing constraints
give the exceptions and their reasons.

Timing and hold margin
~~~~~~~~~~~~~~~~~~~~~~

The release run of release 1.2 on commit 4534dfe timed both modes with
extracted parasitics and 5% OCV:

====== ====== ============================ ===============
Mode   Corner Worst setup or recovery (ps) Worst hold (ps)
====== ====== ============================ ===============
func   SS     +152.5 (b)                   +22.5
func   FF     +414.2 (c)                   +6.1 (e)
shift  SS     +702.9 (d)                   +22.5
shift  FF     +825.1 (d)                   +6.1 (e)
====== ====== ============================ ===============

(b) The path ends on a data pin of the counter SRAM (``u_pm_ram.u_ram``), so
this figure is an estimate.

(c) This is the scan lockup latch ``scan_lockup_3_1``, whose data is launched
on the rising edge of cl_clk and which opens on the falling edge. Sign-off
credits 16.0 ps of clock reconvergence pessimism to this check. Without the
credit the layout reads 397.47 ps (Read-back of the views).

(d) This is the recovery check of rx_rst_n at its synchronizer. Every setup
path in shift has more slack.

(e) This is the scan hop from ``u_oh.g_row[9].state_q[5]`` to the scan
input of ``u_oh.g_row[10].state_q[5]``, between two context rows of the
overhead unit in the rx_clk domain. The path touches no SRAM, so this figure
is not an estimate.

The chip is timed flat, and a hold path inside the block may then read
somewhat worse than in the block's own sign-off, since the chip extracts the
boundary nets and brings its own clock arrival to the pins. To leave room for
that, the block's hold repair keeps 5 ps of hold slack by the layout's own
timer, both behind the clock tree and after routing (the flow's clock tree
and routing settings). In release 1.1 the sign-off timer read the worst hold
0.2 ps under that margin (+4.8 ps at ``waddr[2]`` of the FIFO SRAM
``u_fifo.u_bank0.u_high``), because its extraction differs from the
layout's.

The last hold round of the change of function therefore times the patched
layout on sign-off's own parasitics, one SPEF per corner, and repairs every
hold path under 6 ps. That is the 5 ps offered to the chip and 1 ps for the
nets that the round routes anew. Before the round those parasitics gave the
patched layout 4.1 ps of hold at FF on reg_clk and 4.7 ps on rx_clk, since
the repair of the patch stage mends misses only. The round found 24
endpoints under the margin and added 27 hold buffers, whose 51 nets were
routed anew. The sign-off run then read at least 6.1 ps of hold in both
modes at both corners. The worst path, +6.1 ps at FF in both modes, is the
scan hop of note (e), and 14 endpoints of each mode read less than 7 ps at
FF. The layout's timer reads 6.63 ps on that hop, the fifth of its worst
rx_clk hold paths at FF, and the flow's final timing summary gives at least
6.3 ps of hold at FF in every domain. The FIFO SRAM path of release 1.1 now
reads +19.2 ps at sign-off.

The final layout holds 3,018 hold buffers (3.15% of standard-cell area), the
2,991 of release 1.1 and the 27 of the last round. Of these, 1,611 (1.59%)
hold the margin alone (the hold report, section By mode and corner, of the
final layout of the release run). Should the chip's flat timing find a hold
miss inside the block, the flow's ECO stage can repair it on the final
layout with a larger hold margin.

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
acknowledge. The interface specification, section Resets, gives the full
behaviour and the cycle counts.

Scan
----

The block has full scan in 16 chains, scan_in[i] to scan_out[i]. Every flop
is in a chain except the reset synchronizers. A chain follows a clock domain,
and where it passes from one domain's tree to another's a lockup latch is
placed, clocked from the tree that the chain leaves. The stitch places each
latch as a DLLx1, and the repair after the clock tree may size it up
(``scan_lockup_3_1`` is a DLLx2 in releases 1.1 and 1.2). The chains of
release 1.2 are those of release 1.1 with the patch's flops stitched in, as
the last hold round of the release run of release 1.2 on commit 4534dfe
lists them:

======== ===== ============================ ============================= =============
Chains   Flops Domains, from scan_in        Lockup latches                scan_out
======== ===== ============================ ============================= =============
0 to 2   733   cl_clk                                                     inverted
3        781   cl_clk 20, then reg_clk 653, ``scan_lockup_3_1`` (cl_clk), inverted
               then rx_clk 108              ``scan_lockup_3_2`` (reg_clk)
4, 5     733   rx_clk                                                     inverted
6        752   rx_clk                                                     as shifted in
7, 8     804   rx_clk                                                     as shifted in
9        778   rx_clk                                                     as shifted in
10       733   rx_clk                                                     inverted
11 to 15 732   rx_clk                                                     as shifted in
======== ===== ============================ ============================= =============

Each added flop is stitched in ahead of the nearest scan flop of its own
clock branch, on a chain that still has room within the balance limit. The
48 added reg_clk flops went into chain 3, and the 206 added rx_clk flops into
chains 6 to 9 (19, 71, 71 and 45). No chain gained a domain boundary, so both
lockup latches still sit in chain 3, as in release 1.1. The 11,977 scan
flops are balanced within 9.6%, close to the limit of 10%.

Every scan flop of the kit has only an inverting output, so a bit is
inverted once per flop, and the lockup latches don't invert. A chain with an
odd number of flops therefore returns the complement of what was shifted in,
and a chain with an even number returns it unchanged. Chains 6 to 9 now have
an even number of flops and return the data unchanged, where release 1.1's
returned its complement, so test patterns must be generated again for
release 1.2. The scan shift simulation of the routed netlist of the release
run passed on every chain.

The test pins are held as follows in each mode:

================== ================================= ==============================================
Pin                func                              shift
================== ================================= ==============================================
scan_mode          0                                 1
scan_en            0                                 1, steady for the whole shift
scan_clk           reaches no register               up to 100 MHz, drives every domain
scan_in            held steady                       2 ns input delay against scan_clk
scan_out           not read                          2 ns output delay against scan_clk
resets             as in operation                   held asserted
rx_clk, cl_clk,    running                           may run, and reach no register
reg_clk
================== ================================= ==============================================

scan_mode may change only while the clocks are stopped. scan_en reaches every
scan flop and every clock gate's test input through a buffer tree. The
shift constraints bound it to 2 ns from its pin to the clock gates without
a hold check, and the flow timed it to every scan flop with 2 ns of input
delay against scan_clk, so it must settle before the first shift edge. The resets are held asserted in shift because the reset
synchronizers are not in the chains, and this is how the shift was
simulated. scan_in and scan_out are timed from the mean scan_clk arrival, like
the other ports. Functional paths stay timed against scan_clk in shift, as in
a capture cycle (the timing constraints, section How shift mode is timed).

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
1.2, whose supply nets are the same as in release 1.1's final DEF, and
they are unchanged from release 1.0.

The release run of release 1.2 on commit 4534dfe took the power of the
sustained workload (the testbench run with all twelve ports at line rate)
on the final netlist with its parasitics, in mode func at the typical
corner, over 120.85 us of simulated time:

============================== ===========
Figure                         Value
============================== ===========
Total power                    33.00 mW
Clock network                  4.06 mW
Sequential cells               10.75 mW
Combinational cells            5.82 mW
Macros                         12.36 mW
Leakage, of the total          0.28 mW
Workload energy                3,988 nJ
============================== ===========

The activity comes from a simulation without cell delays, so glitch power is
left out. Sign-off adds 2.5 mW to each FIFO macro and 1 mW to each
single-port SRAM, as the specification assumes, so the macro figure and the
total are estimates.

The release run computed the static IR drop at that power with ideal
supplies on the nine M9 pin straps of each net, along their whole length,
because the sign-off configuration names no feed points of its own. If the
chip feeds the straps at only some points, the drop along them is not in
these figures and must be counted at the chip level.

====== =============== ==============================================
Net    Worst drop      Where
====== =============== ==============================================
VDD    0.690%, 4.83 mV clkbuf_leaf_90__12083_ at (150.012, 40.23) um
VSS    0.592%, 4.15 mV clkbuf_leaf_72__12083_ at (149.634, 34.02) um
====== =============== ==============================================

The limit of 3% per rail is the block's share of the drop, and the chip's own
drop adds to it. Both figures rest on the assumed SRAM power and are
estimates.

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
  among them the worst setup path in func at SS (+152.5 ps) and the worst
  hold path to an SRAM pin at FF (+7.9 ps, at ``raddr[3]`` of the FIFO SRAM
  ``u_fifo.u_bank0.u_low``, in both modes). The constraints derate the
  SRAMs' cell delays by 10% instead of 5%.
* the insertion delay and skew of cl_clk, and of scan_clk at FF, whose
  latest pins are FIFO read clocks.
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
#. ``make signoff`` then rebuilds the layout, the hand-off views and the hold
   report, and runs the project's clock, floorplan and scan checks, the scan
   shift simulation on the routed netlist and the whole sign-off. Power and
   IR drop need the memories' own power in place of the specification's
   assumed 2.5 mW and 1 mW, and DRC and LVS then see the memories' layouts.
   Note that the ``make signoff`` of release 1.2 starts from release 1.1's
   layout, rebuilt from commit 5746356 with that commit's SRAM views, so the
   real memories need a layout made anew from the synthesis of this RTL.
#. These notes take the figures of that run.
