Mutant survivors answered, and CI's length
==========================================

The third whole sign-off run left six survivors of the 30 mutants in its
draw (24 caught, at least 26 needed). Each was repeated on a hand-made copy
of the RTL with the mutation in it, simulated with the bench runs, to find
what it changes at the pins. Four checks were added to the bench, each seen
to fail on its mutant and pass on the design (the testbench notes give the
table):

* reg_reset checks the exact cycle of the first register access after
  reg_rst_n rises (first stage of the reg_clk reset synchronizer);
* overhead writes all-zero and all-one words to unused counters as the PM
  updates of row 3 start, so that one write a frame waits for a free SRAM
  cycle (a held write data bit);
* enable starts port 6 alone, then port 9 beside disabled ports 7 and 8 while
  NCO_NOMINAL is 0, and requires an overflow in port 9's first in-frame row
  and words again once the nominal is restored (both egress NCO row gates,
  and the demapper's row start for words of a port that is not in frame).

The clear length of the cl domain's port clear is the one survivor left. The
testbench notes say why no short run shows it.

The CI run on commit b2922c4, in a clean clone with an empty HOME
(``.ci/run``, which calls ``make -j3 ci``), passed in 29 min 10 s::

   PASS  mutants      2 of 2 items passed, 1746 s
         note: survivor 19 (all): rtl/frm_cfg_sink.sv:87: bit 3 of 'clear_count - ...' stuck at 0
   ci: 3 passed, 0 failed

=============================== =============== ===============
Figure                          Third sign-off  CI of b2922c4
=============================== =============== ===============
mutants caught, all             24 of 30 (80%)  29 of 30 (97%)
mutants caught, control         20 of 20        20 of 20
mutant check                    1913 s          1746 s
CI, clean clone                 31 min 56 s     29 min 10 s
=============================== =============== ===============

CI's length is the mutant check's, and most of that is one build. The check
writes the RTL with every mutant behind a selector, and the simulator's C++
for the aligner's coarse shifter lands in one source file of 54 MB, which
the compiler takes 24 minutes over on one core (22:59:55 to 23:24:11 in this
run). The other CI work ended 11 minutes in, and the mutant runs took 4.5
minutes at 12 jobs against 7 at 6 jobs before. No choice of cores shortens
the build, so CI stays near 29 minutes, over the 20 aimed at. The bench runs
themselves took 33.1 s together in the sign-off bench check.

CI ran again on commit 1d58c77, after the release, in a clean clone with an
empty HOME and the machine otherwise idle. It passed in 26 min 37 s, with the
same mutant result.
