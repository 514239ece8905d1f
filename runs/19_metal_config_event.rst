Metal-only change: configuration event
======================================

Release 1.5 adds revision 03 of the register map to release 1.4's routed
layout in metal alone. ID reads 46524D03, and DOMAIN_STATUS bit 12
(CONFIG_DONE) is set in the cycle after a configuration copy ends, counts in
IRQ_STATUS bit 12 and is cleared by writing 1 (interface specification,
sections Register port and Configuration). No cell of release 1.4 is added,
removed, moved or resized: 42 spare gates and 2 spare flops leave their tie
nets and are wired in, and only the nets whose pins changed are routed
again. The same stage takes the reg_clk reset synchronizer's two flops one
level up reg_clk's tree, which brings the register port's late
clock-to-output within its 500 ps target. This record gives the patch, the
layouts that led to the release run, and release 1.5 beside release 1.4.

Start
-----

The start is release 1.4's routed database, rebuilt from commit 8f1657e by
``make release_def RELEASE=1.4`` (through ``make metal_start``) and
confirmed by its final DEF's SHA-256 f57f9d6b... (releases.tsv). The
release run rebuilt it in 211 s at eight threads. The frozen check
compares the final layout with that DEF.

The patch
---------

``make metal_patch`` compares release 1.4's synthesized netlist with that of
this RTL, register by register (scripts/metal_patch.py, plan, section
Metal-only change of release 1.5). The solver proved 11,091 endpoints whose
logic synthesis built anew to be unchanged, and found two new registers and
three register inputs whose next-state function changed:

=================================  =========  ========  ==============================================
Endpoint                           Form       Support   Leaves of the patch term
=================================  =========  ========  ==============================================
``u_csr.config_busy_previous/D``   new flop   9         the eight copy handshake and pending registers,
                                                        the reset
``u_csr.config_done/D``            new flop   27        the access address, state, write enable and
                                                        data bit 12, the copy registers, both new flops,
                                                        the reset
``u_csr.irq_reg/D``                old or t   3         config_done, IRQ_MASK bit 12, the reset
``u_csr.rdata_reg[0]/D``           old or t   16        the access address, state and write enable, the
                                                        reset (ID bit 0 of revision 03)
``u_csr.rdata_reg[12]/D``          old or t   17        as rdata_reg[0], and config_done
=================================  =========  ========  ==============================================

For each changed input the solver proved the new function equal to the old
input's net or-ed with a term, and cut the term's support down to the
leaves that it needs (the irq term from some 100 leaves to 3). The new
flops' cones take 8 nodes from start nets that the solver proved to carry
them. Synthesis onto the spare masters alone gave 42 gates: 19 NAND2, 14
NOR2, 8 INV and 1 OAI22. eco/config_done_spares.tsv lists each patch cell
with its spare, the spare's centre, its distance from the cell's first
place and the wire that it adds by estimate:

=====  ==========  ============================  ==========  ======  =====================
Group  Centre      Spares taken                  Distance    Wire    Observed through
       (um)                                      (um, max)   (um)
=====  ==========  ============================  ==========  ======  =====================
g05    9.6, 9.6    2 NAND2                       19.6        45      irq_reg
g11    1.9, 26.6   2 NAND2, 1 NOR2               19.3        70      rdata_reg
g12    26.6, 26.6  2 INV, 2 NAND2, 2 NOR2        24.5        266     irq_reg, new flops
g13    60.5, 26.6  1 NAND2                       39.6        32      new flops
g18    9.5, 43.6   3 NAND2, 3 NOR2               15.2        259     rdata_reg
g19    43.6, 43.6  2 INV, 2 NAND2, 2 NOR2        35.0        138     rdata_reg, new flops
g24    29.1, 47.1  2 INV, 2 NAND2, 2 NOR2,       23.6        269     rdata_reg, new flops
                   1 OAI22, 2 DFF
g25    23.8, 60.7  2 INV, 2 NAND2, 2 NOR2        31.2        218     rdata_reg, new flops
g35    22.1, 78.7  2 NAND2, 2 NOR2               29.7        90      rdata_reg
g36    18.3, 94.0  1 NAND2                       24.1        18      rdata_reg
=====  ==========  ============================  ==========  ======  =====================

The wire is the sum of the spare table's estimates for the group's cells,
1,405 um in all; the router laid 2,301 um on the 84 nets that it routed
again. The patch's anchors, the register block's access registers (near
6, 44 um), its copy registers (near 31, 28 um) and the read data registers of bits 0
and 12 (18.7, 52.6 and 23.8, 32.7 um), lie 30 um apart, and the rich group
beside the access registers (g18) holds three NAND2 and three NOR2. So
later cells take spares up to 39.6 um from their first places, in ten
groups. The patch taps the reset at the leaf buffer of its tree
(``ctl_rest_u_rst_reg``), never at the synchronizer itself.

Clocks of the new flops
-----------------------

The plan takes each new flop's clock from the leaf net of the nearest flop
on the same clock net of the new synthesized netlist. Both new flops stand
in g24 and take ``clknet_leaf_5__12336_``, the leaf of ``u_csr.host_req``
11.5 um away, which clocked the reset synchronizer before this change and
now has 20 sinks again.

=====================================  =============  =============
Figure                                 Expected       Measured
=====================================  =============  =============
Arrival at the new flops, SS           the leaf's     193.8 ps (u_csr.host_req 193.5)
reg_clk skew, SS (own check)           about 9.9 ps   36.0 ps
Hold into the new flops, FF            far above 5    +44.9 and +105.2 ps
Clock power of both, workload (TT)     3 uW           0.59 uW
=====================================  =============  =============

The new flops stand 0.3 ps after their leaf's own register. reg_clk's
skew of 36.0 ps comes from the reset synchronizer, which takes its clock one
level up the tree (below), and not from the new flops. The arrivals are the
flow's final clock arrivals at SS, the hold figures come from OpenSTA on the
sign-off command's FF parasitics of the release run, and the power from its
workload run. The clock power is below the plan's estimate because that estimate took a free-running flop at
rx_clk, while reg_clk runs at a quarter of its rate.

The new flops are not scan flops. Of the 42 patch gates, 12 are observed
only through them (the copy-end condition and the CONFIG_DONE set and clear
terms), and their stuck-at faults, with those on the two flops' D, CLK and
QN pins, are not reached by the chains. The other 30 are observed through
the scan flops ``rdata_reg[0]``, ``rdata_reg[12]`` and ``irq_reg``, but those
that need CONFIG_DONE at 1 can't be set from the chains either.

Register port
-------------

Release 1.4 left the register port's late clock-to-output at 513.5 ps at SS
by the views' read-back, against a target of 500 ps, after six structures.
reg_clk's tree reached the reset synchronizer, whose output gates every
port output through one INVx6, after four buffer levels. The seventh
structure is in metal: both synchronizer flops take their clock from
``clknet_3_0__f__12336_``, the net above their leaf buffer
(flow/settings/metal.tcl, METAL_RESET_SYNC_LEVELS 1).

==========================================  =============  =============
Figure                                      Release 1.4    Release 1.5
==========================================  =============  =============
Clock arrival at the synchronizer, SS       191.6 ps       159.5 ps
Late clock-to-output, SS, views             513.5 ps       475.4 ps
Late clock-to-output, FF, views             270.1 ps       247.0 ps
Early clock-to-output, SS, views            340.4 ps       343.6 ps
Hold, synchronizer's second stage, FF       19.0 ps        19.5 ps
Hold, synchronizer to u_csr.cfg_req, FF     83.8 ps        66.9 ps
==========================================  =============  =============

The synchronizer's asynchronous set takes reg_rst_n, whose release is
bounded by 4 ns ignoring clock latency (recovery) and whose removal is a
false path in both modes' constraints, since the two flops synchronize the
release. Neither check therefore moves with the clock. The hold figures come
from OpenSTA on the sign-off command's FF parasitics of each release run.

Layouts
-------

Every layout started from release 1.4's rebuilt database. Each was judged on
the router's report and the sign-off command's partial checks (frozen,
equivalence, slack, clocks), and the port on OpenSTA with the sign-off
command's SS parasitics, which reads about 15 ps above the views' figure.

====  =====================================================================  ======  =====  ======  =============
Run   Change                                                                 Spares  Wire   Hold    Port (ps)
                                                                                     (um)   FF
====  =====================================================================  ======  =====  ======  =============
M1    first patch: 49 gates, first places by averaging, the reset tapped at  51      3,431  not     not timed
      the synchronizer's own output                                                         timed
M2    taps only at the leaves of a buffered net; cones of the new flops cut  41      2,649  +5.57   528.5
      at proven start nets (39 gates)
M3    M2 with the synchronizer one level up                                  41      2,767  +5.42   490.4
M4    spares taken one node at a time, the others' places following          41      2,462  +5.46   490.3
      (probe run on 9e2eee8)
R1    M4 on the constraints with the shift output budget (42 gates),         44      2,328  +5.52   475.4 (views)
      release run on ec0c24c
R2    R1 with the new flops on a register leaf, release run on 6f21fd4       44      2,301  +5.65   475.4 (views)
====  =====================================================================  ======  =====  ======  =============

M1 failed the stage's limit check: the synchronizer's output net, its port
inverter, its other buffer and four patch pins were at 346.9 ps of slew
against 320 ps, since the patch loaded the single-drive DFFASRHQNx1 that
also times the port. From M2 on, the patch taps a net only at a copy that
feeds no further buffer. Cutting the changed inputs' old cones at start
nets as well gave 79 gates instead of 49, since synthesis could then no
longer see that the address decodes exclude each other, so cuts apply to
the new flops' cones alone. Reusing start nets for nodes of the synthesized
patch found none and was dropped. Taking spares one node at a time cut the
estimated wire from about 2,000 to 1,589 um.

R1 passed the whole sign-off (29 checks, 1,583 s), but its new flops took
their clock from the net of the host access clock gate, which the tree
feeds from above the leaves, so they were clocked 29 ps before the register
block's mean arrival. The plan asks for a leaf, so R2 takes the peers from
flops alone, and R2 is the release.

Routing
-------

The stage took the 44 spares off their tie nets, wired 42 gates and two
flops, reconnected the D inputs of ``rdata_reg[0]``, ``rdata_reg[12]`` and
``irq_reg`` and the clock pins of the synchronizer's two flops, and routed
84 nets again: 44 new ones, one on each used spare's output, 10 tie nets
that lost pins, two clock nets (the synchronizer's new one, and its old leaf,
which now clocks the new flops), and 28 start nets, the three old D inputs
among them, which lost a pin or gained a patch pin.
The global router laid 2,301 um on them, and detailed routing ended with 0
violations in one second. The sign-off command counts 84 nets rerouted, and
the routed wire grew by 1,209 um in all (263,405.6 against 262,196.6 um).

The routed shapes by layer against the start (doc/metal_layers.rst, ``make
metal_layers``) changed on the vias from V1 to V6 and on the metals from M2
to M7, and not on M1, M8, M9 or the power grid. A re-spin therefore cuts
twelve masks, V1 and M2 to M7 with their vias, and no base layer:

.. include:: ../doc/metal_layers.rst
   :start-line: 8


Release 1.4 and 1.5 by check
----------------------------

From the two release runs' reports (``scripts/compare_signoff.py``, 1.4 on
commit 8f1657e and 1.5 on commit 6f21fd4). The frozen check's figures of
release 1.4 count against release 1.3's layout, a new layout from synthesis.

============  =====  ======  ========  ========
Check         Mode   Corner  1.4 (ps)  1.5 (ps)
============  =====  ======  ========  ========
setup         func   SS      +106.6    +106.6
setup         func   FF      +414.6    +414.6
setup         shift  SS      +1474.6   +1474.6
setup         shift  FF      +1750.3   +1750.3
hold          func   SS      +26.1     +26.1
hold          func   FF      +5.6      +5.6
hold          shift  SS      +26.1     +26.0
hold          shift  FF      +6.0      +5.8
recovery      func   SS      +792.7    +791.3
recovery      func   FF      +867.6    +867.0
recovery      shift  SS      +792.7    +791.3
recovery      shift  FF      +867.6    +867.0
output_setup  func   SS      +337.4    +337.3
output_setup  func   FF      +464.4    +464.0
output_setup  shift  SS      +7589.3   +7590.5
output_setup  shift  FF      +7787.4   +7787.3
output_hold   func   SS      +119.1    +118.9
output_hold   func   FF      +52.2     +51.7
output_hold   shift  SS      +155.3    +109.1
output_hold   shift  FF      +65.4     +44.9
============  =====  ======  ========  ========

==================  ==================  ==================
Figure              Release 1.4         Release 1.5
==================  ==================  ==================
synth_cells         35281               35719
cell_area_um2       7246.2              7246.2
wire_length_um      262196.6            263405.6
setup_slack_ns      0.10659             0.106559
hold_slack_ns       0.005575            0.005649
timed_endpoints     49368               49539
excepted_endpoints  1595                1428
power_mw            31.631              31.632
ir_drop_pct         0.766               0.766
cells_added         2004                0
cells_removed       1134                0
cells_resized       1473                0
cells_moved         35693               0
nets_rerouted       39593               84
==================  ==================  ==================

Every check of the sign-off command passed in both runs. Hold in shift at
the client outputs fell from +65.4 to +44.9 ps at FF because those outputs
are now timed against scan_clk's 2 ns budget in shift (constraints notes,
section False paths inside one clock), not because of the patch. The own
checks agree with release 1.4 but for reg_clk's and scan_clk's skew (9.9 to
36.0 ps and 48.7 to 55.8 ps at SS), which the synchronizer's earlier clock
sets, and the register port's outputs (513.5 to 475.4 ps). Synthesis of this
RTL gives 35,719 cells against 35,281, since the flow constraints' shift
budget on the hub and host outputs makes synthesis build the paths to them
anew; only the patch's endpoints differ in function.

Not done
--------

The new flops stay out of the scan chains, as above. The scan enable's
tree (finding R-1.4-B) keeps its 584 buffers, since the base layers are
frozen. No hold or setup miss called for spare buffers, and no antenna rule
could be checked, since the kit's technology LEF has none.
