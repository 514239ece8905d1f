Power and area recovery
=======================

Release 1.3 lays release 1.2's function out again from synthesis, in
release 1.2's footprint, for less power and area. Its targets are a
workload power (the sign-off command's power_mw, typical corner, mode func)
of at most 32.0 mW against release 1.2's 33.00 mW, a standard-cell area
(cell_area_um2) of at most 7,240 um2 against 7,387.1 um2, and at most 1,500
hold buffers against 3,018, with hold at sign-off of at least +5 ps at FF in
both modes and every other target of the README's table still met. The
testbench is locked for this release and was not edited. This record covers
the layouts that led to the release run and compares the release run with
release 1.2's.

Release 1.2 measured
--------------------

``make footprint`` rebuilt release 1.2's final DEF from commit 4534dfe in
489 s at eight threads, with the SHA-256 of its release run (f85dd330...).
The sign-off command's power check, with that commit's configuration, ran on
it, and ``make power_report`` broke its result down (power report "Power of
the final layout of release 1.2, commit 4534dfe"):

============================================ =========
Group (typical corner, workload, mW)         Release 1.2
============================================ =========
Total                                        33.00
Macros, of which 12.00 assumed SRAM power    12.36
Clock network                                4.06
of it leaf buffers, all domains              2.70
Sequential cells                             10.75
of it flops on free branches                 8.58 (5,284 cells)
of it internal power of flops that hold      2.45 (2,469 flops)
Combinational cells                          5.82
of it the placer's rebuffered nets           0.77 (2,044 cells)
of it hold buffers                           0.35 (3,018 cells)
of it port buffers                           0.20
Leakage, all groups                          0.28
============================================ =========

A flop on a free branch takes about 1.3 uW of internal power at 1 GHz
whether or not it changes, and one behind a closed gate about 0.3 uW. The
flops that hold in almost every cycle are the SRAM wrappers' request and
read registers, the host access registers, the configuration copies, the
register block's configuration and access registers, and the hunt's
registered FAS matches (``make register_activity`` lists them register by
register).

Budget
------

The budget was set from release 1.2's power report and from that of the
first new layout (L1 below), before any other change was made:

============================================ ============ ============
Cause                                        Power (mW)   Area (um2)
============================================ ============ ============
Scan hops across clock gates, branch stitch  0.15         130
Placer's rebuffers dropped, partly re-added  0.3          100
Hold padding beyond need after routing       0.1          45
Clock gates on registers that hold           0.6 to 0.8   0
Clock tree settings                          0.1 to 0.2   0
All                                          1.25 to 1.55 275
============================================ ============ ============

Layouts
-------

Each layout ran from synthesis to the final stage in its own build folder.
Hold buffers and cell area (without the 76.2 um2 of tap cells) are the own
checks' figures, setup slack is the worst of the flow's final report at SS,
and power is
the sign-off command's power check on the layout's final DEF
(``signoff run ... --only power``). L0 is release 1.1's flow on release
1.2's RTL.

==== ============================================== ======== ======= ====== ======
Run  Change                                         Hold buf Area    Setup  Power
                                                             (um2)   (ps)   (mW)
==== ============================================== ======== ======= ====== ======
L0   release 1.1's flow, release 1.2's RTL          2,176    7,308.4 +155.3
L1   scan stitch by clock branch                    1,533    7,248.9 +147.0 33.03
L2   FIFO SRAM write clocks 40 ps early             1,286    7,228.2 +144.0
L3   last hold round on sign-off's parasitics,      605      7,163.4 +10.0
     hold misses alone before it, power recovery
L4   placer's repairs virtual, write clocks 55 ps   504      7,140.4 +60.7  32.77
L5   L4 with BUFx6f and BUFx8 in the tree           553      7,151.1 +65.1  32.82
L6   L4 with write clocks 40 ps early               534      7,145.1 +64.6  32.78
L7   L6 without power recovery                      513      7,159.7 +160.5 32.81
L8   L6 with the tree's slew aim at 52 ps           505      7,145.9 +64.9  32.44
L9   L6 with clusters of 40 sinks, 100 um           stopped at the tree: 34 slew misses
L10  L8 with clock gates on 836 register bits       637      7,136.1 +34.7  31.51
==== ============================================== ======== ======= ====== ======

L3's folder was rebuilt by a later make call before its power was taken, so
it has no power figure; L4 repeats its changes. L9 was stopped, since the
tree builder left 34 clock pins over the slew limit.

Scan stitch by branch
~~~~~~~~~~~~~~~~~~~~~

The planner now takes each domain one branch at a time (the flops behind one
clock gate, or on the free branch), tours the branch by nearest neighbour
and shortens the tour by 2-opt moves. A chain passes between branches on
112 hops in 11,977, and the hold report of L1 puts 57 buffers on scan hops
across clock gates, where release 1.1 had 1,951 and release 1.2
1,958. Scan wire from the plan rose from about 14.6 to 29.0 mm.

FIFO SRAM write clocks
~~~~~~~~~~~~~~~~~~~~~~

The FIFO SRAMs hold their write pins for 50 ps, and L1 padded them with 475
buffers. Each write clock now hangs beside a tree buffer whose input sees the
clock 40 ps (SS) before the leaves' median, and L2's hold report has 218
buffers there. The write clocks are then the earliest rx_clk pins, so rx_clk
skew at SS rose from 21.8 to 42.5 ps (limit 80). At 55 ps early (L4) the
write pins needed 11 buffers, but scan_clk skew at SS reached 67.3 ps, so
the release keeps 40 ps.

Repair
~~~~~~

Up to release 1.2, routing's last repair padded ends that met 5 ps narrowly
on the flow's own extraction, which ended at 9.4 ps worst at FF. Now hold
repair before routing mends misses alone, and a last round
(``flow/hold_round.tcl``) times the routed layout on the sign-off command's
own parasitics and buffers only the ends under 6 ps. L3 had 605 hold
buffers against L2's 1,286, and the flow's worst hold at FF was 5.8 ps.

Timing-driven global placement kept its own repairs: 1,972 rebuffer cells,
170 um2 and 0.74 mW in L1. With ``-keep_resize_below_overflow 0`` they stay
virtual, the repair behind the tree adds what timing needs, and L4 holds 187
rebuffer cells. Combinational power fell from 5.75 to 5.36 mW.

Power recovery behind the tree (``repair_timing -recover_power``) keeps
40 ps of setup slack on placement's estimates. Against L7, which skips it,
L6 saved 14.6 um2 and 0.03 mW for 84 ps of rx_clk setup slack.

Clock tree
~~~~~~~~~~

Smaller buffers beside BUFx12 (L5) gave 590 rx_clk buffers against 398, and
more power. A slew aim of 52 ps in place of 40 ps at SS (L8) took the clock
network from 4.21 to 3.90 mW, mostly in the rx_clk buffers' internal power
(1.19 to 0.90 mW), while the flops' power stayed at 10.84 mW. Larger sink
clusters (L9) broke the slew limit. With the branch stitch the scan hops
across the top split of the rx_clk tree carry few buffers, so no root
buffer was added below the multiplexers.

RTL clock gates
~~~~~~~~~~~~~~~

Commit 0dab2e3 puts 836 register bits behind 19 new instances of the clock
gate wrapper, each open for reset and for the cycles in which its registers
can change, with the register activity table of L1's power run as its
reason. Synthesis gave 35,287 cells and 8,802.6 um2 against 35,633 and
8,838.7, with the same 11,983 registers and 131 clock gates against 112.
L10 has 31.51 mW against L8's 32.44 mW.

The netlist proof against release 1.2's RTL (``make equiv_frozen
FROZEN_COMMIT=4534dfe``) ended without an answer after 502 s, with the 19
gates among the registers without a partner, and also with the checker's
key that takes a clock gate for an enable. The sign-off command's
equivalence check takes a clock gate for the enable that it replaces, and
``make equiv_release_1.2`` runs it with release 1.2's synthesized netlist as
the synthesized file: it passed on L10 in 54 s, 6 of 6 items. Release 1.2's
release run proved that netlist equal to its final netlist and its RTL.

The locked testbench passed on the new RTL, with 99.32% of lines and 98.70%
of branches covered. The mutant check caught 28 of 30 and 19 of 20 in
control logic. The new survivor in control logic, ``u_tti_ram.clear_addr[4]``
inverted, changes only the order in which the TTI SRAM's words are cleared
after reset, which no testbench run reads.

Release run
-----------

A clean ``make signoff THREADS=8`` ran on commit fd54574 in a fresh clone
beside the locked files, with an empty build folder and an empty HOME, and
gave::

    SIGNOFF PASS caracal_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 46 min 4 s. The lock check compared the testbench and the limits with
their locked copies, and the frozen check held ports, pins, pin order and
outline to release 1.2's final DEF, which ``make footprint`` had rebuilt from
commit 4534dfe in 510 s with the SHA-256 of release 1.2's release run. Every
own script of the make target passed: the views' read-back, the hold report
and the own checks with their failing cases, the footprint check's failing
case, the stitched equivalence of this RTL's placement, and the four-state
and scan shift runs on the final netlist. After it, ``make
equiv_release_1.2`` passed in 48 s (6 of 6 items) on the final layout
against the netlist that the footprint's rebuild had synthesized from commit
4534dfe. The check lines are in runs/15_release_signoff.txt, and the run
wrote its figures to runs/signoff.csv (``--record``). Its layout is L10's:
setup, hold, hold buffers, cell area and power came out as in L10.

The bench check measured 25.9 s for the twelve runs (rtl_simulation_s),
with the other sign-off checks running beside it at eight jobs. Nothing else
ran on the machine, and the load average was 4.5 over the last 15 minutes
of the run.

Before and after
----------------

Release 1.2 is its release run on commit 4534dfe, release 1.3 the release
run on fd54574. Power is on the workload at the typical corner, slack and
skew at SS unless the row says otherwise.

=========================================== ============ ============
Figure                                      Release 1.2  Release 1.3
=========================================== ============ ============
Workload power (mW)                         33.00        31.51
of it clock network                         4.06         3.69
of it sequential cells                      10.75        9.99
of it combinational cells                   5.82         5.46
of it macros (12.00 assumed)                12.36        12.36
of it leakage                               0.28         0.27
Flops clocked at full rate while they hold  2,469        1,632
Standard-cell area (um2)                    7,387.1      7,136.1
Hold buffers, both modes and corners        3,018        637
Placed cells                                41,770       38,059
Setup slack, func SS (ps)                   +152.5       +40.3
Hold slack at FF, func and shift (ps)       +6.1, +6.1   +5.8, +6.1
Hold slack at SS, func and shift (ps)       +22.5        +23.4, +17.2
Skew rx, cl, reg, scan_clk (ps)             20.5, 32.3,  49.4, 36.5,
                                            24.6, 44.7   11.4, 59.0
Insertion delay rx_clk, cl_clk (ps)         248.9, 237.7 255.3, 231.8
Worst clock slew, TT (ps)                   46.3         37.7
Scan chains                                 732 to 804   748 to 749
Signal wire length (um)                     258,855      260,707
Static IR drop                              0.69%        0.74%
SLVT share                                  0.5%         0.2%
Excepted endpoints                          1,558        1,595
Testbench runs together (s)                 39.5         25.9
=========================================== ============ ============

Power by unit, from the two power reports (mW; sequential cells with their
free and gated branches, combinational cells with unnamed logic counted with
the unit that it loads):

================ ========== ========== ============= =============
Unit or group    Sequential Sequential Combinational Combinational
                 1.2        1.3        1.2           1.3
================ ========== ========== ============= =============
u_align          2.65       2.70       1.66          1.77
u_oh             1.98       2.02       1.00          0.92
u_demap          1.61       1.61       0.66          0.67
u_fifo           1.37       1.38       0.43          0.47
u_egress         1.06       1.04       0.38          0.39
u_hunt           0.63       0.47       0.26          0.24
u_line_in        0.62       0.61       0.10          0.09
u_tti_ram        0.20       0.01       0.00          0.01
u_csr            0.20       0.12       0.00          0.00
u_host_rx        0.15       0.01       0.00          0.00
u_pm_ram         0.13       0.01       0.00          0.00
u_cfg_cl, cfg_rx 0.15       0.01       0.00          0.00
hold buffers                           0.35          0.14
placer's buffers                       0.77          0.05
slew repair                            0.01          0.52
port buffers                           0.20          0.20
================ ========== ========== ============= =============

The units whose registers took the new gates lost about 0.83 mW of sequential
power. Of the 0.72 mW that the placer's buffers took in release 1.2, the
slew repair before the tree put 0.51 mW back, so virtual placement repairs
saved about 0.2 mW in all; u_align's logic and flops, which drive longer
nets without those buffers, took about 0.16 mW more.

Hold buffers by path group, mode func, all buffers by their path at FF
(hold report, section By path group):

============================ ============ ============
Path group                   Release 1.2  Release 1.3
============================ ============ ============
scan hops across clock gates 1,958        14
FIFO SRAM write pins         333          19
counter and TTI SRAM pins    237          117
line input registers         282          248
register port registers      62           46
synchronizer first stages    69           124
FIFO SRAM read pins          7            22
other and other scan paths   51           36
scan ports, no path          19           11
all                          3,018        637
============================ ============ ============

Against L1 (33.03 mW, the first layout from synthesis, already stitched
by branch), the hold round, the early SRAM write clocks, the placer's
virtual repairs and power recovery together took 0.26 mW (L6, 32.78 mW):
combinational power fell by 0.39 mW, while sequential power rose by
0.11 mW, as flops now drive the nets that the placer's buffers drove. The
tree's slew aim took 0.33 mW (L8) and the RTL's clock gates 0.93 mW (L10).
Release 1.2's own layout was 0.03 mW below L1, and L0's power was not
measured, so the stitch's share cannot be told apart. Against the budget,
the gates gave more than expected (0.93 against 0.6 to 0.8 mW), the tree
settings more (0.33 against 0.1 to 0.2 mW), and the hold and repair causes
less (0.26 against 0.4 mW without the stitch's row).

Findings of the release 1.2 review
----------------------------------

Clock slew (R-1.2-A). The tree is built for the whole netlist. Its worst
slew at the typical corner is 37.7 ps at ``u_oh.s1_context[115]``, against
46.3 ps in release 1.2 and 30.8 ps in release 1.1: the tree aims at 52 ps at
SS, for the 0.31 mW that L8 measured, where release 1.1's aimed at 40 ps.
rx_clk skew is 49.4 ps at SS because the FIFO SRAM write clocks are the
earliest rx_clk pins by design (205.8 ps against a mean of 244.7 ps), and
scan_clk skew, 59.0 ps, spans the cl_clk and rx_clk trees in shift.

Register port outputs (R-1.2-B). The views' read-back gives a late
clock-to-output of 619.7 ps at SS (617.7 ps in a plain timing run on the
views) and 317.4 ps at FF, against release 1.2's 533.6 ps and release 1.1's
483.2 ps at SS. The worst path, to ``csr_rdata[6]``::

   212.45  u_rst_reg.reset$_DFF_PN1_/CLK
   326.97  u_rst_reg.reset$_DFF_PN1_/QN   (DFFASRHQNx1, 3 loads)
   426.84  load_slew9877/Y                 (BUFx2)
   511.70  load_slew9882/Y                 (BUFx8, 37 loads)
   617.74  csr_rdata[6]

The reg_clk reset synchronizer's flop gates every register port output, and
the repair drove its 37 gates through a chain of two slew repair buffers.
The outputs keep 1.56 ns of slack against their 2.0 ns budget, so the
layout was not changed for it; a buffer tree on that net is left for a later
layout. The integration notes' port timing is rebuilt from these figures.

Scan balance (R-1.2-C). The chains hold 748 and 749 flops (spread 0.1%).
Against a mean of 748.6 flops, one chain can take 74 more flops before the
spread passes 10%, and 16 chains together take more as long as the added
flops are spread over them.

Bench time (R-1.2-D). The twelve runs took 25.9 s in the release run
against design.json's 40 s, with the load given above. The bench, its data
and its bar were not edited.

Not done or not met
-------------------

- The netlist proof against release 1.2's RTL by the project's equivalence
  checker ended without an answer. The sign-off command's equivalence check
  stands in for it, against release 1.2's synthesized netlist.
- The control mutant ``u_tti_ram.clear_addr[4]`` survives, and the locked
  testbench cannot take a check for it.
- Excepted endpoints rose from 1,558 to 1,595. The 19 new clock gates add
  19 test-enable endpoints under the shift bound on scan_en; the other 18
  were not traced.
- Clock gates stay where global placement puts them; no rule that places
  them by their registers was tried, and no root buffer below the
  multiplexers was added, since all scan hops across clock gates now carry
  14 buffers together.
- Slew repair before the tree took back most of what the placer's virtual
  repairs saved (0.51 of 0.72 mW); its buffers were not traced further.
- 1,632 flops still clock at full rate while they hold (1.60 mW of internal
  power): the FIFO's read pointer copies (508), the egress rows' free
  registers (308), the overhead unit's free registers (251) and the
  register block's free registers (407 at 250 MHz).
