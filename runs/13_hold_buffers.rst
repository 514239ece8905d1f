Hold buffers on scan hops across clock gates traced
===================================================

Release 1.1 (commit 5746356) holds 2,991 hold buffers, where release 1.0
(commit 63881a1) held 2,424, although ``make equiv_frozen`` proved the two
RTL versions equal. The run record "Aligner shifters rewritten for a quick
bench build" put most of the rise on the scan hops across clock gates and
left it untraced. The hold report now lists every scan hop with the hold
buffers that it carries, the clock arrivals at its two flops, the gap
between them that the hold check sees, and the last clock pin that the two
clock paths share (hold report, section Scan hops across clock gates).

Runs
----

The hold report of commit 2ddbb06 was run on the final layouts of the two
release runs. Their 8_final.odb, .spef and .def and the final DEF were
linked into build folders of their own, unchanged::

   make hold_report BUILD=build/rel11 THREADS=4 -o build/rel11/flow/8_final.odb \
     -o build/rel11/final/caracal_frm.def

The same command was run with build/rel10 for release 1.0. The ``-o``
options keep make from rebuilding those layouts from the checkout. Each run
took 53 s. Up to the new section, each report is the same text as the
committed hold report of its release, so both read the released layouts.
``make test_hold_report`` passed: the report stopped on a hop file without
its common_level column and on one without scan inputs, each with that
message.

Where the 567 buffers sit
-------------------------

Buffers by path group, from the section By path group of each report (All in
func, every domain added):

============================ =========== =========== ======
Path group                   Release 1.0 Release 1.1 Change
============================ =========== =========== ======
scan hops across clock gates 1,499       1,950       +451
counter and TTI SRAM pins    64          237         +173
FIFO SRAM write pins         308         329         +21
other and other scan paths   45          51          +6
scan ports, no path          19          19          0
register port registers      58          47          -11
line input registers         304         282         -22
FIFO SRAM read pins          30          7           -23
synchronizer first stages    97          69          -28
all                          2,424       2,991       +567
============================ =========== =========== ======

The run record of release 1.1 traced the 173 at the counter and TTI SRAM
pins to the tree, which now clocks those SRAMs 12 ps after their registers.
The scan hops took 521 more on rx_clk and 70 fewer on cl_clk. No other group
moved by more than 28, and together they lost 57.

Scan hops
---------

The chains cross clock gates as often as before, and the arrival differences
at the two flops are smaller. What grew is the gap that the check sees. It
compares the early launch with the late capture and credits back the early
and late difference at the common pin, so the 5% derates work on all of the
tree below that pin.

=================================================== =========== ===========
Figure (hold report, section Scan hops across       Release 1.0 Release 1.1
clock gates)
=================================================== =========== ===========
hops in the chains                                  11,723      11,723
hops across clock gates                             6,402       6,388
hops across clock gates that carry buffers          1,406       1,940
buffers on them                                     1,499       1,951
hops with two buffers                               93          11
buffers on hops that miss at a zero margin          483         438
hops with an arrival difference within 5 ps         4,798       5,813
mean check gap                                      10.2 ps     11.7 ps
mean unshared tree                                  120.4 ps    141.7 ps
hops within one branch, and their buffers           5,305, 31   5,319, 33
=================================================== =========== ===========

Every hop is read where its slack without its buffers is lowest, which is
func at FF for 6,373 of the 6,388 hops across gates of release 1.1 and shift
at FF for the rest. In both releases a hop carries a buffer once its check
gap passes about 10 ps, and more than 80% of the hops above 15 ps carry one.
The cause reads from the table by the level of the common pin. Release 1.0::

   Level  Common pin                Hops  With buffers  Buffers  Needed  Difference  Check gap  Unshared
   1      clkbuf_0__12083_/Y        1755  923           1016     437     0.0         14.5       173.4
   2      clkbuf_leaf_2__12083_/Y   3372  448           448      27      -0.0        9.4        112.0
   3      clkbuf_leaf_7__12083_/Y   1256  35            35       19      0.0         6.1        70.2

Release 1.1::

   Level  Common pin                    Hops  With buffers  Buffers  Needed  Difference  Check gap  Unshared
   0      u_clkmux_rx.u_clock_and_or/Y  1949  1308          1319     363     0.0         16.5       211.3
   1      clkbuf_1_0__f__12083_/Y       798   256           256      75      0.0         13.3       164.5
   2      clkbuf_2_3__f__12083_/Y       2224  375           375      0       -0.0        10.6       119.2
   3      clkbuf_leaf_13__12083_/Y      1363  1             1        0       0.0         6.0        69.8

In release 1.0 the rx_clk root multiplexer drives one BUFx24
(clkbuf_0__12083_), which every rx_clk register shares. The 1,668 rx_clk
hops whose clock paths part at the top of the tree share down to its output,
at 52.6 ps at FF, where the timer credits back 8.0 ps. In release 1.1 the
tree builder hung two BUFx12 (clkbuf_1_0__f__12083_ and
clkbuf_1_1_0__12083_) straight on the multiplexer, with the same settings,
so 1,949 hops part at the multiplexer output, at 34.9 ps with 5.5 ps of
credit. These hops carry 1,319 buffers, where the 1,668 of release 1.0
carried 975. The credits and arrivals at the common pins are those of the
columns common_early_ps and common_late_ps of
build/rel*/flow/reports/hold_hops_func.tsv, at FF. With 2.5 ps less credit
on the top split and fewer extremes, more hops land in the band from 10 to
20 ps, where one buffer is enough (3,418 hops against 2,246). That is why
the count rose while the hops with two buffers and the buffers needed at a
zero margin fell. The rise is margin, held to the 5 ps that repair keeps for
the chip. Why the tree builder dropped the root buffer for the new netlist
was not traced.

The hops across gates are mostly hops between two rows of one unit, each row
behind its own gate (5,220 hops and 1,492 buffers in release 1.1). The hops
that stay within one branch share their tree down to a leaf buffer or the
gate, have a mean check gap of 1.5 ps, and carry 33 buffers in 5,319.

Changes that would remove them
------------------------------

Stitching branch by branch removes the class. The planner
(scripts/scan_chains.py) orders each domain by strips and nearest neighbour,
so a chain walks across the bit-sliced context rows, which lie side by side,
and crosses a gate on 6,388 of its hops. If each domain's flops were taken
one branch at a time, all flops behind one gate (or on the free branch) in a
row, a chain would cross a gate only where one branch ends. The placement of
release 1.1 has 113 branches in three domains (the clock_net column of
build/flow/scan_cells.tsv, which the planner reads), so at most 110 hops
would cross a gate, and cutting the sequence into chains adds none. The 110
would carry about 34 buffers at the rate of the hops across gates now, and
the 6,278 hops that would no longer cross a gate about 39 at the rate of the
hops within one branch, against 1,951 on the hops across gates now. That is
about 1,880 buffers and 140 um2 fewer, and the share would fall from 3.19%
to about 1.3%. Balance is kept, since the cuts stay where they are, and no
lockup latch is added, since the branches of one domain share its clock
edge. The cost is scan wire. A nearest-neighbour walk within each branch of
the same placement, with the planner's own nearest_neighbour from each
branch's westmost flop, comes to 29,933 um, against 14,600 um for the chains
as stitched (reports/scan_chains.rpt), before the joins between branches. No
placement change is needed for this, and none is proposed, because the
side-by-side rows serve the shifter.

Launching each boundary hop from the later-clocked branch thins what is
left. In both releases the hops whose capture comes more than 5 ps before
their launch carry almost nothing (11 buffers on 286 hops of release 1.1,
and 3 on 805 in release 1.0), while most of those whose capture comes 5 ps
or more after carry one (228 buffers on 289 hops, and 748 on 799 in release
1.0). Within a walk by location the direction of a hop can't be chosen, so
this ordering serves only together with stitching by branch, by ordering
each chain's branches from the latest clock arrival to the earliest. It then
bears on the 34 or so buffers at the branch boundaries.

A root buffer below each domain's multiplexer, as in release 1.0, would not
remove the class, but would move the common pin of the 1,949 top-split hops
down by one stage. At release 1.0's rate for its top split (975 buffers on
1,668 hops, against 1,319 on 1,949) that would be some 180 buffers fewer.
This is a change to the clock tree, not to placement or stitching.

None of the three fits release 1.2, which is an ECO on the routed layout of
release 1.1. Restitching changes about 6,400 scan nets and the placement
that follows global placement, so it belongs to the next layout built from
synthesis. The hold buffers stay within budget (3.19% against 8%) in the
meantime.

Not checked
-----------

The figures for stitching by branch are estimates from the rates of release
1.1 and were not laid out, timed or routed. The walk within branches leaves
out the joins between them and the detailed placement that follows
stitching. The report finds the common pin by following each clock pin's
nets up through buffers, inverters and clock gates to the root cell. A hop
whose two flops have different roots (one lockup hop in each release) gets
no credit in the check gap. The report counts the buffers of a hop by that
hop's own worst path, and the path group by each buffer's worst path at FF,
so the two totals differ by one (1,951 and 1,950).
