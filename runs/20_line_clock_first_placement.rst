Line clock at 1.25 GHz: first placement
=======================================

The next grade of the block runs rx_clk at up to 1.25 GHz (800 ps) with the
same OTU2e line rate in nanoseconds, so the hub fills 83.2% of a port's
slots instead of 97.9%. cl_clk, reg_clk, scan_clk, the port budgets and the
function stay as they are. These runs measure the grade on today's RTL,
release 1.5's, before any change is made for it: synthesis and placement
with rx_clk at 800 ps in the flow's constraints, with the locked
uncertainties (30 ps setup, 10 ps hold), scan flops, clock gates and 5% OCV
in, through detailed placement and estimated parasitics. Nothing of what
they call for is applied here, and the release layout is untouched.

The flow takes rx_clk's period from ``RX_CLK_PERIOD_PS`` (941 ps by default),
which also sets the bounds that follow rx_clk's period: rx_rst_n and the
crossings between rx_clk and the other clocks. ``make grade_place`` runs the
flow at ``GRADE_PERIOD_PS`` in build/grade_800, lists every endpoint within
200 ps of failing (flow/grade_endpoints.tcl), runs the floorplan check, and
sorts the endpoints below the grade's 50 ps setup margin into classes by unit
(scripts/grade_classes.py). ``make grade_tree`` does the same behind the
clock tree and its repair. Every figure below comes from a clean clone of
commit 6df655c at eight threads, with ``make grade_place grade_tree``, ``make
final`` and ``make own_checks FINAL_STAGE=8_final`` in each grade's build
folder, once at 800 ps and once at 941 ps for comparison. The final DEFs
repeated the SHA-256 of a first run in the working checkout. Each run took
about 3 minutes, about 100 s of it for the sign-off command's parasitics of the
last hold round.

Synthesis and outline
---------------------

Synthesis at 800 ps gives the same size as at 941 ps, so the frozen outline
keeps its starting utilization. The synthesized slack is by ideal clocks
and fan-out wires, before any repair.

============================== ============= =============
Figure                         941 ps        800 ps
============================== ============= =============
Synthesized cells              35,725        35,582
Registers                      11,985        11,985
Standard-cell area             5,848 um2     5,849 um2
Starting utilization           50.7%         50.7%
Synthesized worst slack        -85.3 ps      -140.2 ps
Placed cells                   40,649        40,487
Placed cell area, movable      6,895.9 um2   6,895.0 um2
============================== ============= =============

The starting utilization is the floorplan check's figure against the
17,455 um2 core of the frozen 189.00 x 95.58 um outline, with 2,995 um2 of
macros. Its bar of 50% +-2% leaves about 227 um2 of synthesized area for the
grade's changes (Design review, SG-5). Every other item of the floorplan
check passed at 800 ps.

Placement
---------

The placed timing takes ideal clocks, 5% OCV and the setup uncertainty, as
the detailed placement stage reports it, before the repairs that run behind
the tree.

=========================== ============ ============
Figure                      941 ps       800 ps
=========================== ============ ============
rx_clk worst slack          +18.3 ps     -13.1 ps
rx_clk endpoints below 0    0            17
rx_clk endpoints below +50  16           143
cl_clk worst slack          +62.7 ps     +38.6 ps
=========================== ============ ============

At 800 ps the endpoints below the grade's margin fall into three classes
(build/grade_800/flow/grade_6_detail_place/classes.txt)::

   class                 unit       below 0  below 50  worst ps  stages  worst endpoint (startpoint)
   reset fan-out         u_align          7        68     -13.1      12  u_align.s2_fine_select[6][0] (u_rst_rx.reset)
   reset fan-out         u_tti_ram        0         2      13.9      12  u_tti_ram.update_byte[3] (u_rst_rx.reset)
   reset fan-out         u_hunt           0         1      48.8       9  u_hunt.s4_head_match (u_rst_rx.reset)
   FIFO write side       u_fifo          10        60      -4.2      11  u_fifo.g_port[11].wp_gray[1] (u_demap.dm_port[0])
   rx context pipeline   u_oh             0        12      20.6      10  u_oh.oh_data[89] (u_oh.s1_context[112])
   cl_clk, unchanged     u_egress         0         8      38.6      22  u_egress.e5_base[25] (u_cfg_cl.config_value[46])

The cl_clk endpoints sit in the loop filter, whose clock does not change.
Their slack differs from the 941 ps layout's only because the placement
differs.

Release 1.5's sign-off timing, moved
------------------------------------

The same question asked of release 1.5's sign-off timing at SS in func
(``make grade_release`` on its release run) gives what the signed-off paths
would do at 800 ps as they stand: every path of rx_clk, and every crossing
bounded by rx_clk's period, loses 141 ps. Three endpoints miss, the counter
SRAM's write data bits 31, 26 and 28 (-34.4 ps at worst), and 112 fall
below +50 ps: 86 on the FIFO write side (+11.3 ps at worst), 15 in the
overhead unit (+13.0 ps), 8 of the counter update, two clock gate enables
(the hunt's +16.8 ps, the FIFO write data's +43.2 ps) and one hunt register.
22 rx_clk endpoints are below +20 ps there, that is below 161 ps at 941 ps,
and 23 cl_clk endpoints of the loop filter lie in the same band but do not
move. These paths were sized for 941 ps, so the figure is an upper bound of
the work: the 800 ps synthesis and placement above start from faster
structures on the same paths.

Worst paths by class
--------------------

Each path is read from build/grade_800/flow/grade_6_detail_place/paths.rpt,
at placement, with the arrival after each stage.

**Reset fan-out**, -13.1 ps. The rx reset synchronizer (``u_rst_rx``, at
the west edge with the other resets) drives the synchronous reset of the
rx_clk registers through slew repair buffers and the control nets' tree by
place::

   u_rst_rx.reset/QN      58   INVx1 INVx2 INVx8       138
   slew repair BUFx12f, BUFx6f, INVx1, BUFx6f x2     358
   tree: ctl BUFx5 (29 loads), INVx6, ctl BUFx4 (35 loads, 228 ps slew)   583
   NOR2x1 (8 loads) into s2_fine_select[6][0]/D     733   (required 719)

Of the 733 ps, 583 ps pass before the first gate of the aligner's logic.
At 941 ps the same class has +18.3 ps at placement.

**FIFO write side**, -4.2 ps. The demapper's registered port number selects
the port's write pointer out of twelve, the mod-42 increment and the Gray
code follow, and the result goes back to every port's registers::

   u_demap.dm_port[0]/QN  102
   INVx1, OR2x2, OR3x1 (15 loads, 113 ps slew): decode     239
   OA332, AND4, AND2, AND5, INV: select of write_pointer[dm_port]   479
   AO32, INV: increment and Gray code                      566
   AO221x1 (12 loads, 201 ps slew) into wp_gray[1]/D       701   (required 697)

**Overhead unit**, +20.6 ps. The port's LFSR state, read from its context
row, is expanded into 128 keystream bits, which descramble the word::

   u_oh.s1_context[112]/QN  130  (10 loads)
   INVx2 (15 loads), AO32, INV, AO32, INV, AO32, INV: keystream expansion  565
   AO221, XOR2, AND2 into oh_data[89]/D                    709   (required 730)

**Counter update**, +55.7 ps, not below the margin at placement, but the
class that design review SG-1 names. The registered read data and increment
go through an 8-bit ripple of full adders, the carry chain of the upper 24
bits as OR gates, the sum's XOR and the write data select::

   u_pm_ram.update_data[0]/QN  89
   OR2, FA, INV, FA, FA: low byte                          267
   OA21, OAI21, NAND2, OAI21, AND2, AND3, INV: carry look-ahead   432
   OR3, OR2, OR3, OR2, NAND2: carry of the upper bits      601
   AO32 (write data select) into wd_in[24]                 664   (required 720)

In release 1.5's sign-off the same path takes 739 ps from the read data
register's clock to the SRAM pin, 86 ps of it in two hold buffers that the
SRAM's 50 ps hold time asks for at FF.

Behind the tree and after routing
---------------------------------

The repairs behind the tree change the picture, so the same build was taken
on through the clock tree, routing, the last hold round and the final stage,
as a look ahead. These are the flow's own reports, not sign-off figures. On
release 1.4's layout the flow's final report gave +101.2 ps at SS and the
sign-off command +106.6 ps.

================================= ============ ============
Figure                            941 ps       800 ps
================================= ============ ============
rx_clk setup, SS, after the tree  +158.0 ps    +62.5 ps
rx_clk setup, SS, global route    +147.8 ps    +45.6 ps
rx_clk setup, SS, final           +116.7 ps    +61.1 ps
Hold, FF, final (rx_clk, scan)    +3.8, +6.2   +6.2, +5.6
Hold buffers                      696          603
Cell area (own check)             7,261.0 um2  7,229.4 um2
rx_clk tree                       401 buffers  378 buffers
Skew rx_clk, SS                   42.3 ps      45.6 ps
================================= ============ ============

After the tree at 800 ps no endpoint is below +50 ps. After the final stage
the three worst rx_clk endpoints are the hunt's clock gate enable
(``u_hunt.u_match_gate``, +61.1 ps), the overhead unit's BIP-8 error count
(``u_oh.s3_bip_errors``, +62.1 ps) and the counter SRAM's write data
(+74.1 ps). The reset fan-out and the FIFO write side, the failing classes at
placement, are no longer among them: the repair sizes the reset tree's
leaves and the select logic. The 941 ps run's hold of +3.8 ps at FF is this
commit's own flow without the ECO stage, and is not a release figure.

Clock network power
-------------------

At placement the clock trees do not exist yet, so their power is estimated
from release 1.5's measured trees (power report of its release run,
workload at 941 ps, TT). The trees that the look ahead built are the same
size at both periods (rx_clk 378 buffers and 22,612 um of wire at 800 ps,
401 and 23,127 um at 941 ps), so the estimate scales rx_clk's share by the
frequency, 941/800 = 1.176, and keeps the others.

==================================== ============== ============== =========
Part (mW)                            Release 1.5    800 ps, est.   Change
==================================== ============== ============== =========
rx_clk tree and clock gates          2.580          3.035          +0.455
cl_clk and reg_clk trees             1.148          1.148          0
Free rx_clk flops, internal          5.110          6.010          +0.900
Free u_fifo flops, internal          0.709          0.709 to 0.834 0 to +0.125
Total                                31.632         about 33.1
==================================== ============== ============== =========

The clock network is then about 4.18 mW, about 12.7% of 33.0 to 33.1 mW
against 11.8% today, and the total stays under the grade's 35.0 mW with
about 1.9 mW to spare. The internal power of a free-running flop is mostly
its clock pin's, so it scales with the clock too. Data switching is left as
it is, since the line carries the same words a nanosecond at either clock
and the context rows' gates open only for valid words. Logic that toggles
in every cycle whatever the data, such as the slot's port number, scales
too and is left out; it is small beside the flops. u_fifo's free flops hold
both domains' registers and are given as a range.

Changes the classes call for
----------------------------

Each change keeps the turn timing of the SRAMs and the twelve-cycle context
loop, in which a unit reads a port's row at t and must write it back before
the port's next word at t+12.

====================== ================================================= ==================================
Class                  Change                                            Latency against the 12-cycle loop
====================== ================================================= ==================================
Reset fan-out          Floorplan: place ``u_rst_rx`` beside the rx_clk   none
                       pin at the middle of the south edge, so the
                       reset tree's longest reach halves from about
                       187 um. If routing needs more, a registered
                       copy of the rx reset in each unit takes the tree
                       out of the path.                                  a registered copy releases reset one
                                                                         cycle later in that unit; no row
                                                                         write moves
FIFO write side        RTL: a one-hot copy of the demapper's port        none, the write still lands at d+1
                       number, registered beside dm_port (12 flops), so
                       the pointer select is an AND-OR of flops. If that
                       is short, each port's row computes its own next
                       pointer and Gray code, and dm_port only enables.
Overhead unit          RTL: register the 8-bit difference of the         write-back from t+3 to t+4, 8 cycles
                       received and the expected BIP-8 at t+3 and count  left before the read at t+12
                       its ones at the write-back. The keystream closes
                       after repair and needs no change. A keystream
                       register at t+1 (128 flops, about 37 um2) is the
                       fallback.
Hunt clock gate        RTL: ``u_match_gate`` opens today on the OR of    none
enable                 every offset's FAS compare. Open it instead on a
                       registered superset known a stage earlier (a
                       word of a port that hunts), so its enable is a
                       flop's output. No port hunts in steady state, so
                       the gate stays closed as often as now.
Counter update         RTL: a carry select on the registered read data.  none: read at T, read data at T+1,
(SG-1)                 The low byte's sum and carry, and the upper 24    write at T+2 as today
                       bits plus one beside it, the carry choosing
                       between them. The OR chain that carries into the
                       upper bits (five stages, 169 ps here) leaves the
                       path, which then holds the low byte's adder, one
                       2:1 select and the write data select.
====================== ================================================= ==================================

For the counter update the margin below is the measure: +55.7 ps at
placement and +74.1 ps in the flow's final report at 800 ps, as synthesized
today, and -34.4 ps for release 1.5's structure moved to 800 ps. The carry
select takes the upper bits' chain out of the path, so the hold buffers at
the SRAM's write pins fit inside the cycle with the +50 ps of SG-4 on top.
An extra cycle is not open to it: three of every twelve SRAM turns are
three cycles apart, so a write at T+3 would meet the next turn's read.

Found on the way
----------------

The first look ahead stopped in the clock tree stage at 800 ps, and
``make cts`` on commit fb46838, release 1.5's documents, stopped the same way
at 941 ps, on the stage's second read of the flow's constraints::

   [ERROR STA-9738] constraints/flow.sdc line 47, set_output_delay: with no -add_delay it
     ousts the delay for clock scan_clk, first at client_valid.

Since the hub and host outputs got their shift budget against scan_clk
(commit aa44713), a plain delay against cl_clk or reg_clk on a second read
replaced the scan_clk one. The release layout did not show it, since
release 1.5 starts from release 1.4's routed layout, and CI ran the flow to
placement only. Commit edecf7a adds every delay of those outputs, which
reads the same on a first read (the synthesized netlist keeps its SHA-256),
and CI now builds the clock tree too.

What these runs show
--------------------

Today's RTL misses at placement at 800 ps by 13.1 ps on 17 endpoints, in
the reset fan-out and the FIFO write side. The flow's repairs behind the
tree close both, and the flow's final report at 800 ps is +61.1 ps at SS,
above the grade's +50 ps but with 11 ps to spare, held by the hunt's clock
gate enable, the BIP-8 error count and the counter update. The grade's
other targets are met in the look ahead: hold +5.6 ps at FF, 603 hold
buffers, 7,229.4 um2 of cells and 50.7% starting utilization. Power is
estimated at about 33.1 mW.

Not done here: no sign-off run at 800 ps, since the locked limits and the
sign-off constraints stay at 941 ps until the grade's release, so the
look ahead's figures are the flow's own and the power is an estimate. The
ECO stage was not run. No change of the table above was tried.
