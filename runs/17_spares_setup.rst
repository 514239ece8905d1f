Spare cells and setup margin
============================

Release 1.4 lays release 1.3's function out again from synthesis, in release
1.3's footprint, with spare cells designed into the placement for a later
metal-only change of function. It also takes back the setup margin that
release 1.3 gave to power recovery, and gives the control nets of large
fan-out trees built by place instead of the slew repair's chains. The RTL is
release 1.3's, unchanged. This record gives the layouts that led to the
release run and compares the release run with release 1.3's.

Targets
-------

Against release 1.3's release run on commit fd54574: worst setup slack at
SS in func of at least +100 ps (release 1.3: +40.3 ps), the register port's
late clock-to-output at SS of at most 500 ps by the views' read-back
(619.7 ps), power_mw of at most 32.0 mW with the spares in (31.51 mW),
standard-cell area without the spares of at most 7,240 um2 (7,136.1 um2),
at most 1,000 hold buffers with hold of at least +5 ps at FF in both modes
(637, +5.8 ps), spares of about 1 to 2% of the standard-cell area within
about 25 um of every row site, and every other target of the README's table.

Layouts
-------

Each layout started from release 1.3's synthesized netlist and was judged
on the flow's final report at SS (setup, after the last hold round on the
sign-off command's parasitics) and on the register port's late
clock-to-output at SS, timed in OpenSTA on the same parasitics with
propagated clocks. B6 is the layout of the release run.

====  ==================================================================  ===========  =============
Run   Change                                                              Setup (ps)   Port (ps)
====  ==================================================================  ===========  =============
L0    release 1.3 (release run: +40.3 ps by the sign-off command)         +34.7        619.7
A     L0 without power recovery behind the tree                           +122.5       not timed
B1    A with spares (reach 20 um, 35 groups, also in the SRAMs' hold      +48.4        403 data
      buffer bands) and trees on the scan enable and the resets, the                   path alone
      register port's reset gates on an INVx3 at their centre
B2    spares kept out of the bands and out of row pieces under 2 um,      +121.9       544.6
      reach 17 um (35 groups); port branch INVx6 at the gates' centre,
      a BUFx2 for the synchronizer's other loads
B3    port branch as an INVx2 beside the synchronizer and a BUFx4 for     +131.9       557.2
      each 12 gates; repair sized the INVx2 down to INVx1
B4    B3 with the branch cells don't-touch                                +131.9       529.4
B5    every row sampled for the reach (37 groups); an INVx4 for each 20   +92.5        568.5
      gates straight from the synchronizer, BUFx4 port buffers
B6    one INVx6 among the 34 gates, the synchronizer's two flops moved    +101.2       528.0
      beside it, a BUFx4 for its other loads, BUFx2 port buffers
B7    B6 with the 34 port buffers taken out, the gates driving the pins   +101.2       525.9
B8    B6 with two INVx4, one for each 17 gates, in place of the INVx6     +123.4       531.0
====  ==================================================================  ===========  =============

The sign-off command's slack check on B6 (``--only parasitics,slack``) gave
+106.6 ps of setup at SS in func and +5.6 ps of hold at FF.

Spare cells
-----------

The plan (section Spare cells) gives the mix, the reach and the tie and
clock decisions. The stage 5_1_spares placed 37 groups: 22 on the lattice of
17 um reach, and 15 more where row sites were still out of reach, mostly
along the core's edges and in the channels beside the SRAMs. Ten groups
got the rich mix, where the overhead unit, the hunt or the register block
hold most cells around them. The first layouts showed why the SRAMs' hold
buffer bands must stay free: in B1 a group stood in the band in front of
the counter SRAM's pins, the write data paths into it took a third hold
buffer, and setup fell to +48.4 ps. Sampling one row in four missed the top
of the channel between the two north-west SRAMs, which the spare map (a
separate script, reading the DEF) put 39.9 um from a group; with every row
sampled the stage added two groups there.

The spare map of the release layout (``make spare_map``), by region, the
unit that holds most standard cells within 25 um of a group, with free and
used spares:

=========  ======  ====  ====  =====  ====  =====  =====  ====  ====  ====
Region     Groups  inv   buf   nand2  nor2  aoi22  oai22  xor2  dff   dffr
=========  ======  ====  ====  =====  ====  =====  =====  ====  ====  ====
u_align    9       18/0  9/0   18/0   18/0  9/0    9/0    9/0   18/0  9/0
u_csr      1       3/0   1/0   3/0    3/0   2/0    2/0    2/0   4/0   1/0
u_demap    7       15/0  7/0   15/0   15/0  8/0    8/0    8/0   16/0  7/0
u_egress   6       13/0  6/0   13/0   13/0  7/0    7/0    7/0   14/0  6/0
u_fifo     5       10/0  5/0   10/0   10/0  5/0    5/0    5/0   10/0  5/0
u_hunt     2       6/0   2/0   6/0    6/0   4/0    4/0    4/0   8/0   2/0
u_oh       5       15/0  5/0   15/0   15/0  10/0   10/0   10/0  20/0  5/0
u_tti_ram  2       4/0   2/0   4/0    4/0   2/0    2/0    2/0   4/0   2/0
all        37      84/0  37/0  84/0   84/0  47/0   47/0   47/0  94/0  37/0
=========  ======  ====  ====  =====  ====  =====  =====  ====  ====  ====

Every one of the 45,207 sampled row sites is within 17.2 um (Manhattan) of a
group's centre, the farthest at (187.9, 52.5) on the east edge. The register
block's own region has one group with four spare flops; a change there that
needs eight takes the others from the groups of the neighbouring regions,
the nearest within 35 um. The spares take 86.98 um2 (561 cells, with 74 tie
cells), 1.2% of the standard-cell area. Their leakage is all the power they
take, since every input is tied and no clock reaches them.

The picture ``make spare_picture`` marks each group on the release layout
(doc/spare_map.png).

Setup margin
------------

Release 1.3's worst setup path, from the counter SRAM wrapper's update
registers into the SRAM's write data, had 40 ps because power recovery
behind the tree gave all slack beyond 40 ps on placement's estimates to
smaller cells. With it off (layout A) the flow's final slack rose from
+34.7 ps to +122.5 ps. The same paths stay the worst in every layout since:
an incrementer of full adders into the SRAM's write data, behind two or
three hold buffers that the SRAM's 50 ps hold time at FF asks for on the
short paths into the same pins. Those buffers cost 90 to 110 ps at SS, and
their number moved the final slack between +92.5 ps and +131.9 ps from
layout to layout. Placement's slack after the tree's repair was +147.2 ps
in B6, +122.1 ps at global route and +101.2 ps at the end, so each hold
round behind routing takes some.

Control nets and the register port
----------------------------------

The power report's new section "Slew repair buffers by net" traced release
1.3's 1,058 slew repair buffers (0.52 mW) to 210 root nets. The data
selects of large fan-out carry 0.508 mW of it (567 buffers): the demapper's
word counts (u_demap.s1_count, up to 465 loads and ten buffers each) and
the aligner's select terms. The scan enable (323 buffers, nine deep) and the
four reset nets (154 buffers, up to ten deep) are static in the workload and
take almost nothing. The data selects switch, so they stay with the
timing-driven repair. The scan enable and the resets now get trees by place
(plan, section Control nets): 584 buffers in three levels on scan_en, since
halving leaves 512 leaves of 21 to 24 loads, and one level of 2 to 8
buffers on each of the 22 reset nets of 64 loads or more.

The register port's late clock-to-output was 619.7 ps at SS in release
1.3. Its path ran from reg_clk's reset synchronizer through an inverter and
two slew repair buffers, the second driving 37 gates, to the 34 output
gates that force the port idle during reset. Six structures were tried
(table above). The best, B6, puts one INVx6 among the 34 gates, straight
from the synchronizer, with the synchronizer's flops beside it:

====================================  ==========  ==========  ==========
Stage (SS, csr_rdata[5], ps)          Release 1.1 Release 1.3 B6
====================================  ==========  ==========  ==========
Clock to the synchronizer             170.4       217.3       206.6
Synchronizer (DFFASRHQNx1) to QN      93.2        99.8        125.2
Reset net to the gate                 118.9       169.0       70.0
Output gate                           47.8        52.5        50.1
Port buffer and pin                   69.8        81.1        76.1
Late clock-to-output                  500.0       619.7       528.0
====================================  ==========  ==========  ==========

Release 1.1's figures are from its rebuilt layout timed on the flow's own
parasitics (483.2 ps by its views' read-back). The reset net now costs one
stage, 70 ps, against 169 ps in release 1.3. What keeps the path above
500 ps is the clock: reg_clk's tree reaches the synchronizer 36 ps later
than in release 1.1, whose tree had two buffer levels below the root
multiplexer where this one has four, and the kit's only flop with an
asynchronous set has one drive strength, so its clock-to-output rises with
any load. Sizing up the port buffers (B5) or taking them out (B7) gained
nothing: the port's 10 fF load then falls on a weaker stage. The target is
missed after six attempts, with the best figure 528.0 ps on this timing
(513.5 ps by the release run's read-back of the views), and stands in
the README's open items. The outputs keep 1.5 ns of slack against their
2.0 ns budget.

Release run
-----------

A clean ``make signoff THREADS=8`` ran on commit 8f1657e in a fresh clone
beside the locked limits, with an empty build folder and an empty HOME. A
probe run of the same commit content before it had passed every check but
``record``, which compares a run that does not record with the last
recorded figures. The release run's final DEF has the same SHA-256 as the
probe's, f57f9d6b... (releases.tsv). Excerpts of the release run are in
runs/17_release_signoff.txt.

Release 1.3 against release 1.4
-------------------------------

Worst slack of each kind by the sign-off command
(``scripts/compare_signoff.py`` on the two release runs' report.json):

========  =====  ======  =========  =========  =================================================
Check     Mode   Corner  1.3 (ps)   1.4 (ps)   1.4 path
========  =====  ======  =========  =========  =================================================
setup     func   SS      +40.3      +106.6     u_pm_ram.update_data[1] to u_pm_ram.u_ram/wd_in[31]
setup     func   FF      +415.4     +414.6     u_cfg_cl.port_clear[2] to scan_lockup_2_1/D
setup     shift  SS      +1213.1    +1474.6    scan_en to u_hunt.u_match_gate.u_icg/SE
hold      func   SS      +23.4      +26.1      u_align.s2_coarse[108] to u_align.s2_coarse[107]/SI
hold      func   FF      +5.8       +5.6       csr_addr[3] to u_csr.access_addr[3]/D
hold      shift  SS      +17.2      +26.1      u_align.s2_coarse[108] to u_align.s2_coarse[107]/SI
hold      shift  FF      +6.1       +6.0       u_host_rx.access_wdata[29] to u_pm_ram.u_ram/wd_in[29]
recovery  func   SS      +828.9     +792.7     rx_rst_n to u_rst_rx.reset/SETN
========  =====  ======  =========  =========  =================================================

Figures of the two release runs and of the project's own checks in them:

==================================================  ==========  ==========
Figure                                              1.3         1.4
==================================================  ==========  ==========
Power, workload, TT (mW)                            31.508      31.631
of it clock network, sequential, combinational      3.69, 9.99, 3.73, 10.13,
                                                    5.46        5.41
of it macros, leakage                               12.36, 0.27 12.36, 0.27
Standard-cell area (um2)                            7,136.1     7,246.2
of it spares and their tie cells (um2)              none        86.98
Placed cells                                        38,059      38,929
Hold buffers                                        637         737
Skew at SS, rx, cl, reg, scan (ps)                  49.4, 36.5, 48.7, 24.6,
                                                    11.4, 59.0  9.9, 48.7
Insertion at SS, rx and cl, at most (ps)            255.3,      250.9,
                                                    231.8       240.6
Clock slew at TT (ps)                               37.7        39.2
Scan chains                                         748 to 749  748 to 749
Wire length (um)                                    260,707     262,197
IR drop                                             0.74%       0.77%
Register port late clock-to-output, SS, views (ps)  619.7       513.5
Cells added, removed, resized by the flow           3,589,      2,004,
                                                    7,300,      1,134,
                                                    20,130      1,473
==================================================  ==========  ==========

Without power recovery the flow resizes 1,473 cells where release 1.3's
resized 20,130, and removes 1,134 where it removed 7,300. The power rose by
0.12 mW, within the 32.0 mW target, most of it sequential and clock power
on the same flops. The hold buffers by path group (hold report, func, all
buffers by their path at FF):

==================================  =====  =====
Path group                          1.3    1.4
==================================  =====  =====
line input registers                248    316
counter and TTI SRAM pins           117    186
synchronizer first stages           119    141
register port registers             46     46
FIFO SRAM read and write pins       41     9
scan paths and hops                 48     27
other, scan ports                   18     12
all                                 637    737
==================================  =====  =====

The line input registers and the counter and TTI SRAM pins take 137 more
buffers: on faster cells, with recovery off, the short paths into them need
more delay at FF. The FIFO SRAM pins took 32 fewer.

The slew repair in release 1.4, by the kind of its root nets (power report,
section Slew repair buffers by net, against release 1.3's):

=============  ===========  ===========  ==============  ==============
Kind           Buffers 1.3  Buffers 1.4  Power 1.3 (mW)  Power 1.4 (mW)
=============  ===========  ===========  ==============  ==============
data select    567          582          0.508           0.492
reset          154          61           0.000           0.000
scan enable    323          2            0.000           0.000
SRAM control   3            4            0.007           0.008
other          11           10           0.007           0.005
all            1,058        659          0.522           0.505
=============  ===========  ===========  ==============  ==============

The repair still adds 61 buffers below the reset trees, on three root nets
whose trees by place leave long wires to far groups of loads, and two on
scan_en. The trees by place themselves hold 584 buffers on scan_en and 94
on the resets.

Not done
--------

* The register port's 500 ps target is missed (section Control nets and the
  register port). A tree for reg_clk with fewer levels at the synchronizer
  was not tried, since it would change the skew and the port budgets of the
  whole domain.
* The data selects of large fan-out keep the repair's buffers. Duplicated
  drivers in the RTL, which their loads' spread in one unit would suit for
  the demapper's word counts, were not tried; they would need a netlist
  proof against release 1.3's RTL.
* The scan_en tree halves its groups, so its leaves drive 21 to 24 loads
  where 40 are allowed, and it holds more buffers than the repair's chains
  did. It is static in both modes, so it costs area and leakage alone.
* No metal-only change was made on this layout. The spares were queried
  (``make spare_query``) but none was connected, so routing to them is
  untried until the next release.
* Hold buffers rose from 637 to 737, within the target of 1,000, on the
  line input registers and the counter and TTI SRAM pins.
