Release 1.8: rate FIFO margin, reset events and the hold-cell count
===================================================================

Release 1.8 is commit a8ced10. It mends three faults of release 1.7 in both
outlines: the rate FIFO ran within about a word of empty and of full, one cl
reset could set CL_RESET_SEEN in two consecutive cycles, and the square's
hold-buffer check and hold report left out the last hold round's branch
cells. Both outlines were laid out again from synthesis and run through sign-off:
``make signoff_outline THREADS=8``, each in a fresh clone beside the
project's lock with an empty build folder and an empty HOME and with
``--record``, for the 2:1 block on commit a8ced10 (2,270 s) and for the
square on commit 9fe2cc2 (1,711 s), which adds a slew repair that only the
square's clock tree stage takes (below). They ended with::

    SIGNOFF PASS caracal_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL caracal_frm_square (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts are in runs/23_release_signoff.txt. Every figure below comes from
that run unless a line names another.

Rate FIFO
---------

Cause. With the NCO reading at one steady rate through a row, the fill rises
by 16.7 of the FIFO's 21 words while the row's payload arrives and falls
back over the gap, so with LOOP_TARGET at 3 a row ran from 0 to 2 words up
to 19 to 21. The loop's error was the integer fill, whose dead band let the
integrator keep what a relock or a hub pause put into it, and a relock did
not restart the loop: the FIFO was empty at the first row start after each
relock and the integrator took that error and never gave it back. A
starting port's NCO ran from its first word, so its first rows began near a
fill of 1.

Fix (frm_egress, plan section frm_egress):

* The NCO steps at 33/32 of the increment for the 227 turns after a row
  start and at 39/64 of it for the rest of the row, which keeps the row's
  mean within 40 ppm of the increment and cuts the rise over the payload to
  about nine words. The step stays fast from a fill of 18, and a turn that
  misses its word does not count toward the 227.
* The loop's error is the fill less the NCO phase, with eight fraction bits.
* A starting port's NCO runs once LOOP_TARGET words are in its FIFO, and
  LOOP_TARGET's reset value is 6 (LOOP_CONFIG 00090E06).
* A port that loses frame sends what its FIFO holds and stops at the first
  due word that finds it empty, setting FIFO_UNDERFLOW, and its next row
  start in frame starts it again with I = 0 and NCO_NOMINAL. The OOF level
  comes from frm_hunt through a synchronizer.

A one-port event model of the FIFO and the egress (150 random cases over
rx_clk of 800 to 941 ps, lines and cl_clk within 100 ppm, random
justification and 30-cycle hub pauses) kept the fill between 2 and 18 words
from the second row in frame, where the old loop reached 0 and 20. The model
was a design aid and is not in the project; the reference model's ``loop``
command follows the new rule.

``make rate_fifo`` (testbench notes, section Rate FIFO margin) runs the
change request's case A (fifo_lock), a relock test with hub pauses
(fifo_relock), steady traffic at 820 ps and 36-cycle hub pauses at 941 and
800 ps under a probe of the fill. Least and greatest fill of any port:

=========== ============================= ====================
Run         Release 1.7's RTL (611364f)   Release 1.8 (a8ced10)
=========== ============================= ====================
lock        FAIL, underflow at 8 of 10    PASS, 4 to 18
            locks, rows at 0
relock      FAIL, underflow in frame,     PASS, 3 to 18
            rows at 0 and 21
steady_1..3 FAIL under the probe, rows    PASS, 4 to 17
            at 0 (pins pass)
pause_941   not run                       PASS, 2 to 18
pause_800   not run                       PASS, 2 to 18
=========== ============================= ====================

A first release run on commit 0b4da09 signed off both outlines (2:1 block
SIGNOFF PASS, 29 checks, setup +87.4 ps, hold +8.5 ps; square SIGNOFF PASS,
28 checks, setup +131.7 ps, hold +8.6 ps). Its mutant draw left
``u_egress.e1_oof`` stuck at 1 as a survivor. The check written for it, a
600-cycle hub pause in the oof run, found that with that commit's step a
long pause pushed the row's payload into the slow turns, and the fill of the
four ports of the oof run climbed from 7 to 21 and dropped a word, which
release 1.7's steady NCO did not. Commit a8ced10 adds the fast step from a
fill of 18 and the held turn count; with the same pause the fill peaks at
17, and the pause check catches the survivor. Commit 0b4da09 is not a
release.

The interface specification now states, under Client streaming bus, when a
port in frame neither drops a word nor misses a turn, and under Line
streaming bus that a word may come up to 36 rx_clk cycles after its 128
bits are complete. pause_941 still passes with 72-cycle pauses and fails
with 120.

Reset events
------------

frm_csr set CL_RESET_SEEN on the rise of the synchronized cl_in_reset and on
the rise of the synchronized reload level of the cl configuration sink. At
some pin phases the two came through their synchronizers in consecutive
reg_clk cycles, so a clear written in the bit's first cycle lost to the
second set. RX_RESET_SEEN was built the same way. Now the rise of the
domain's reset level sets each bit, and the cl reload level counts only
when the reset level was low in that cycle and the one before, for a cl
reset too short for the synchronizer. The rx_reset and cl_reset runs write
the clear in the bit's first cycle with the pin falling 5, 43, 150 and 300
ps before a reg_clk edge. On release 1.7's RTL the cl check fails at all
four phases (``a clear made in the first cycle of the bit left
DOMAIN_STATUS 00000800, with csr_irq set``). The rx check passes there,
because the rx reset level and the rx reload level are set on the same
rx_clk edge and in simulation always reach reg_clk together. It was seen to
fail on a copy of that RTL with the rx reload set one cycle late.

Hold cells of the branch step
-----------------------------

The own hold-buffer check (scripts/check_cells.py), the hold report and the
layout comparison matched ``hold[0-9]+`` in full, while the square's last
hold round names its branch cells ``hold_branchN``. The pattern in
flow/settings/checks.tcl is now ``hold(?:_branch)?[0-9]+``, and
``make test_hold_cells`` (in CI) must see the check count a ``hold_branch``
cell of a small DEF and fail on the share it adds. Release 1.7's square held
12 such cells beside the 503 that its report counted. Release 1.8's reports
count 651 hold cells in the square, 18 of them branch cells, and 901 in the
2:1 block, which takes no branch step.

Release run against the targets
-------------------------------

The square's figures are from its run on 9fe2cc2, the 2:1 block's from its
run on a8ced10; release 1.7's square and release 1.6's 2:1 block from their
release runs.

================================= ============ ============ ============ ============
Figure                            2:1, 1.6     2:1, 1.8     square, 1.7  square, 1.8
================================= ============ ============ ============ ============
Sign-off                          PASS, 29     PASS, 29     PASS, 28     FAIL, rtl
Setup, func, SS, 800 ps           +87.9 ps     +73.9 ps     +151.9 ps    +108.7 ps
Hold, FF                          +10.1 ps     +10.0 ps     +9.2 ps      +9.2 ps
Hold cells                        832, 0.85%   901, 0.94%   503 (515),   651, 0.68%
                                                            0.56%
Power at 800 ps                   33.24 mW     33.46 mW     33.04 mW     33.47 mW
Cell area with spares             7,151.2 um2  7,267.3 um2  7,143.0 um2  7,268.9 um2
Starting utilization              50.2%        50.8%        50.0%        50.6%
Register port late clock-to-out   445.0 ps     506.4 ps     451.7 ps     470.2 ps
Skew, worst domain                56.3 ps      71.9 ps      55.3 ps      51.2 ps
SLVT share                        1.3%         1.7%         1.8%         1.9%
Static IR drop                    0.87%        0.83%        0.83%        0.88%
Client payload, 800 ps            123.781      123.794      123.782      123.794
Coverage, lines                   99.4%        99.5%        99.4%        99.5%
Mutants, all and control          28/30 19/20  30/30 19/20  26/30 19/20  29/30 19/20
================================= ============ ============ ============ ============

Release 1.7's square held 515 hold cells, 503 counted and 12 branch cells
left out. The 2:1 block's register port late clock-to-output misses release
1.6's grade target of 500 ps by 6.4 ps, at csr_irq (the requirement is
2.0 ns); the first release run on 0b4da09 gave 467.1 ps, so the miss comes
with this layout's placement of that path, and no fix was tried.

The square's clock tree stage stopped the first square run on a8ced10: hold
repair had put an HB1xp67 in front of both read enables of FIFO bank 0, 474
ps of slew against 320. Commit 9fe2cc2 runs repair_design after hold repair
where the outline's settings ask for it (the square's do). The 2:1 block
takes the same commands as before, and the flow of 9fe2cc2 gives its final
DEF of a8ced10 bit for bit (cadc9aff..., built in a working checkout).

The square's ``rtl`` check failed in the release run and again when run
alone on the same layout: it pairs none of 2,767 registers of the RTL in
u_frm.u_egress, u_frm.u_fifo and part of u_frm.u_csr with the final
netlist's 2,771 of the same names less u_frm, and fails 13 outputs and 320
macro inputs through them. It passed on the square of 0b4da09 and on the 2:1
block of a8ced10. The project's own equivalence proof of the RTL against the
square's final netlist (``make equiv OUTLINE=square
EQUIV_NETLIST=build/square/flow/8_final.v``) passed in 9 s, and the
command's ``equiv`` check of the final netlist against synthesis passed in
the same run. The item stands in signoff/pending with a reason that starts
with 'tool:'; the square of release 1.8 is not signed off.

What was not checked
--------------------

* The pause runs place their pauses every 0.29 frames; a pause placed on
  purpose at each port's least fill was not tried.
* The 36 cycles of lateness rest on simulation (two runs of 34 pauses each);
  no proof bounds the fill.
* The rx half of the reset-event check does not fail on release 1.7's RTL
  in simulation (above).
* The first release run on commit 0b4da09 is superseded; its figures above
  are for the record only.
* The square's power report was made after its sign-off run stopped, from
  that run's activity (``make power_report``), since the run's own step
  does not follow a failed verdict.
* ``make views_derate`` and ``make hold_compare`` were not run on release
  1.8's layouts; releases 1.0 to 1.7 were not rebuilt.
