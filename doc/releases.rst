Caracal-FRM release history
===========================

Caracal-FRM, the twelve-port OTU2e receive framer and 10GBASE-R demapper,
has been signed off in nine releases of the 2:1 block ``caracal_frm``, and
release 1.7 signs off release 1.6's block in a square outline as
``caracal_frm_square``. Release 1.8 of the square is not signed off.
Releases are named by their commits, and the
repository holds no tags. This history keeps what each release changed, its
targets against the release before, its release run's figures and what it
closed. Every figure names the run and commit that gave it.

Releases
--------

+----------+-----------+------------------------------------------------------+
| Release  | Commit    | What it is                                           |
+==========+===========+======================================================+
| 1.8.1    | 939ddb0   | the 2:1 block alone: an ECO round on release 1.8's   |
|          |           | routed layout that holds the register port outputs   |
|          |           | to the grade's late clock-to-output                  |
+----------+-----------+------------------------------------------------------+
| 1.8      | a8ced10,  | the rate FIFO's margin, reset events set once, the   |
|          | square    | branch cells in the hold count; both outlines laid   |
|          | 9fe2cc2   | out again; the square not signed off (a 'tool:' row) |
+----------+-----------+------------------------------------------------------+
| 1.7      | fbabab2   | release 1.6's block in a square outline,             |
|          |           | caracal_frm_square, from synthesis; the 2:1 block    |
|          |           | stays release 1.6                                    |
+----------+-----------+------------------------------------------------------+
| 1.6      | 1c74717   | release 1.5's function and pins, rx_clk at 800 ps: a |
|          |           | new layout from synthesis in release 1.5's           |
|          |           | footprint, with the RTL changes for the line clock   |
+----------+-----------+------------------------------------------------------+
| 1.5      | 6f21fd4   | revision 03 (CONFIG_DONE), a change of function in   |
|          |           | metal alone on release 1.4's routed layout from its  |
|          |           | spare cells; the register port's reset synchronizer  |
|          |           | one level up its clock tree                          |
+----------+-----------+------------------------------------------------------+
| 1.4      | 8f1657e   | release 1.3's function from synthesis in release     |
|          |           | 1.3's footprint: spare cells, setup margin back,     |
|          |           | trees by place on the control nets                   |
+----------+-----------+------------------------------------------------------+
| 1.3      | fd54574   | release 1.2's function from synthesis in release     |
|          |           | 1.2's footprint: less power and area, fewer hold     |
|          |           | buffers                                              |
+----------+-----------+------------------------------------------------------+
| 1.2      | 4534dfe   | multiframe alignment supervision, a change of        |
|          |           | function on release 1.1's routed layout              |
+----------+-----------+------------------------------------------------------+
| 1.1      | 5746356   | the aligner's shifters rewritten, proven equal to    |
|          |           | 1.0's RTL, laid out again; CI in about 10 minutes    |
+----------+-----------+------------------------------------------------------+
| 1.0      | 63881a1   | the first signed-off layout                          |
+----------+-----------+------------------------------------------------------+

Rebuilds
--------

releases.tsv lists each release with its commit, the full SHA-256 of its
release run's final DEF, the thread count of that run, the make target that
rebuilds it (``gds``, and ``gds OUTLINE=square`` for the square's releases), the
design and the DEF.
``make release_def RELEASE=1.2`` rebuilds release 1.2 from its own commit in
build/release_1.2, in a clean environment at that thread count, and stops
unless the final DEF has that SHA-256. Every release was rebuilt so after release 1.7's release run, one after the
other at eight threads, in a clean clone with an empty HOME: releases 1.0
to 1.6 from commit fbabab2, partly side by side with the release run, and
release 1.7 from commit f8934fa, which adds its row (run table row
rebuild_releases_17). Each ended with ``release_def: the rebuilt final DEF
is release 1.x's``:

+---------+-------------+------------------------------------------+---------+-------+
| Release | Final DEF   | Rebuilt by                               | Threads | Time  |
|         | SHA-256     |                                          |         |       |
+=========+=============+==========================================+=========+=======+
| 1.7     | 4bfd57dc... | ``make release_def RELEASE=1.7``         | 8       | 406 s |
+---------+-------------+------------------------------------------+---------+-------+
| 1.6     | b0556a80... | ``make release_def RELEASE=1.6``         | 8       | 476 s |
+---------+-------------+------------------------------------------+---------+-------+
| 1.5     | 12f52f08... | ``make release_def RELEASE=1.5``, which  | 8       | 765 s |
|         |             | rebuilds release 1.4 first               |         |       |
+---------+-------------+------------------------------------------+---------+-------+
| 1.4     | f57f9d6b... | ``make release_def RELEASE=1.4``         | 8       | 569 s |
+---------+-------------+------------------------------------------+---------+-------+
| 1.3     | e960a1d2... | ``make release_def RELEASE=1.3``         | 8       | 558 s |
+---------+-------------+------------------------------------------+---------+-------+
| 1.2     | f85dd330... | ``make release_def RELEASE=1.2``, which  | 8       | 652 s |
|         |             | rebuilds release 1.1 first               |         |       |
+---------+-------------+------------------------------------------+---------+-------+
| 1.1     | e85305c4... | ``make release_def RELEASE=1.1``         | 8       | 219 s |
+---------+-------------+------------------------------------------+---------+-------+
| 1.0     | 9b15cdc0... | ``make release_def RELEASE=1.0``         | 8       | 206 s |
+---------+-------------+------------------------------------------+---------+-------+

The times are longer than the table below, since the rebuilds shared the
machine with the release run. Release 1.7's release run also rebuilt
release 1.5 (``make footprint``, for the 2:1 block's frozen check) and the
2:1 block at the head to release 1.6's SHA-256.

After release 1.6's release run the same rebuilds ran one after the other
at eight threads, on a machine without other work, in a clean clone of commit fb69704 with an empty HOME (run table row
rebuild_releases_29):

+---------+-------------+------------------------------------------+---------+-------+
| Release | Final DEF   | Rebuilt by                               | Threads | Time  |
|         | SHA-256     |                                          |         |       |
+=========+=============+==========================================+=========+=======+
| 1.6     | b0556a80... | ``make release_def RELEASE=1.6``         | 8       | 209 s |
+---------+-------------+------------------------------------------+---------+-------+
| 1.5     | 12f52f08... | ``make release_def RELEASE=1.5``, which  | 8       | 278 s |
|         |             | rebuilds release 1.4 first (``make       |         |       |
|         |             | metal_start`` of commit 6f21fd4); also   |         |       |
|         |             | ``make footprint`` in release 1.6's      |         |       |
|         |             | release run                              |         |       |
+---------+-------------+------------------------------------------+---------+-------+
| 1.4     | f57f9d6b... | ``make release_def RELEASE=1.4``         | 8       | 195 s |
+---------+-------------+------------------------------------------+---------+-------+
| 1.3     | e960a1d2... | ``make release_def RELEASE=1.3``         | 8       | 196 s |
+---------+-------------+------------------------------------------+---------+-------+
| 1.2     | f85dd330... | ``make release_def RELEASE=1.2``, which  | 8       | 267 s |
|         |             | rebuilds release 1.1 first (``make       |         |       |
|         |             | eco_start`` of commit 4534dfe)           |         |       |
+---------+-------------+------------------------------------------+---------+-------+
| 1.1     | e85305c4... | ``make release_def RELEASE=1.1``         | 8       | 91 s  |
+---------+-------------+------------------------------------------+---------+-------+
| 1.0     | 9b15cdc0... | ``make release_def RELEASE=1.0``         | 8       | 91 s  |
+---------+-------------+------------------------------------------+---------+-------+

Release 1.6's final DEF has the SHA-256 b0556a80... (releases.tsv), the same
in its release run, in a build of the same commit in the working checkout,
and in the rebuild above.

Only the first eight digits of release 1.0's SHA-256 (9b15cdc0) were on
record, in the run table. The full SHA-256 in releases.tsv is the one that
its first rebuild gave, and it begins with those digits.

Release 1.8.1: the register port's clock-to-output by an ECO round
-------------------------------------------------------------------

Release 1.8.1 is commit 939ddb0, for ``caracal_frm`` alone: release 1.8's
RTL and routed layout with an ECO round behind it (``make eco``,
flow/eco.tcl). The square stays at release 1.8.

* The round times the register port outputs against 500 ps from reg_clk's
  edge at the block's pin, the grade's late clock-to-output, where the
  constraints give them the requirement's 2 ns, and repairs them with the
  route margin. It swapped 49 cells to a faster flavour of the same
  footprint in place: the register block's reset synchronizer, which gates
  every register port output, and the port gates and output buffers. It
  added, removed and moved no cell, and routed the changed nets again.
* The 2:1 block hands off the round's layout (9_eco). Sign-off's frozen
  check starts from release 1.8's final DEF, which ``make
  eco_round_start`` confirms by its SHA-256, and keeps logic, placement,
  clock tree, ports, pins, pin order and outline; release 1.8 kept release
  1.5's footprint.
* ``make check_port_timing`` fails when any register port output's late
  clock-to-output at SS is over 500 ps. It fails on release 1.8's layout
  (506.4 ps at csr_irq, its failing case in tests/cases) and passes on
  release 1.8.1's.

The release run, ``make signoff_outline THREADS=8`` in a fresh clone with
an empty build folder, an empty HOME and ``--record``, took 1,876 s::

    SIGNOFF PASS caracal_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against release 1.8's release run: register port late clock-to-output at SS
403.3 ps (``csr_rdata[14]``) against 506.4 ps, setup +76.5 ps against
+73.9 ps, hold +10.0 ps at FF as before, SLVT share 1.8% against 1.7%, and
the same 901 hold buffers, 33.46 mW and 7,267.3 um2. Figures are in the
README and in the run record "Release 1.8.1: the register port's
clock-to-output by an ECO round", excerpts in runs/24_release_signoff.txt.
The final DEF has the SHA-256 f51dccc3... (releases.tsv), and ``make
wide_layout`` holds the head to it. The square's ``rtl`` check, run alone
again on release 1.8's square rebuilt bit for bit, failed as before and
stays a 'tool:' row.

Release 1.8: rate FIFO margin, reset events and the hold-cell count
-------------------------------------------------------------------

Release 1.8 is commit a8ced10 for ``caracal_frm`` and commit 9fe2cc2 for
``caracal_frm_square``, with the same RTL. It changes the function where
release 1.7 lost payload or an event:

* The rate FIFO holds its fill clear of both ends for every port in frame
  (plan, section frm_egress): the NCO steps at 33/32 of its increment while
  a row's payload arrives and at 39/64 in the gap, the loop's error is the
  fill less the NCO phase, a starting port's NCO runs once LOOP_TARGET words
  are in the FIFO, LOOP_TARGET's reset value is 6 (LOOP_CONFIG 00090E06),
  and a port that loses frame stops once its FIFO is empty and starts again
  at its first row start in frame. The interface specification states the
  conditions and the hub's allowed lateness (36 rx_clk cycles).
* RX_RESET_SEEN and CL_RESET_SEEN are set once for each reset of their
  domain, so a clear written in the bit's first cycle takes effect.
* The hold-buffer check, the hold report and the layout comparison count the
  branch step's ``hold_branchN`` cells with the ``holdN`` buffers.
* The square's clock tree stage repairs slew after hold repair.
* The interface specification states the client bus at a cl reset and the
  eleven rules that a reader had to guess (Framing, Register port,
  PORT_STATUS, DOMAIN_STATUS, counters, Resets).

Both outlines were laid out again from synthesis and run through sign-off,
each in a fresh clone with an empty build folder and an empty HOME, with
``make signoff_outline THREADS=8`` and ``--record``::

    SIGNOFF PASS caracal_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL caracal_frm_square (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 2:1 block's run took 2,270 s on a8ced10, the square's 1,711 s on
9fe2cc2. The square's ``rtl`` check pairs none of the egress's and the
FIFO's registers with the final netlist's, while the project's own proof
finds the RTL and the final netlist equal; it stands in signoff/pending as a
'tool:' row, and the square's release 1.8 is not signed off (release 1.7 is
its last signed-off release). The flow of 9fe2cc2 gives the 2:1 block's final DEF of a8ced10 bit
for bit (cadc9aff..., releases.tsv), so ``make wide_layout`` holds the head
to release 1.8. Figures are in the README and in the run record "Release
1.8: rate FIFO margin, reset events and the hold-cell count", excerpts in
runs/23_release_signoff.txt. The 2:1 block's register port late
clock-to-output was 506.4 ps at csr_irq, over release 1.6's grade target
of 500 ps (the requirement is 2.0 ns); release 1.8.1 brings it to 403.3 ps.
Releases 1.0 to 1.7 were not rebuilt after release 1.8.

Release 1.7: the block in a square outline
------------------------------------------

.. image:: layout_square.png
   :width: 400
   :alt: Layout of caracal_frm_square, release 1.7

Release 1.7 is commit fbabab2. ``caracal_frm_square`` is release 1.6's block
in a 1:1 outline (plan, section The square outline): die 134.568 x 134.460
um, 18,094.0 um2, 490 rows at 50.0% starting utilization, the FIFO macros in
one row on the north edge and the TTI and counter SRAMs under its west end,
south pins at 0.480 um and west pins at 0.384 um (doc/pins_square.rst,
generated by ``make pin_table OUTLINE=square``). ``make gds OUTLINE=square``
builds it in build/square. The picture is drawn by ``make picture
OUTLINE=square`` from the final DEF of the release run.

Its release run (``make signoff THREADS=8`` in a fresh clone with an empty
build folder and an empty HOME, 6,210 s) rebuilt the 2:1 block at the
commit to release 1.6's final DEF, signed it off again and signed off the
square from synthesis, each with ``--record``::

    SIGNOFF PASS caracal_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS caracal_frm_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The square's figures against release 1.7's targets are in the README and
the run record "Release 1.7: the block in a square outline", with the
excerpts in runs/22_release_signoff.txt: setup +151.9 ps and hold +9.2 ps
at sign-off, 503 hold buffers, 33.04 mW, 7,143.0 um2 of cells, 123.78 Gb/s
at 800 and 941 ps. Every target is met but one: the square's own mutant
draw caught 26 of 30 and 19 of 20, under release 1.6's 28 of 30.

What changed, beside the outline and its settings:

* One flow for two outlines (``OUTLINE``), the cell named
  ``caracal_frm_square`` in every view, the floorplan check per outline, and
  the macro plans compared at placement (``make plan_compare``, runs of
  commit dadfd0a: first-route overflow 736 tracks for ``fifo_row`` against
  4,737 for ``fifo_block``).
* The square's last hold round reads the constraints again on sign-off's
  parasitics with a 9 ps margin (R-1.6-B), and puts its cells for ends
  within 250 ps of setup on their short branch (R-1.6-A, open in part).
* ``make wide_layout`` holds the 2:1 block to release 1.6's DEF, seen to
  fail on a changed placement setting, and its comparison has a failing
  case in CI (SQ-2, R-1.7-C).
* The TTI clear address survivor is proved to show at no pin of its
  wrapper (``make tti_clear``, R-1.7-B), and two of release 1.6's three
  survivors are caught by the bench.
* The views' clock-to-output against the derated layout is given for both
  outlines in the integration notes (R-1.6-D), and the README is short,
  with this history (R-1.7-A).

Before its release run the square had an unrecorded sign-off on commit
be8a7e6 (``make signoff_outline OUTLINE=square SIGNOFF_RECORD=``, 22 min,
excerpt in runs/22_square_signoff_unrecorded.txt): 28 checks passed and
only ``record`` failed, with setup +124.0 ps, hold +9.2 ps, 33.04 mW and
7,142.8 um2.

Release 1.6: line clock at 1.25 GHz
-----------------------------------

Release 1.6 is commit 1c74717: release 1.5's function (register map revision
03, ID 46524D03) and pins, synthesized and laid out anew with rx_clk timed
at 800 ps in release 1.5's footprint. A clean whole sign-off run on it
(``make signoff``, from a fresh checkout with an empty build folder and an
empty HOME) gave SIGNOFF PASS, with 29 checks passed and antenna, rebuilt,
levels, faults and record not applicable, in 1,728 s. The lock passed with
the locked testbench and limits, the frozen check held ports, pins, pin
order and outline to release 1.5's final DEF, rebuilt in the same run from
its own commit, and the sign-off command's equivalence check and gate-level
runs passed on the final netlist. Every own script passed in the same run:
skew, insertion delay, SLVT share, hold buffers, utilization, scan balance,
the spare map and picture, the stitched equivalence, the scan shift and
four-state runs on the final netlist, and the read-back of every hand-off
view (run record "Release 1.6: line clock at 1.25 GHz", excerpts in
runs/21_release_signoff.txt). The layout picture doc/layout.png is drawn
from the final DEF of that run by ``make picture`` (scripts/picture.tcl),
and doc/spare_map.png marks the spare cells' groups on the same layout
(``make spare_picture``). Release 1.6 uses none of them.

The locked limits give rx_clk 0.800 ns in func, with the same uncertainties,
and a second payload goal, the least client payload of every bench run that
reports one. The testbench, locked at the state of the previous work, runs
the workload at 800 ps (``+test=workload``, the power workload) and at 941
ps (``+period_ns=0.941 +test=line_rate``). The sign-off and flow constraints
take rx_clk at 800 ps, with the rx_rst_n bound and the crossings' bounds,
and the flow's ``RX_CLK_PERIOD_PS`` is 800 by default.

The RTL changes, each with its latency in the interface specification and
its reason in the run records "Line clock at 1.25 GHz: first placement" and
"Release 1.6: line clock at 1.25 GHz", are these:

* The slot error crosses to reg_clk by a request held until the register
  domain acknowledges it, so the start-up error is no longer lost at 800 ps
  (R-G-A).
* The rx reset reaches only control state, 2,617 of 9,134 rx registers,
  through a registered copy in each unit placed among its loads (R-G-B).
* The counter update selects the upper bits' increment by the low byte's
  carry, registered with the read word (SG-1).
* The hunt's match gate opens on registered flags, the overhead unit writes
  its BIP-8 counts back at t+4, and the FIFO write side takes a registered
  one-hot port number.

At placement at 800 ps no rx_clk endpoint misses, against 17 on release
1.5's RTL, and one is below +50 ps, in a class that no change touched. The
layout keeps release 1.5's pins and outline and changes the base layers. It
has scan spare flops (R-1.5-A), a clock leaf of its own for the register
port's reset synchronizer (R-1.5-C), a scan enable tree sized by load count
(333 buffers against 584, R-1.4-B), the hub and host inputs timed in shift
against scan_in's budget instead of a false path, hold repair with the kit's
hold delay cells, and setup repair aimed at +50 ps.

Every figure below comes from the release run on commit 1c74717, or from the
run that its row names.

+------------------------+--------------------------+----------------------------+
| Grade target           | Target                   | Release 1.6                |
+========================+==========================+============================+
| Sign-off               | SIGNOFF PASS in func and | SIGNOFF PASS, 29 checks    |
|                        | shift, SS and FF, rx_clk |                            |
|                        | at 800 ps, lock and      |                            |
|                        | frozen check passing     |                            |
+------------------------+--------------------------+----------------------------+
| Setup, SS, func        | at least +50 ps          | +87.9 ps (counter SRAM     |
|                        |                          | write data)                |
+------------------------+--------------------------+----------------------------+
| Hold, FF, func and     | at least +5 ps           | +10.1 ps in both           |
| shift                  |                          |                            |
+------------------------+--------------------------+----------------------------+
| Hold buffers           | at most 1,000, under 8%  | 832 (709 of them hold      |
|                        | of cell area             | delay cells), 0.85%        |
+------------------------+--------------------------+----------------------------+
| Power, workload at 800 | at most 35.0 mW          | 33.24 mW; clock network    |
| ps                     |                          | 4.29 mW against about 4.18 |
|                        |                          | mW estimated at the first  |
|                        |                          | placement                  |
+------------------------+--------------------------+----------------------------+
| Cell area with spares  | at most 7,600 um2        | 7,151.2 um2                |
+------------------------+--------------------------+----------------------------+
| Starting utilization   | 50% +-2%                 | 50.2% (5,765.0 um2         |
| in the frozen outline  |                          | synthesized at 800 ps)     |
+------------------------+--------------------------+----------------------------+
| Client payload at 800  | at least 123.0 Gb/s      | 123.782 Gb/s (workload,    |
| and 941 ps             |                          | 800 ps), least of the runs |
|                        |                          | 123.781 Gb/s               |
+------------------------+--------------------------+----------------------------+
| Skew, insertion, SLVT, | 80 ps a domain, 350 ps,  | skew at SS rx_clk 47.6,    |
| IR drop, scan          | 25%, 3%, 16 chains       | cl_clk 30.5, reg_clk 40.5, |
|                        | within 10%               | scan_clk 56.3 ps;          |
|                        |                          | insertion 249.8 and 245.1  |
|                        |                          | ps; SLVT 1.3%; IR drop     |
|                        |                          | 0.87%; 751 to 752 flops a  |
|                        |                          | chain                      |
+------------------------+--------------------------+----------------------------+
| Register port late     | at most 500 ps           | 445.0 ps (views'           |
| clock-to-output, SS    |                          | read-back)                 |
+------------------------+--------------------------+----------------------------+
| Coverage and mutants   | release 1.5's bars       | 99.4% and 98.9%; 28 of 30  |
|                        |                          | and 19 of 20               |
+------------------------+--------------------------+----------------------------+
| Whole bench at 850 ps  | every run                | 12 of 12 pass (simulator,  |
| (R-G-C)                |                          | RTL of b1cc4a2)            |
+------------------------+--------------------------+----------------------------+
| CI                     | within 20 minutes        | 2 min 34 s on commit       |
|                        |                          | 1cb7515, in a clean clone  |
|                        |                          | with an empty HOME         |
+------------------------+--------------------------+----------------------------+

Closed with release 1.6: the grade's targets above, the review findings
R-G-A, R-G-B and R-G-C, the grade's review cases SG-1 to SG-5, and R-1.5-A,
R-1.5-C and R-1.4-B, each with the run that the design review names. Also
closed were the start-up slot error, the setup margin at 800 ps, the scan
enable tree, the new flops outside the chains and the shift inputs' false
path, which were open items. At the release, no locked limit was found to
misstate the requirements, and no sign-off item needed a ``tool:`` row. The
testbench's pending list allows any row, and the project listed none
(tb/pending is absent), since the release run had nothing open.

Slot error events during a handshake are the chosen behaviour, stated in the
interface specification (section Register port), and not a fault. An error
that comes while the previous one is still crossing to reg_clk raises one
more event after it, so a burst of errors can set SLOT_ERROR twice about 24
ns apart, and a host that clears it right after a burst can find it set
again.

Two items that release 1.6 left open have moved on since. The mutant check
of its release run left two new survivors beside ``u_tti_ram.clear_addr[4]``
inverted: bit 105 of the value that the port clear writes into the aligner's
previous word, inverted (frm_align.sv line 72, since the reset of that row
was dropped), and bit 0 of port 4's JC history stuck at 1 (frm_oh.sv line
169). At the release both waited for a better test until the testbench lock
was lifted. The JC vote cases and every port at bit offset 0 now catch them
(testbench notes, section Draw of release 1.6; mutant check of 77069da, 30
of 30 and 19 of 20). The last hold round of release 1.6 keeps 10 ps on
sign-off's parasitics, because sign-off timed a scan_in path 4 ps worse than
the flow's own session, and 832 hold cells stand where 628 sufficed at 6 ps
on a layout that missed the 5 ps target by 2.7 ps at one end (run record
"Release 1.6: line clock at 1.25 GHz", section Layout). The cause of the 4
ps was not found then. It is now (design review, R-1.6-B): the port budgets'
reference register is picked when the constraints are read, before the SPEF.

Release 1.6 against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure in this table comes from the clean whole sign-off run of
release 1.6 on commit 1c74717 (``make signoff``, which records its figures
in runs/signoff.csv): the sign-off command's figures, and the skew,
insertion, SLVT, hold-buffer, utilization and scan figures of the project's
own checks in the same run. Targets are at SS 0.63 V 100 C with 5% OCV, hold
also at FF. The grade's own targets are in the table above.

+------------------------+------------------------+--------------------------------+
| Target                 | Requirement            | Measured                       |
+========================+========================+================================+
| rx_clk, cl_clk,        | 800, 1000, 4000 ps     | setup slack +87.9 ps (func SS, |
| reg_clk                |                        | into the counter SRAM's write  |
|                        |                        | data); in shift the worst is   |
|                        |                        | the rx_rst_n recovery check,   |
|                        |                        | +688.2 ps (SS)                 |
+------------------------+------------------------+--------------------------------+
| Setup and hold         | 30 ps, 10 ps           | in both modes' SDC (sign-off   |
| uncertainty            |                        | sdc check passes)              |
+------------------------+------------------------+--------------------------------+
| Hold, both modes, SS   | met                    | +10.1 ps worst (func and shift |
| and FF                 |                        | at FF), +25.8 ps at SS         |
+------------------------+------------------------+--------------------------------+
| Hold buffers           | under 8% of            | 832, 0.85% (hold report, by    |
|                        | standard-cell area     | mode, domain, corner and path  |
|                        |                        | group, with every scan hop     |
|                        |                        | across clock gates)            |
+------------------------+------------------------+--------------------------------+
| Clock skew per domain  | within 80 ps           | rx_clk 47.6, cl_clk 30.5,      |
|                        |                        | reg_clk 40.5, scan_clk 56.3 ps |
|                        |                        | (SS); the FIFO SRAM write      |
|                        |                        | clocks are the earliest rx_clk |
|                        |                        | pins by design, and the        |
|                        |                        | reg_clk reset synchronizer the |
|                        |                        | earliest reg_clk and scan_clk  |
|                        |                        | pins                           |
+------------------------+------------------------+--------------------------------+
| Insertion delay,       | at most 350 ps         | 250 ps, 245 ps (SS)            |
| rx_clk and cl_clk      |                        |                                |
+------------------------+------------------------+--------------------------------+
| Line input, client     | 380 ps, 400 ps, 2.0 ns | port registers within 42.8 ps  |
| output, register port  | from the mean arrival  | of the mean (sign-off's port   |
|                        |                        | skew); register port outputs   |
|                        |                        | 445.0 ps late clock-to-output  |
|                        |                        | at SS                          |
+------------------------+------------------------+--------------------------------+
| Clock slew             | at most 60 ps at TT    | 38.4 ps                        |
+------------------------+------------------------+--------------------------------+
| SLVT share             | at most 25% of cells   | 1.3%                           |
+------------------------+------------------------+--------------------------------+
| Static IR drop         | within 3% per rail     | 0.87% (6.1 mV), an estimate on |
|                        |                        | the SRAMs' assumed power       |
+------------------------+------------------------+--------------------------------+
| Scan                   | 16 chains within 10%   | 751 to 752 flops, 0.1%, shift  |
|                        |                        | run passes on the final        |
|                        |                        | netlist; the spare flops are   |
|                        |                        | outside the chains             |
+------------------------+------------------------+--------------------------------+
| Outline                | 2:1 at 50% starting    | 189.00 x 95.58 um, 18,064.6    |
|                        | utilization, die at    | um2, release 1.5's (frozen     |
|                        | most 18,065 um2        | check)                         |
+------------------------+------------------------+--------------------------------+
| Client payload, all    | at least 123.0 Gb/s    | 123.782 Gb/s (workload run,    |
| ports at line rate     |                        | 800 ps), 123.781 Gb/s at 941   |
|                        |                        | ps                             |
+------------------------+------------------------+--------------------------------+
| Placed cells           | about 40,000 planned,  | 38,529, of which 635 spare and |
|                        | at most 80,000         | tie cells (none in use);       |
|                        |                        | 35,094 synthesized             |
+------------------------+------------------------+--------------------------------+
| DRC, LVS, routing,     | clean                  | pass, 0 router violations      |
| crossings              |                        |                                |
+------------------------+------------------------+--------------------------------+
| Coverage of lines and  | 90%                    | 99.4%, 98.9%                   |
| branches               |                        |                                |
+------------------------+------------------------+--------------------------------+
| Mutants caught         | 85% of 30, 70% of 20   | 93% (28 of 30), 95% (19 of 20) |
|                        | in control             |                                |
+------------------------+------------------------+--------------------------------+
| Testbench runs         | under 40 s             | 21.5 s in the release run,     |
| together               |                        | beside the other checks        |
+------------------------+------------------------+--------------------------------+
| CI (``make -j3 ci``)   | about 20 minutes       | 2 min 34 s on commit 1cb7515,  |
|                        |                        | in a clean clone with an empty |
|                        |                        | HOME, with the twelve bench    |
|                        |                        | runs (workload at 800 ps,      |
|                        |                        | line_rate at 941 ps), the line |
|                        |                        | clock check and the flow       |
|                        |                        | through the clock tree at 800  |
|                        |                        | ps                             |
+------------------------+------------------------+--------------------------------+

The run record "Release 1.6: line clock at 1.25 GHz" gives the RTL changes
and their placement, the layout, the release run against every target, the
worst path and the clock network's power. Release 1.5's figures are in the
run record "Metal-only change: configuration event", release 1.4's in "Spare
cells and setup margin", release 1.3's in "Power and area recovery", release
1.2's in "Functional ECO: multiframe alignment supervision", release 1.1's
in "Aligner shifters rewritten for a quick bench build" and release 1.0's in
"Clean whole sign-off".

The outline, derived from the frozen synthesis at 50% starting utilization
and twice as wide as tall, is a die of 189.00 x 95.58 um with a core of
186.84 x 93.42 um (17,454.6 um2). The planned size was corrected from 51,000
to about 40,000 placed cells after the first synthesis, because HUNT_OFFSETS
at 128, the top of its range, moves the size by 1.4% only (plan, section
Floorplan). Paths, power and IR drop through the SRAMs rest on typical-only
views, and the FIFO SRAM is the project's own abstract, so those figures are
estimates.

Release 1.5: configuration event in metal
-----------------------------------------

The targets of this release, against release 1.4's release run, from the
sign-off command's figures, the views' read-back, the own checks and the
spare map of the release run on commit 6f21fd4:

+------------------+--------------+----------------------+----------------------------+
| Figure           | Release 1.4  | Target               | Release 1.5                |
+==================+==============+======================+============================+
| Sign-off         | SIGNOFF PASS | SIGNOFF PASS in both | SIGNOFF PASS, 29 checks;   |
|                  |              | modes at both        | equivalence 6 of 6 items   |
|                  |              | corners, with the    | against this RTL's         |
|                  |              | lock, frozen base    | synthesized netlist        |
|                  |              | layers and the       |                            |
|                  |              | equivalence with the |                            |
|                  |              | new RTL              |                            |
+------------------+--------------+----------------------+----------------------------+
| Base layers      |              | unchanged: no cell   | frozen check with          |
|                  |              | added, removed,      | base_layers, ports, pins,  |
|                  |              | resized or moved     | pin order and outline: 0   |
|                  |              |                      | changes; cells added,      |
|                  |              |                      | removed, resized and moved |
|                  |              |                      | 0; 84 nets rerouted        |
+------------------+--------------+----------------------+----------------------------+
| Function         | revision 02  | revision 03: ID      | the bench's new checks     |
|                  |              | 46524D03,            | each fail on release 1.4's |
|                  |              | CONFIG_DONE in       | RTL and pass on this one   |
|                  |              | DOMAIN_STATUS bit    | and in the sign-off's gate |
|                  |              | 12, counted in       | simulation of the final    |
|                  |              | IRQ_STATUS bit 12    | netlist, 24 of 24 items    |
|                  |              |                      | (testbench notes)          |
+------------------+--------------+----------------------+----------------------------+
| Setup slack,     | +106.6 ps    | at least +50 ps      | +106.6 ps                  |
| func at SS       |              |                      |                            |
+------------------+--------------+----------------------+----------------------------+
| Hold at FF, func | +5.6 ps,     | at least +5 ps       | +5.6 ps, +5.8 ps           |
| and shift        | +6.0 ps      |                      |                            |
+------------------+--------------+----------------------+----------------------------+
| Register port    | 513.5 ps     | at most 500 ps, or   | 475.4 ps, met (247.0 ps at |
| outputs, late    |              | listed at its figure | FF)                        |
| clock-to-output  |              |                      |                            |
| at SS            |              |                      |                            |
+------------------+--------------+----------------------+----------------------------+
| Skew per domain  | 9.9 ps       | within 80 ps         | rx_clk 48.7, cl_clk 24.6,  |
| at SS, reg_clk   | (reg_clk)    |                      | reg_clk 36.0, scan_clk     |
| with the new     |              |                      | 55.8 ps; the new flops 0.3 |
| flops            |              |                      | ps after their leaf's      |
|                  |              |                      | register, and reg_clk's    |
|                  |              |                      | skew set by the reset      |
|                  |              |                      | synchronizer one level up  |
+------------------+--------------+----------------------+----------------------------+
| Spare cells      | 561 free     | a map of the used    | 44 used in 10 groups (8    |
|                  |              | and free spares, and | INV, 19 NAND2, 14 NOR2, 1  |
|                  |              | a picture that marks | OAI22, 2 DFF), 517 free    |
|                  |              | the used ones        | (doc/spare_map.rst,        |
|                  |              |                      | doc/spare_map.png)         |
+------------------+--------------+----------------------+----------------------------+
| Masks            |              | metal and via layers | V1 to V6 and M2 to M7      |
|                  |              | only                 | changed                    |
|                  |              |                      | (doc/metal_layers.rst);    |
|                  |              |                      | M1, M8, M9, the power      |
|                  |              |                      | grid, cells and fill       |
|                  |              |                      | unchanged                  |
+------------------+--------------+----------------------+----------------------------+

What changed:

1. The interface specification, the reference model and the testbench first:
   revision 03, with a test for each case where the event meets other
   requests (a clear in the cycle where a copy ends, a configuration write
   while the bit is set, reg_clk's reset, and the copies that each reset
   starts), each seen to fail on release 1.4's RTL. Then the RTL: two
   registers of the register block, ``config_busy_previous`` and
   ``config_done``.
2. ``make metal_patch`` (scripts/metal_patch.py) finds what the new RTL adds
   against release 1.4's synthesized netlist, proves the rest unchanged,
   synthesizes the patch onto the spare kinds alone and lays each cell onto
   the nearest free spare of its kind. The patch is committed with its spare
   table (eco/), and the flow stops if it is not the generator's.
3. The stage 10_1_metal_eco (flow/metal_eco.tcl) wires the patch on release
   1.4's rebuilt routed database, takes the reg_clk reset synchronizer's two
   flops one level up their clock tree, fails on any cell added, removed,
   moved or resized, and routes only the changed nets. It is the layout that
   is handed off.
4. The hub and host outputs are timed in shift against a 2 ns budget, and
   the two false paths left inside one clock have their proofs in the
   constraints notes (R-1.4-E).
5. The testbench's reset pins fall at 0.05 ns, so that the synchronizers see
   the edge that sets them, and the FIFO's assertions wait for a clock edge
   in reset. The bench now passes from random start values (R-1.4-C).

Closed with release 1.5, by its release run on commit 6f21fd4 unless a line
says otherwise: the change of function in metal, its sign-off with frozen
base layers, the register port's 500 ps target (R-1.4-A), the random start
(R-1.4-C), the spare picture (R-1.4-D) and the false paths inside one clock
(R-1.4-E). The scan enable tree (R-1.4-B) waited for the next new layout,
which was release 1.6's.

Release 1.4: spare cells and setup margin
-----------------------------------------

The targets of this release, against release 1.3's release run, from the
sign-off command's figures, the views' read-back, the own checks and the
spare map of the release run:

+--------------------+--------------+----------------------+--------------------------+
| Figure             | Release 1.3  | Target               | Release 1.4              |
+====================+==============+======================+==========================+
| Setup slack, func  | +40.3 ps     | at least +100 ps     | +106.6 ps                |
| at SS              |              |                      |                          |
+--------------------+--------------+----------------------+--------------------------+
| Register port      | 619.7 ps     | at most 500 ps       | 513.5 ps, missed (met in |
| outputs, late      |              |                      | release 1.5)             |
| clock-to-output at |              |                      |                          |
| SS                 |              |                      |                          |
+--------------------+--------------+----------------------+--------------------------+
| Workload power     | 31.51 mW     | at most 32.0 mW      | 31.63 mW                 |
| (power_mw, TT,     |              |                      |                          |
| func), spares in   |              |                      |                          |
+--------------------+--------------+----------------------+--------------------------+
| Standard-cell area | 7,136.1 um2  | at most 7,240 um2    | 7,159.2 um2, and 86.98   |
| without the spares |              |                      | um2 of spares            |
|                    |              |                      | (cell_area_um2 7,246.2)  |
+--------------------+--------------+----------------------+--------------------------+
| Hold buffers, both | 637          | at most 1,000        | 737, with hold at        |
| modes and corners  |              |                      | sign-off +5.6 ps (func)  |
|                    |              |                      | and +6.0 ps (shift)      |
|                    |              |                      | worst at FF              |
+--------------------+--------------+----------------------+--------------------------+
| Spare cells        | none         | 1 to 2% of the       | 561 spares and 74 tie    |
|                    |              | standard-cell area,  | cells in 37 groups,      |
|                    |              | every site within    | 1.2%, every sampled row  |
|                    |              | about 25 um          | site within 17.2 um      |
+--------------------+--------------+----------------------+--------------------------+
| Footprint          | release      | release 1.3's        | frozen check: ports,     |
|                    | 1.2's        | (SHA-256             | pins, pin order and      |
|                    |              | e960a1d2...)         | outline unchanged        |
+--------------------+--------------+----------------------+--------------------------+
| Function           | release      | equal to release     | RTL unchanged; ``make    |
|                    | 1.3's        | 1.3's RTL and        | equiv_release_1.3``      |
|                    |              | synthesized netlist  | passed, 6 of 6 items     |
+--------------------+--------------+----------------------+--------------------------+

What changed, in the order of the run record's layouts:

1. Power recovery behind the tree is off. It had saved 0.03 mW and 15 um2
   for about 90 ps of setup slack in release 1.3, which the next release's
   metal-only change will spend on wires to the spares.
2. A new stage, 5_1_spares (flow/spares.tcl), places groups of spare gates
   and flops on a lattice of 17 um Manhattan reach and adds groups where row
   sites are still out of reach, clear of the SRAMs' hold buffer bands. Each
   group takes the smallest usable kit cells of each kind by query, at the
   threshold voltage of the logic around it, with a larger mix among the
   register block, the overhead unit and the hunt. Inputs and the spare
   flops' clocks are tied low through the group's tie cells, outputs are
   open, and the cells are fixed before detailed placement (plan, section
   Spare cells). ``make spare_query`` lists the free spares by kind near a
   place or a cell, and ``make spare_map`` maps them by group and region.
3. The scan enable and the reset synchronizers' nets of 64 loads or more get
   trees built by place before the slew repair (flow/control_nets.tcl). The
   34 gates that force the register port idle during reg_clk's reset take it
   from one INVx6 among them, straight from the synchronizer, whose flops
   stand beside it (plan, section Control nets).
4. The power report traces the slew repair's buffers to their root nets
   (section "Slew repair buffers by net"). In release 1.3, 0.508 of their
   0.522 mW were on data selects of large fan-out, which stay with the
   timing-driven repair.

Closed with release 1.4, by its release run on commit 8f1657e unless a line
says otherwise: the setup margin (finding R-1.3-A of the release 1.3
review), power, area and hold buffers with the spares in, the spare cells
and their query, the footprint of release 1.3 and the function; the slew
repair traced by net (R-1.3-B, its tracing half); every excepted endpoint
traced by exception, with no constraint to correct (R-1.3-C, run record
"Excepted endpoints of release 1.3"); a sharper test of the TTI clear after
reset, which shows that the surviving mutant ``u_tti_ram.clear_addr[4]``
changes nothing at any pin (R-1.3-D, testbench notes); and releases named by
commit, each rebuilt to its SHA-256 (R-1.3-E). The register port target of
500 ps was missed after six structures (R-1.3-B) and met in release 1.5.

Release 1.3: power and area
---------------------------

The three targets of this release, against release 1.2's release run, both
from the sign-off command's figures and the hold report:

+--------------------------+--------------+------------------+--------------------------+
| Figure                   | Release 1.2  | Target           | Release 1.3              |
+==========================+==============+==================+==========================+
| Workload power           | 33.00 mW     | at most 32.0 mW  | 31.51 mW                 |
| (power_mw, TT, func)     |              |                  |                          |
+--------------------------+--------------+------------------+--------------------------+
| Standard-cell area       | 7,387.1 um2  | at most 7,240    | 7,136.1 um2              |
| (cell_area_um2)          |              | um2              |                          |
+--------------------------+--------------+------------------+--------------------------+
| Hold buffers, both modes | 3,018        | at most 1,500    | 637, with hold at        |
| and corners              |              |                  | sign-off +5.8 ps worst   |
|                          |              |                  | at FF                    |
+--------------------------+--------------+------------------+--------------------------+

What changed, in the order of the run record's layouts:

1. Scan chains are stitched branch by branch: all flops behind one clock
   gate, or on a domain's free branch, follow each other, so a chain passes
   between branches on 131 hops of 11,977 (scripts/scan_chains.py). The hold
   buffers on scan hops across clock gates fell from 1,958 in release 1.2 to
   14.
2. The FIFO SRAMs' write clocks come 40 ps (SS) before the leaves' median,
   for the SRAMs' 50 ps hold time on their write pins.
3. Hold repair before routing mends misses alone, and a last round (``make
   hold_round``) times the routed layout on the sign-off command's own
   parasitics and buffers the ends under 6 ps.
4. Timing-driven placement keeps its repairs virtual, which dropped some
   1,900 rebuffer cells, and power recovery behind the tree gives setup
   slack beyond 40 ps to smaller cells.
5. The clock tree aims at a slew of 52 ps at SS in place of 40 ps, which
   took 0.31 mW off the tree on the workload.
6. The RTL puts 836 register bits that hold in almost every cycle of the
   workload behind 19 new clock gates (commit 0dab2e3), with the register
   activity table of the power report as its reason. The sign-off command's
   equivalence check proved the final netlist equal to release 1.2's
   synthesized netlist (``make equiv_release_1.2``), and the locked
   testbench passed.

The frozen check holds ports, pin shapes, pin order and outline to release
1.2's final DEF, which make rebuilds from commit 4534dfe and confirms by its
SHA-256, so the abstract that chip integration holds stays valid. Power by
group before and after is in the power reports "Power of the final layout of
release 1.2, commit 4534dfe" and "Power of the final layout, commit fd54574"
in doc/, both written by ``make power_report``.

Closed with release 1.3, all by its release run on commit fd54574: the three
targets above; the findings of the release 1.2 review on clock slew (37.7 ps
at TT, with the slew aim of 52 ps as its reason), register port
clock-to-output (the new figure and its path), scan balance (748 to 749
flops, so one chain can take 74 more flops before the 10% bar) and bench
time (25.9 s, with the machine's load in the run record); and the hold
buffers on scan hops across clock gates, which release 1.2 left open (14
against 1,958).

Releases 1.0 to 1.2
-------------------

Closed with release 1.2 (commit 4534dfe): the change of function and the
findings of the release 1.1 review. Closed with release 1.1 (commit
5746356): CI's length and the mutant survivor of release 1.0. Closed with
release 1.0 (commit 63881a1): every check of the sign-off command, the
planned size, the locked limits, the hand-off views and integration notes.
Their figures are in the run records named in section Release 1.6 against
the requirements.

Make targets of earlier changes
-------------------------------

These targets served one release's change and are kept for a later change of
the same kind. The README lists the targets of the present flow.

+----------------------------+------------------------------------------------+
| Target                     | What it does                                   |
+============================+================================================+
| ``make metal_start``,      | the stages of release 1.5's change in metal,   |
| ``metal_patch``,           | which release 1.6 does not run: release 1.4's  |
| ``metal_patch_check``,     | routed database rebuilt as the start; the      |
| ``metal_eco``              | patch of this RTL against release 1.4's        |
|                            | synthesized netlist, synthesized onto the      |
|                            | spare kinds and laid onto spares               |
|                            | (eco/config_done.patch and its spare table);   |
|                            | the check that the committed patch is the      |
|                            | generator's; the stage that wires and routes   |
|                            | it (``test_metal_patch`` is the generator's    |
|                            | failing case)                                  |
+----------------------------+------------------------------------------------+
| ``make metal_layers``      | the routed shapes of the final DEF against the |
|                            | start by layer, and whether the power grid and |
|                            | the cells stayed the same                      |
|                            | (doc/metal_layers.rst; ``test_metal_layers``   |
|                            | is its failing case)                           |
+----------------------------+------------------------------------------------+
| ``make footprint``         | release 1.5's final DEF rebuilt from commit    |
|                            | 6f21fd4 and confirmed by its SHA-256, copied   |
|                            | to build/flow/footprint_release_1.5.def, the   |
|                            | frozen check's start up to release 1.8         |
|                            | (``test_footprint`` is its failing case)       |
+----------------------------+------------------------------------------------+
| ``make eco_start``,        | the stages of release 1.2's change of function |
| ``eco_patch``,             | on release 1.1's layout, kept for a later      |
| ``eco_function``,          | change of function (``make gds                 |
| ``eco_hold``               | FINAL_STAGE=9_2_eco_hold``); they start from   |
|                            | commit 5746356                                 |
+----------------------------+------------------------------------------------+
| ``make equiv_frozen``      | compares the placed netlist with an earlier    |
|                            | release's RTL, taken from the repository's     |
|                            | history (``FROZEN_COMMIT``, release 1.0's by   |
|                            | default; ``test_equiv_frozen`` is its failing  |
|                            | case); it proved release 1.1's RTL equal to    |
|                            | 1.0's, and ends without an answer against      |
|                            | release 1.2's RTL for release 1.3's clock      |
|                            | gates                                          |
+----------------------------+------------------------------------------------+
| ``make grade_place``,      | synthesis and placement at ``GRADE_PERIOD_PS`` |
| ``grade_tree``             | (800 by default) in build/grade_800, the       |
|                            | endpoints within 200 ps of failing with the    |
|                            | worst path of each register group, the         |
|                            | floorplan check, and the endpoints below the   |
|                            | grade's +50 ps by class and unit;              |
|                            | ``grade_tree`` the same behind the clock tree  |
|                            | (``test_grade_classes`` is the classes'        |
|                            | failing case)                                  |
+----------------------------+------------------------------------------------+
| ``make grade_release``     | a sign-off run's setup slacks at SS in func    |
|                            | (``GRADE_SIGNOFF_RUN``), with rx_clk's paths   |
|                            | moved to the grade's period, by class and unit |
+----------------------------+------------------------------------------------+
| ``make eco``               | the ECO round on the final layout, which holds |
|                            | the register port outputs to the grade's late  |
|                            | clock-to-output; the 2:1 block hands it off    |
|                            | from release 1.8.1 on (``make gds              |
|                            | FINAL_STAGE=8_final`` stops before it)         |
+----------------------------+------------------------------------------------+
