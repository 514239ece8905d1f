Release 1.8.1: the register port's clock-to-output by an ECO round
===================================================================

Release 1.8.1 is the 2:1 block, ``caracal_frm``, on commit 939ddb0: release
1.8's routed layout with an ECO round that holds the register port outputs to
the grade's late clock-to-output. The RTL, the square and every flow stage
before the round are release 1.8's. The release run was ``make
signoff_outline THREADS=8`` in a fresh clone beside the project's lock, with
an empty build folder, an empty HOME and ``--record`` (1,876 s)::

    SIGNOFF PASS caracal_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpts are in runs/24_release_signoff.txt. Figures below come from that
run unless a line names another.

The miss
--------

Release 1.8's release run on a8ced10 gave the register port outputs a late
clock-to-output at SS of 506.42 ps on the layout and 506.60 ps in the
model, at ``csr_irq``, against the grade's 500 ps (release history, section
Release 1.6: line clock at 1.25 GHz); the requirement's 2.0 ns was met. The
flow of b213e58 rebuilt that layout bit for bit (final DEF cadc9aff...), and
its read-back gave these late figures at SS, clock at the block's pin, no
driving cells:

=============== ========
Output          Late, ps
=============== ========
csr_irq         506.4
csr_ack         495.6
csr_rdata[31]   489.6
csr_rdata[28]   486.4
csr_rdata[29]   485.7
=============== ========

So the whole port stood within 15 ps of the target, and csr_irq over it.

Cause. The latest path to every register port output starts at the
register block's reset synchronizer, which gates each output, since the
outputs are 0 while the reg domain is in reset (interface specification,
section Register port). In the flow's own timing of the final layout
(8_final, its extraction, reg_clk driven by BUFx2), csr_irq's path was:

===================================================== ======== ========
Stage                                                 Delay    Arrival
===================================================== ======== ========
reg_clk tree to the synchronizer (early branch)       164.4    164.4
``u_rst_reg.reset`` DFFASRHQNx1 (RVT), 7.8 fF, QN     145.6    309.9
port branch inverter INVx6, 34 loads, 38.0 fF         86.1     396.0
port gate NOR2x1 (``_36382_``)                        47.7     443.7
output buffer BUFx2 (``output319``), 13.7 fF          71.9     515.6
wire to the pin                                       7.9      523.5
===================================================== ======== ========

The synchronizer is the kit's only flop with an asynchronous set and reset,
in one drive, and its output took 146 ps with a slew of 110 ps. csr_irq's
gate and buffer stand 15 um east of the other 33 port gates, towards
``irq_reg`` at (30.3, 42.1) um, so the buffer drives 28 um of wire to the
pin at (0, 18.1) um. The flow's constraints give the register port outputs
the requirement's 2 ns from the registers' mean arrival, where this path
had +1,631 ps of slack, so no repair step had looked at it. The first
release run of nearly the same RTL (0b4da09) gave 467.1 ps, with another
placement of the same path.

Trials
------

Each trial loaded release 1.8's final database and its extraction, replaced
the register port outputs' late budget against reg_clk by one counted from
reg_clk's edge at its pin, ran the flow's setup repair with a margin, and
legalized and timed again on global-route estimates, without routing; the
trials were one-off scripts outside the project, and the round that was
kept is flow/eco.tcl. The
required arrival is the budget less the 30 ps of setup uncertainty, in the
flow's constraints, which count reg_clk's driver (about 17 ps more than the
views' figures):

================ ======== ======= ==========================
Required arrival Margin   Cells   Worst port after, estimate
================ ======== ======= ==========================
480 ps           0        1       494.4 ps (csr_irq)
450 ps           0        6       467.2 ps (csr_rdata[5])
470 ps           50 ps    49      441.9 ps (csr_rdata[11])
================ ======== ======= ==========================

In the first the repair put the synchronizer on LVT, in the second on SLVT
with five output buffers on LVT. None inserted or moved a cell, and the port
branch inverter kept its size, as the flow marks it. The last holds the
port to the route margin that every other path of the round gets, and is
the round that was kept.

The ECO round
-------------

``flow/eco.tcl`` (stage 9_eco) replaces, for its own repair only, the
register port outputs' late budget against reg_clk with
ECO_REGISTER_PORT_BUDGET, 500 ps from reg_clk's edge at its pin
(flow/settings/eco_round.tcl); the timer takes the 30 ps of setup
uncertainty off it and the repair the route margin of 50 ps. Their early
budget and their budget against scan_clk stay the constraints'. The round
repairs setup and any hold miss, legalizes, routes again only the nets of
changed cells, places fill and extracts. On release 1.8's final layout it:

* swapped 49 cells to another threshold flavour of the same footprint: the
  synchronizer to SLVT, and port gates and output buffers to LVT and SLVT;
  126 fill cells beside them took the same flavour; it inserted, removed
  and moved no cell;
* took the wires off the 109 nets of the changed cells and routed them
  again, with no marker left (the sign-off command counts 59 nets whose
  wires differ from the start's);
* gave the register port outputs 420.4 ps at most in the flow's own
  constraints, and left every other slack of its report as it was (rx_clk
  setup at SS +68.1 ps, hold at FF +10.3 ps).

Its read-back gave, at SS: late clock-to-output 403.3 ps at
``csr_rdata[14]`` and 395.4 ps at csr_irq; the early one fell from 340.7 ps
to 302.0 ps (``csr_rdata[3]``), against a hold budget of 0 at the chip.
The 2:1 block now hands off 9_eco; the square still hands off 8_final.

Sign-off's frozen check starts from release 1.8's final DEF, which make
confirms by its SHA-256 before the copy (``make eco_round_start``), and
keeps logic, placement, clock tree, ports, pins, pin order and outline. Run
alone on the ECO layout before the release run, it passed its 7 items.

Check of the grade
------------------

``make check_port_timing`` holds every register port output's late
clock-to-output at SS, from the read-back's figures, to 500 ps. On release
1.8's rebuilt layout it failed::

    FAIL  register port clock-to-output at SS: worst 506.4 ps at csr_irq over 34 outputs (limit 500), 1 over

and on the ECO layout in the release run it passed::

    PASS  register port clock-to-output at SS: worst 403.3 ps at csr_rdata[14] over 34 outputs (limit 500), 0 over

Those figures of release 1.8 are the check's failing case in tests/cases,
with a second case cut before its closing line.

Sign-off figures
----------------

Release 1.8's figures are from its release run on a8ced10, except the
early clock-to-output, which is from its layout rebuilt at b213e58. The
sign-off command's frozen check counted 49 cells resized, none added,
removed or moved, and 59 nets routed again.

====================================== ================ ================
Figure                                 Release 1.8      Release 1.8.1
====================================== ================ ================
Sign-off                               SIGNOFF PASS, 29 SIGNOFF PASS, 29
Setup, func, SS                        +73.9 ps         +76.5 ps
Hold, both modes, FF                   +10.0 ps         +10.0 ps
Register port late clock-to-out, SS    506.4 ps         403.3 ps
Register port early clock-to-out, SS   340.7 ps         302.0 ps
Client late clock-to-out, SS           493.2 ps         492.3 ps
Workload power at 800 ps               33.46 mW         33.46 mW
Leakage (in the power report)          0.2813 mW        0.2815 mW
SLVT share                             1.7% (675)       1.8% (688)
Hold buffers                           901, 0.94%       901, 0.94%
Cell area with spares                  7,267.3 um2      7,267.3 um2
Skew, worst domain (scan_clk, SS)      71.9 ps          71.9 ps
Static IR drop                         0.83%            0.83%
Mutants caught                         30/30, 19/20     30/30, 19/20
====================================== ================ ================

The worst setup path at SS is now line_data[118]'s input path into
``u_line_in``; the flow's own report of the round moved no slack outside
the register port, and release 1.8's sign-off paths were not compared one
by one. The hold report counts the same 901 hold buffers, of which 755 now
count in shift at FF against 752.

The run table's rows ``eco_trial_480``, ``eco_trial_450``,
``eco_round_18``, ``release_181`` and ``square_rtl_retry`` hold these
runs.

The square
----------

The square's layout was not laid out again. The flow of b213e58 rebuilt
release 1.8's square bit for bit (final DEF 6122ad3c...), and the sign-off
command's ``rtl`` check alone on it (``--only rtl``) failed as before: it
finds 2,767 registers of the RTL without a partner in the final netlist,
from u_frm.u_fifo, u_frm.u_egress and part of u_frm.u_csr, and as many of
the netlist's without one. ``make check_port_timing OUTLINE=square`` on
that layout passed (470.2 ps at ``csr_rdata[5]``, 0 of 34 over). The
square's synthesized netlist names its cells
without the wrapper's ``u_frm.`` prefix, as it did in the releases whose
``rtl`` check passed; the cause in the command was not found. The
``tool:`` row in signoff/pending stands.
