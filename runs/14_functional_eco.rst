Functional ECO: multiframe alignment supervision
================================================

Release 1.2 adds multiframe alignment supervision to every port (interface
specification, section Overhead) as a change of function on release 1.1's
routed layout. Everything that the patch does not touch stays where release
1.1 put it. This record covers the runs of the change up to the release run
on commit 4534dfe (``make signoff THREADS=8`` in a fresh checkout with an
empty build folder), whose figures are given below.

RTL
---

The overhead unit's context row gains 13 bits ahead of its older fields (an
IM flag, a flag that an MFAS is kept, a count of mismatches and an 8-bit
value), so that the older fields keep their bit positions and the rows,
stage copies and register names of release 1.1 stay as they were. The status
bit goes through the top bits of the rx synchronizer into reg_clk, with its
previous value and event bit in registers of their own beside the arrays of
bits 5 to 0. The ID register reads 46524D02.

The first version added one to the stored value and compared it with the
received MFAS in t+3, in front of the row write-back. Laid out as a patch,
its worst setup path ran from ``u_oh.s3_context[118]`` through 13 gates of
the adder, the comparison and the state update into all twelve rows, and
the layout's timer gave it +13.3 ps at SS. Stage 2 now adds and compares
(``s3_mf_next``, ``s3_mf_in_sequence``, nine registers), and the path left
the list of the worst: the layout's timer gave rx_clk +149.3 ps at SS on the
next patch, and sign-off the same worst path as release 1.1's.

Start database
--------------

``make eco_start`` takes release 1.1's files from commit 5746356 with
``git archive`` and runs that commit's ``make gds`` in a clean environment.
In the release run it took 334 s at eight threads, and the final DEF had
release 1.1's SHA-256 (e85305c4...). The rule stops the change on any other SHA-256.

Patch
-----

``scripts/eco_patch.py`` reads release 1.1's synthesized netlist, this RTL's
and the start layout's netlist. Registers keep their names, so it compares
every register input and output port of the two synthesized netlists: cones
of equal structure are equal, and the rest go to the SMT solver (z3) as one
problem each. In the release run it found 254 new registers
(156 context bits in the twelve rows, 39 in the stage copies, the two top
bits of ``s3_mfas``, ``s3_mf_next`` and ``s3_mf_in_sequence``, and in the
register block 24 synchronizer stages, 12 previous values and 12 event bits)
and 13 start register inputs whose function changed: read data bits 0 to 11
(the ID, IRQ_STATUS and bit 6 of the port pages) and the interrupt register.
Another 7,360 inputs differ in structure, since synthesis maps the whole
design anew, and the solver proved each equal. The patch adds the 254 flops
and 825 gates and removes the 211 start cells that drive nothing once the 13
inputs are reconnected.

The patch file, eco/mfas.patch, lists the start cells to remove, the cells
to add with their masters, each new cell's connections to new nets or to the
start layout's nets (a start register's output, or a port's input buffer),
the clock source of each new flop and the start register pins to reconnect.
The generator also writes the frozen check's list of removed cells and added
flops (signoff/caracal_frm.eco.toml). Both files are committed, and make
stops when the generator no longer writes them as committed.

ECO stages
----------

``flow/eco_function.tcl`` applies the patch to the start database with every
start cell locked. Each new cell starts at the mean place of its placed
neighbours, taken over 20 rounds, and the legalizer then finds it room
among the fill that the stage removed first. Around the overhead unit's
context rows the rows are full, so the legalizer moved 425 new cells over up to 12 rows,
the furthest (a context bit of row 3) 29.1 um from its first place.

From their legal places, the new cells are then joined to the start layout.
A new load on a start net that the start layout buffers takes the nearest
buffered copy of that net (10 loads in the release run). New flops
take the leaf buffer, or the gate itself, of their own source's branch that
is nearest them: the twelve rows' clock gates for the context bits, the
rx_clk and reg_clk roots for the rest. Each new flop goes ahead of the
nearest scan flop of its own branch on a chain with room and takes over its
scan input and enable. A chain takes new flops only while it stays within
the balance less two flops of the mean, so the chains hold 732 to 804 flops
(9.6%), and no new flop had to go next to another branch's.

Three versions of this order were laid out before the release:

- The first joined flops to the nearest scan flop with no other bound, and
  put 150 new flops on chain 7, 20% apart from the others.
- The second, laid out and signed off on commit f8bce9c (SIGNOFF PASS, 29
  checks passed, in a fresh clone beside the locked limits),
  chose each flop's clock leaf and scan neighbour from its first place,
  before legalization moved it up to 30.6 um, and joined new loads to start
  nets at their drivers. The worst clock slew rose from 30.8 ps in release
  1.1 to 51.7 ps (limit 60) at ``u_oh.s3_context[123]``, rx_clk skew from
  17.8 to 25.1 ps at SS, and three patch cells on the output of the reg_clk
  reset synchronizer made every register port output 125 ps later (late
  clock-to-output 608 ps at SS against 483 ps), since that output gates
  them all.
- The third, commit 4534dfe, legalizes first and then joins clock leaves,
  scan links and buffered copies, and is release 1.2. The three patch cells
  that had slowed the register port now hang on the reset synchronizer's
  first repair buffer (``rebuffer1824``), and the outputs' late
  clock-to-output came back from 608.1 to 533.6 ps at SS, against 483.2 ps
  in release 1.1 (integration notes, section Port timing). The other 50 ps
  come from that buffer's added load, which a copy of its own would take
  away; the outputs keep over 1.5 ns of slack against their 2.0 ns budget.

Only the nets whose pins changed lose their wires; global routing then runs
incrementally and detailed routing ends with no violation. The repair on
the flow's extraction keeps start cells as they are (do-not-touch and
locked), so it sizes the patch's cells and buffers nets. Asked for a hold
margin of 0, the router's repair still padded endpoints that meet hold
narrowly and put 691 buffers on start scan hops, most on ``u_demap`` and
``u_align`` rows that the patch never touched. With a margin just under zero
it mends misses alone: on the release run's patch the routed layout met setup by
149.3 ps and hold by 5.1 ps on the flow's extraction, and the repair changed
nothing.

``flow/eco_hold.tcl`` is the last hold round. make writes the patched layout's
DEF, runs the sign-off command's parasitics check on it
(``signoff run ... --only parasitics -D final=build/eco/hold_input``) and
the round reads that run's SS and FF SPEF, one per corner. Hold repair of the
misses below 6 ps (5 ps offered to the chip and 1 ps for the nets that the
round routes anew) found 24 endpoints
under the margin in the release run and added 27 buffers, whose 51 nets
were routed anew. The buffers sit in front of 15 data inputs of the
register port's ``u_csr.access_wdata``, 4 in front of the FIFO SRAMs'
write address pins ``waddr[2]`` (among them the path that release 1.1 gave
at +4.8 ps), 5 in front of scan inputs of context-row flops, 2 of stage
copies and 1 other. Fill, the GDS and the scan chain table for the
shift run follow.

The first patched layout failed the parasitics check on 593 nets: the new
registers were created with plain bracket names, which the DEF then gave as
bus bits. New registers now take the start's escaped names.

Sign-off
--------

The release run on commit 4534dfe (``make signoff THREADS=8`` in a fresh
clone beside the locked limits, with an empty build folder and an empty
HOME) ended::

    SIGNOFF PASS caracal_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 57 min 41 s, with the frozen check applied and the lock check passed. The
check lines are in runs/14_release_signoff.txt, and the run wrote its
figures to runs/signoff.csv (``--record``). Every own script of the make
target passed before it: the views' read-back, the hold report and the own
checks with their failing cases, the stitched equivalence of this RTL's own
placement, and the four-state and scan shift runs on the final netlist. The
bench check measured 39.5 s for the twelve runs, with the other checks
running beside it.

Before and after
----------------

Release 1.1 is its release run on commit 5746356, release 1.2 the release
run on 4534dfe. Slack in ps, from the two runs' reports
(``scripts/compare_signoff.py``). The worst path's registers are named
without the cell kind that synthesis appends.

============ ===== ====== ========== ========== =====================================================================
Check        Mode  Corner Release    Release    Worst path of release 1.2
                          1.1 (ps)   1.2 (ps)
============ ===== ====== ========== ========== =====================================================================
setup        func  SS     +152.5     +152.5     u_pm_ram.update_data[0]/QN to u_pm_ram.u_ram/wd_in[30]
setup        func  FF     +414.2     +414.2     u_fifo.rd_data[26]/QN to scan_lockup_3_1/D
setup        shift SS     +1129.4    +1242.9    scan_en to u_hunt.g_row[8].u_gate.u_icg/SE
setup        shift FF     +1576.9    +1630.5    scan_en to u_hunt.g_row[9].u_gate.u_icg/SE
hold         func  SS     +22.5      +22.5      u_pm_ram.update_incr[1]/QN to u_pm_ram.update_incr[3]/SI
hold         func  FF     +4.8       +6.1       u_oh.g_row[9].state_q[5]/QN to u_oh.g_row[10].state_q[5]/SI
hold         shift SS     +22.5      +22.5      u_pm_ram.update_incr[1]/QN to u_pm_ram.update_incr[3]/SI
hold         shift FF     +4.8       +6.1       u_oh.g_row[9].state_q[5]/QN to u_oh.g_row[10].state_q[5]/SI
recovery     func  SS     +708.2     +702.9     rx_rst_n to u_rst_rx.reset/SETN
recovery     func  FF     +827.5     +825.1     rx_rst_n to u_rst_rx.reset/SETN
recovery     shift SS     +708.2     +702.9     rx_rst_n to u_rst_rx.reset/SETN
recovery     shift FF     +827.5     +825.1     rx_rst_n to u_rst_rx.reset/SETN
output setup func  SS     +330.8     +328.9     u_egress.client_data[72]/QN to client_data[72]
output setup func  FF     +461.0     +461.0     u_egress.client_data[124]/QN to client_data[124]
output setup shift SS     +7591.6    +7592.2    u_demap.g_row[10].residue[90]/QN to scan_out[14]
output setup shift FF     +7785.2    +7785.4    u_demap.g_row[10].residue[90]/QN to scan_out[14]
output hold  func  SS     +124.9     +125.2     u_egress.client_data[4]/QN to client_data[4]
output hold  func  FF     +55.3      +56.4      u_egress.client_data[48]/QN to client_data[48]
output hold  shift SS     +159.7     +159.4     u_egress.e4_integral[13]/QN to scan_out[0]
output hold  shift FF     +75.3      +75.2      u_egress.e4_integral[13]/QN to scan_out[0]
============ ===== ====== ========== ========== =====================================================================

In shift the worst setup check is now the scan_en bound at the clock gates'
test inputs, since the constraints no longer bound scan_en at the last
buffers of the scan enable tree (Review findings). Setup in func is release
1.1's path and figure: no path of the patch comes within 149 ps of it by the
layout's timer. The worst hold, +6.1 ps at FF in both modes, is a start scan
hop between two context rows.

Other figures, from the same two runs and, for the clocks, scan and hold
buffers, from the project's own checks in each release run:

================================== ============ ============
Figure                             Release 1.1  Release 1.2
================================== ============ ============
Synthesized cells                  34,962       35,627
Placed cells (fill and taps aside) 40,875       41,770
Standard-cell area                 7,232.0 um2  7,387.1 um2
Signal wire length                 245,453 um   258,855 um
Hold buffers                       2,991, 3.19% 3,018, 3.15%
Skew rx_clk, SS and FF             17.8, 14.6   20.5, 15.1 ps
Skew cl_clk, SS and FF             33.2, 25.8   32.3, 25.4 ps
Skew reg_clk, SS and FF            15.1, 10.6   24.6, 15.5 ps
Skew scan_clk, SS and FF           41.9, 27.5   44.7, 27.3 ps
Insertion rx_clk, SS (most, mean)  245.8, 237.7 248.9, 238.8 ps
Insertion cl_clk, SS (most, mean)  237.7, 218.9 237.7, 219.2 ps
Scan chains                        732 to 733   732 to 804 flops
Timed endpoints                    48,759       49,311
Excepted endpoints                 2,462        1,558
Power (workload)                   32.65 mW     33.00 mW
Static IR drop                     0.69%        0.69%
Worst clock slew, TT               30.8 ps      46.3 ps
================================== ============ ============

The frozen check of the release run, against release 1.1's rebuilt database:

================ =====
Figure           Value
================ =====
cells_added      1,106
cells_removed    211
cells_resized    0
cells_moved      0
nets_rerouted    2,008
================ =====

The 1,106 added cells are the patch's 254 flops and 825 gates and the last
round's 27 hold buffers. Of the 42,644 nets of the final layout, 1,106 are
new and 691 start nets were wired anew, 523 of them because their pins
changed and 168 because the router moved their wires beside the changed
ones: 4.21% of the nets and 9.87% of the signal wire length
(``scripts/eco_touched.py``). The frozen check's 2,008 rerouted nets count
the 211 removed ones as well.

The skew of rx_clk and reg_clk rose by 2.7 and 9.5 ps at SS, to 20.5 and
24.6 ps (limit 80): ``u_oh.g_row[0].state_q[88]``, a start flop whose leaf
buffer took new context bits, is the latest rx_clk pin at 248.9 ps, and the
new ``u_csr.oom_previous[8]`` the latest reg_clk pin at 168.1 ps. The worst
clock slew rose from 30.8 to 46.3 ps at TT (limit 60), at the new
``u_csr.oom_event[9]``, whose leaf buffer now drives the new register-block
flops as well. The stage adds flops to existing leaves and builds no new
leaf buffer; a leaf split by the tree builder would bring both back, and
was not tried in this release.

Review findings
---------------

- Hold margin at sign-off (R-1.1-A): the worst hold at sign-off is +6.1 ps at FF
  in both modes (+4.8 ps in release 1.1), on a start scan hop between two
  context rows, and +22.5 ps at SS. The FIFO SRAM path that release 1.1 gave
  at +4.8 ps is among the endpoints that the last round padded.
- Exception endpoints (R-1.1-B): the run record "Exception endpoints of
  releases 1.0 and 1.1" lists them by exception. The rise was the shift
  bound on scan_en, which ended at the last buffers of the scan enable tree
  as well as at the clock gates' test inputs. The bound now ends at the
  gates alone, and the change's layout reaches 1,558 endpoints.
- Hold buffers (R-1.1-C): the hold report lists every scan hop across clock
  gates with its buffers and clock arrival difference (hold_hops.tsv), and
  the run record "Hold buffers on scan hops across clock gates traced"
  finds the rise in the top of the rx_clk tree. Stitching each domain branch
  by branch would remove most of them. That restitches about 6,400 scan
  nets and belongs to the next layout from synthesis, not to this change.
- Wording (R-1.1-D): the five statements in the documents and run records
  that said "we" measured, set or did not trace something are impersonal.

Not checked
-----------

- The chip's flat timing with the new views was not run; the views were read
  back against the final layout only (integration notes, section Views).
- Scan mode is compared by the sign-off command with scan held off. The
  shift run on the final netlist passed on all 16 chains, and no test
  pattern was generated.
- ``make equiv_frozen`` was not run: release 1.2's RTL changes the function,
  so it no longer equals release 1.0's.
- The bench's twelve runs took 39.5 s in the release run and 38.7 s alone on
  the machine, close to the 40 s bar; release 1.1's eleven took 27.8 s in its
  release run. Run alone on the same machine right after
  release 1.2's, release 1.1's eleven runs took 29.6 s, so the change adds
  about 9 s; how that splits between the multiframe run and the OOM checks
  of the other runs was not measured.
- The hold margin of the last round, 6 ps, was met at sign-off by 0.1 ps
  more (+6.1 ps), so the 1 ps kept for the nets that the round routes anew
  was not needed in this run; a later change could use less.
- A leaf split for the clock slew and skew at the new flops was not tried
  (Before and after).
