Release 1.6: line clock at 1.25 GHz
===================================

Release 1.6 is the block rated for rx_clk up to 1.25 GHz: release 1.5's
function (register map revision 03, ID 46524D03) and pins, synthesized and
laid out anew with rx_clk at 800 ps in release 1.5's footprint. The line
rate in nanoseconds is the same, so at 800 ps the hub fills 83.2% of a
port's slots. The locked limits give rx_clk 0.800 ns in func with the same
uncertainties, and a second payload goal, the least client payload of every
bench run that reports one, so that the workload holds at 800 and at
941 ps. This record gives the RTL changes and what each did at placement,
the layout's changes, the release run against every target of the grade,
and the review cases that it closes.

Every figure of the layout comes from the release run, a clean ``make
signoff THREADS=8`` of commit 1c74717 in a fresh clone with an empty build
folder and an empty HOME, unless a line names another run.

RTL changes
-----------

The run record "Line clock at 1.25 GHz: first placement" measured release
1.5's RTL at 800 ps: three classes of rx_clk endpoints below +50 ps at
placement, the reset fan-out worst (-13.1 ps). The design review added two
serious findings, R-G-A and R-G-B. Each change below keeps the aligner's and
the overhead unit's twelve-cycle context loop, and the interface
specification states its latency.

=================================== ============================================ =====================================
Change                              Structure                                    Latency
=================================== ============================================ =====================================
Slot error (R-G-A)                  four-phase request and acknowledge into      request 2 rx_clk cycles after the
                                    reg_clk in place of a 16-cycle pulse         word; SLOT_ERROR at the 3rd reg_clk
                                                                                 edge after it
rx reset (R-G-B)                    reset on control state only; one             every rx register leaves reset one
                                    registered copy per unit, rx_reset_<unit>    rx_clk cycle later, all units in the
                                                                                 same cycle
Counter update (SG-1)               upper 24 bits or their increment chosen by   read at T, write at T+2 as before
                                    the low byte's carry, which is registered
                                    with the read word
Hunt clock gate                     u_match_gate opens on registered flags of a  none
                                    hunting port's word
Overhead unit                       BIP-8 difference registered at t+3, the      BIP-8 counts written back at t+4,
                                    counts written back at t+4                   8 cycles before the read at t+12
FIFO write side                     registered one-hot port number beside        none, the write lands at d+1
                                    dm_port, and each pointer row steps its own
=================================== ============================================ =====================================

The slot error was lost at power-up at 800 ps, because its 16-cycle pulse
ended before the register domain's synchronizer first sampled it. The rx
domain now holds a request until the register domain acknowledges it, so an
error during the register domain's reset is recorded when that reset ends.
Errors that come during a handshake raise one more event after it. The
other event crossings were read for widths or settle times counted in
rx_clk cycles, and none needed a change: the status levels and FIFO events
are sticky or change once a frame, the reloads and flushes are handshakes,
and RX_IN_RESET lasts at least 206 ns.

The rx reset drove about 9,100 registers from one synchronizer. Registers
that no output can see before they are written lose their reset, and 2,617
of the 9,134 rx registers keep it (plan, section rx reset). Each unit takes
a registered copy of the reset, and the layout places each copy at the
centre of its loads and the synchronizer at the centre of the copies.

Placement at 800 ps
-------------------

``make grade_place`` synthesizes and places the RTL at 800 ps in its own
build folder and sorts the endpoints within 200 ps of failing by class
(commit f8a406d, whose RTL is the release's). The table sets each class
beside the first placement of release 1.5's RTL, at placement with ideal
clocks, 5% OCV and the setup uncertainty:

=============================== ============================ ============================
Class (rx_clk)                  Release 1.5's RTL            Release 1.6
=============================== ============================ ============================
reset fan-out                   7 below 0, 71 below +50,     none within 200 ps
                                worst -13.1 ps (u_align)
FIFO write side                 10 below 0, 60 below +50,    0 below +50, worst +91.0 ps
                                worst -4.2 ps
overhead unit (context rows)    0 below 0, 12 below +50,     0 below +50, worst +54.8 ps
                                worst +20.6 ps
hunt clock gate enable          +58.1 ps                     not within 200 ps
counter update (SG-1)           +55.7 ps                     +98.8 ps
configuration sink              +103.8 ps                    +43.8 ps, the one endpoint
                                                             below +50
all rx_clk endpoints            17 below 0, 143 below +50,   0 below 0, 1 below +50,
                                worst -13.1 ps               worst +43.8 ps
=============================== ============================ ============================

The one endpoint below +50 ps is ``u_cfg_rx.port_clear[7]`` from
``u_cfg_rx.cfg_ack``, the configuration sink's clear of a port, which none
of the changes touched. It moved with the placement, and in sign-off its
worst path is +273.0 ps at SS. Synthesis at 800 ps gives 35,094 cells and
5,765.0 um2 of standard cells, 84 um2 less than release 1.5's RTL at the
same period, because the dropped resets take more area out than the
changes add: the starting utilization is 50.2% of the frozen core, within
50% +-2% (SG-5). Each change's own measurement at placement is in its
commit message.

Layout
------

The layout is new from synthesis at 800 ps. The frozen check holds ports,
pins, pin order and outline to release 1.5's final DEF, which make rebuilt
in the release run from commit 6f21fd4 and confirmed by its SHA-256
(12f52f08...). The base layers change.

* Spare flops are SDFHx1 with SI and SE tied low (R-1.5-A), 94 of them, and
  the chain check and hold report leave them out. Revision 03's two flops
  are RTL flops, so they are in the chains.
* reg_clk's reset synchronizer gets a leaf of its own from the clock tree
  stage, beside the tree buffer whose input sees the clock about 32 ps
  before the leaves' median (R-1.5-C).
* Trees by place on the control nets cut their loads into as few full
  groups as the leaf load allows: scan_en takes 333 buffers, against 584 in
  release 1.4's layout (R-1.4-B).
* The hub and host inputs are timed in shift against scan_in's 2 ns budget,
  with hold met by the layout's own repair; their false path and its proof
  are gone.
* Setup repair aims at +60 ps behind the tree and +50 ps after routing, for
  the margin of SG-4.
* Two faults of the flow were found on the way. The tree stage's second
  read of the flow constraints added its port delays to the first read's,
  which count from the ideal clock, and hold repair then padded csr_addr[3]
  with 15 buffers for a miss that was not there (2,027 hold buffers in all
  on a trial, against 755 once the first read's delays are taken off). And
  with the rx data registers' resets gone, the line port registers take the
  pins straight from the input buffers, so hold against the ports' minimum
  of 0 asked for about three BUFx4 on most line inputs (1,004 hold buffers).
  Hold repair now takes the kit's hold delay cells (HB1xp67 to HB4xp67),
  which the platform bars elsewhere.
* A whole sign-off without record on the layout before the release run had
  one hold path below the grade's +5 ps, scan_in[11] into
  u_hunt.s2_fas_at[49] at +2.3 ps in shift at FF, which the last hold round
  had seen above its 6 ps margin. The round's margin is now 10 ps.

Release run
-----------

The release run gave::

    SIGNOFF PASS caracal_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 1,728 s. The lock passed with the locked testbench and limits. The
frozen check held ports, pins, pin order and outline to release 1.5's final
DEF, which make rebuilt in the same run from commit 6f21fd4 and confirmed
by its SHA-256. The sign-off command's equivalence check proved the final
netlist equal to the synthesized netlist, and its gate-level runs passed all
twelve bench runs on both netlists from three random starts and from all
ones (24 of 24 items), which is the test of the dropped resets. The final
DEF's SHA-256 is b0556a80... (releases.tsv), the same as a build of the same
commit in the working checkout.

=============================================== ============================ ===============================================
Target                                          Bar                          Release 1.6
=============================================== ============================ ===============================================
Sign-off in func and shift, SS and FF, 800 ps   SIGNOFF PASS                 SIGNOFF PASS, 29 checks
Setup, SS, func                                 at least +50 ps              +87.9 ps (counter SRAM wd_in[31])
Hold, FF, func and shift                        at least +5 ps               +10.1 ps in both; +25.8 ps at SS
Hold buffers                                    at most 1,000, under 8%      832, 60.6 um2, 0.85% (709 of them HB delay
                                                                             cells)
Power, workload at 800 ps                       at most 35.0 mW              33.24 mW (TT)
Cell area with spares                           at most 7,600 um2            7,151.2 um2
Starting utilization                            50% +-2%                     50.2%
Client payload at 800 and 941 ps                at least 123.0 Gb/s          123.782 (workload, 800 ps); least of the
                                                                             runs 123.781 (941 ps)
Skew per domain, SS                             at most 80 ps                rx_clk 47.6, cl_clk 30.5, reg_clk 40.5,
                                                                             scan_clk 56.3 ps
Insertion, rx_clk and cl_clk, SS                at most 350 ps               249.8, 245.1 ps
SLVT share                                      at most 25%                  1.3% (517 of 38,529 cells)
Static IR drop                                  at most 3%                   0.87% (6.1 mV)
Scan                                            16 chains within 10%         751 to 752 flops, 0.1%; 12,017 flops and
                                                                             2 lockup latches; the shift run passes
Register port late clock-to-output, SS          at most 500 ps               445.0 ps (views' read-back)
Coverage                                        90% lines and branches       99.4%, 98.9%
Mutants                                         26 of 30, 14 of 20           28 of 30, 19 of 20
Bench runs                                      under 40 s together          21.5 s
=============================================== ============================ ===============================================

The own checks (skew, insertion, SLVT, hold buffers, utilization, scan),
the views' read-back, the hold report, the stitched equivalence, the spare
map and the four-state and scan shift runs on the final netlist passed in
the same run. 38,529 cells are placed, 635 of them spare and tie cells
(561 spares in 37 groups, none in use). The mutant check's three survivors are ``u_tti_ram.clear_addr[4]``
inverted, as in release 1.5, and two in logic that release 1.6 changed or
that the draw now reaches: bit 105 of the value that the port clear writes
into the aligner's previous word, inverted, and bit 0 of port 4's JC history
(``u_oh.g_row[4].row_value[68]``) stuck at 1. The first of the two shows only
when a FAS straddles the first word after a port is enabled, which no locked
test drives; the second needs a JC pattern on port 4 that the tests do not
send. Both want a better test, which waits until the testbench lock is
lifted.

Worst path
----------

The worst setup path at SS in func, +87.9 ps, is the counter update's upper
bits into the counter SRAM's write data, read from the release run's
report:

======================================================= ========== =========
Stage                                                   Delay (ps) Time (ps)
======================================================= ========== =========
rx_clk tree and u_pm_ram.u_read_gate to update_data[8]  260.4      260.4
update_data[8] clock to QN (SDFHx1)                     103.3      363.6
increment of the upper 24 bits: 12 gates (NOR2, NAND2,  338.7      702.3
OR4, OR3)
XNOR2, the sum bit                                      47.0       748.3
OAI22, the carry's select and the write data select     26.5       774.8
HB2xp67 hold cell, for the SRAM's 50 ps hold at FF      110.8      885.5
wire to wd_in[31]                                       0.5        886.0
required: clock at the SRAM 1,028.0 ps, uncertainty     -142.0     974.0
30 ps, pessimism +26.0 ps, setup 50 ps
======================================================= ========== =========

The low byte's carry now comes from a flop, so the path holds the upper
bits' incrementer, one select and the hold cell that the SRAM's hold time
asks for. Of the 800 ps cycle, 111 ps go to that hold cell. The next
endpoints are the same SRAM's other write data bits (+126.3 ps and up) and
the overhead unit's keystream (``u_oh.oh_data[69]``, +147.1 ps).

Clock network power
-------------------

The first placement estimated the clock network at about 4.18 mW of about
33.1 mW, from release 1.5's trees scaled by frequency. The release run's
power check measures it on the workload at 800 ps at TT (power report):

============================ ============ ============== ==============
Part (mW)                    Release 1.5  Estimate       Release 1.6
============================ ============ ============== ==============
rx_clk tree and clock gates  2.580        3.035          3.178
cl_clk and reg_clk trees     1.148        1.148          1.107
Clock network                3.73         about 4.18     4.285
Total                        31.632       about 33.1     33.238
============================ ============ ============== ==============

The rx_clk tree and its gates are 4.7% over the estimate, which scaled
release 1.5's tree by the frequency. The new tree has 477 cells against 480,
but 100 clock gates against 88, since the FIFO's pointer rows and the
overhead unit's BIP-8 counts have gates of their own now, and its internal
power is 12% above release 1.5's scaled. The total is 33.24 mW, 1.76 mW under the grade's 35.0 mW.

Bench at 850 ps (R-G-C)
-----------------------

The whole bench was run once at 850 ps on the final RTL (commit b1cc4a2,
unchanged to 1c74717), each test in the simulator with
``+period_ns=0.850``. Every run passed:

================ ======= ==============================================
Run              Result  Note
================ ======= ==============================================
workload         pass    client_gbps 123.781
line_rate        pass    client_gbps 123.781 (at 850 ps, as workload)
hunt+slot        pass
oof              pass
overhead         pass
rx_reset         pass
cl_reset         pass
reg_reset        pass
enable           pass
vectors          pass
overlap          pass
multiframe       pass
================ ======= ==============================================

The fill rule's limit at 820 ps stays listed: there, 508 of 9,728 start
phases find no row start with two busy rounds after it within three rows.

Review cases
------------

================ ============================================================================================
Case             Run that covers it
================ ============================================================================================
SG-1             counter update as a carry select with the carry registered: +98.8 ps at placement, +87.9 ps
                 at sign-off, read at T and written at T+2; ``+test=overhead`` reads every counter back
SG-2             the power entry takes ``test=workload`` at 800 ps (33.24 mW), and line_rate runs at 941 ps
SG-3             the fill rule's own check in CI (closed before)
SG-4             setup +87.9 ps at SS in the release run
SG-5             5,765.0 um2 synthesized, 50.2% starting utilization
R-G-A            ``+test=hunt+slot`` passes at 800 and 941 ps in the release run, and at ``+reg_period_ns=8.0``
R-G-B            no reset endpoint within 200 ps at placement; ``+test=rx_reset`` and the gate-level runs from
                 random starts pass in the release run
R-G-C            the whole bench at 850 ps, above
R-1.5-A          94 SDFHx1 spare flops in the spare map; the chain check passes with them left out
R-1.5-C          the synchronizer's own leaf; register port late clock-to-output 445.0 ps at SS
================ ============================================================================================

Not done here: the two new mutant survivors have no better test yet,
because the testbench is locked for this release; the fill rule was not
checked at periods other than 800, 850 and 941 ps beyond the known limit at
820 ps.
