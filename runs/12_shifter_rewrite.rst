Aligner shifters rewritten for a quick bench build
==================================================

CI took 26 min 37 s to 27 min 28 s in release 1.0, and the run record
"Mutant survivors answered, and CI's length" named the floor: the mutant
check's bench build. That build was measured on CI's own run of commit
a3e50ff (``build/ci/mutants/mutants/bench0``) before changing anything.
Verilator turned the mutant check's netlist into 165.8 MB of C++ in 29
files. The two largest, the root's eval function and its settle function,
were 54.2 MB each and held about 64,500 references each to
``u_align.s1_coarse_select`` and 65,000 to the net of the 256-bit window
beside it. The next two, 17.9 MB and 17.8 MB, held 27,700 references each
to ``u_align.s2_fine_select``. The hunt's search over 128 offsets did not
show among them. Verilator took 114 s on one thread and the compiler 21 min
58 s, nearly all of it on the 54 MB eval file.

The cause is the form of the two shifters. Each output bit indexed the
window with an amount computed from its group's select copy, and in the
netlist that the mutant check writes (the RTL as the synthesis front end
reads it), each of the 143 coarse output bits became a variable shift of
the whole window with its own decode of the select array, and each of the
128 fine output bits one of the 143-bit coarse result.

Change
------

Commit d5f4b12 writes each 16-bit group of both shifters as the hardware is
built: its registered select copy drives a case statement over constant
slices, eight of the window for the coarse groups and sixteen of the coarse
result for the fine groups. The pipeline stages, the nine coarse and eight
fine select copies and the outputs are unchanged, cycle for cycle, and
nothing else in the RTL changed.

``make equiv_frozen`` (commit b927608) proves the placed netlist of the new
RTL against release 1.0's RTL, taken from commit 63881a1, and ``make equiv``
proves the same netlist against the new RTL, so the two RTL versions are
equal. Both passed on the layout of commit d5f4b12 (24 s and 13 s), in mode
replace with scan held off. The failing case ``make test_equiv_frozen``,
with the register port's acknowledge inverted in the frozen RTL, gave not
equivalent, as it must. A frozen aligner that reads the window one bit lower
ended without an answer at the ten-minute budget (exit 2), which fails the
proof too. CI's own equivalence job is unchanged.

Bench build and CI
------------------

=============================== ======================= =======================
Figure                          Before (CI of a3e50ff)  After (CI of 0a71f09)
=============================== ======================= =======================
generated C++ of the mutant     165.8 MB, 29 files      23.4 MB, 25 files
bench
largest generated file          54.2 MB, the root's     10.0 MB, the bench's
                                eval (coarse shifter)   traffic and host code
Verilator                       114 s                   14 s
C++ compile                     21 min 58 s             45 s
mutant check                    1,643 s (12 jobs)       302 s (8 jobs)
CI in a clean clone, empty HOME 27 min 28 s             6 min 37 s
=============================== ======================= =======================

The bench build's figures come from each CI run's own mutant folder, and CI
ran through ``.ci/run`` in a clean clone with an empty HOME each time. CI is
now bounded by its layout half, whose early sign-off of the placed design
takes about 6 minutes. The largest generated file is now the testbench's own
model code, so the next floor is the bench itself.

CI on commit 0a71f09 passed without running ``test_equiv``: adding
``test_equiv_frozen`` had replaced its recipe, and make found nothing to do
for it. Commit 5746356 restores it (it passes in 1 min 26 s), and both CI
runs below have it.

CI on the release commit 5746356, in a clean clone with an empty HOME
(``.ci/run``), passed in 10 min 3 s with ``test_equiv`` back (131 s for its
proof)::

   FAIL inverted_csr_ack: Verdict: NOT-EQUIVALENT (exit 1), 131 s
   the inverted csr_ack was found, as it must be
   test_equiv: 1 passed, 0 failed
   PASS  mutants      2 of 2 items passed, 382 s
   ci: 3 passed, 0 failed

CI ran again on commit feb20bd, which adds only documents and run records,
in a clean clone with an empty HOME, and passed in 10 min 37 s with the same
mutant result. The first of the two is the CI figure of release 1.1.
Both are longer than the 6 min 37 s of commit 0a71f09, because the layout
half runs ``test_equiv`` again and because the machine ran slower that hour
(the same mutant check took 382 s in each, against 302 s).

Mutants
-------

The mutant check draws from the RTL as read, so the rewrite changed its
draw: three mutants of the old shifter code left it and three others came
in. On commit d5f4b12 it caught 27 of 30, with the cl port clear and two of
the new draws alive. The enable run's new last part (commit 7851650) catches
the cl port clear, and the two others show at no pin, for the reasons in
the testbench notes, section Mutants. On commit 878f8a4 and in CI the check
caught 28 of 30 (93%) and 20 of 20 control mutants.

Layout
------

The block was laid out again from the new netlist with the same outline,
floorplan, settings and scripts. The flow took 5 min 7 s to GDS at eight
threads. The table compares the release runs of 1.0 and 1.1, and
runs/12_stage_comparison.txt has every stage's figures of both, written by
``scripts/compare_layouts.py`` from the two build folders.

========================================= =============== ===============
Figure                                    Release 1.0     Release 1.1
                                          (63881a1)       (5746356)
========================================= =============== ===============
synthesized cells (sign-off)              34,889          34,962
placed cells (sign-off)                   40,200          40,875
hold buffers                              2,424 (2.63%)   2,991 (3.19%)
  needed at a zero margin                 1,257           1,338
  holding the 5 ps margin alone           1,167           1,653
setup slack, func SS / FF                 +185.1 / +414.5 +152.5 / +414.2
setup slack, shift SS / FF                +762.4 / +852.4 +708.2 / +827.5
hold slack, func and shift, SS / FF       +22.8 / +6.2    +22.5 / +4.8
skew at SS, rx / cl / reg / scan          31 / 37 / 13 /  18 / 33 / 15 /
                                          44 ps           42 ps
insertion at SS, rx_clk / cl_clk          245 / 238 ps    246 / 238 ps
tree skew, rx_clk, after the tree         33.1 ps         19.9 ps
global route overflow, first / last       613 / 6 tracks  695 / 4 tracks
router violations, first / last iteration 2,907 / 0       2,941 / 0
wire length (sign-off)                    242,081 um      245,453 um
power, workload                           32.77 mW        32.65 mW
IR drop                                   0.67%           0.69%
========================================= =============== ===============

The sign-off figures are those of the two release runs (``make signoff`` in
a fresh checkout with an empty build folder; release 1.1's took 40 min 3 s
and gave SIGNOFF PASS with 28 checks), the hold buffers those of the hold
report, and the tree, overflow and router figures those of the flow's logs.
The layout of release 1.1 has the same DEF (SHA-256 e85305c4...) in the
release run as in an earlier whole run on commit 2c88043.

Causes of the changes
---------------------

The netlist differs only in the aligner: synthesis gives 73 cells more in
all, while the aligner alone, synthesized for area, falls from 7,253 to 6,933
cells. A different netlist places differently everywhere, and three changes
in the table go past what that alone explains.

Setup at SS fell by 33 ps. The worst path is the same in both releases, the
PM counter's update data through its incrementer to a write data pin of the
counter SRAM. In release 1.1 the tree clocks the counter and TTI SRAMs about
12 ps after the registers that feed them (245.8 and 244.3 ps against
registers at 231.5 to 234.6 ps at SS), where release 1.0 clocked them about
8 ps before (225.3 and 226.5 ps against 232.7 to 235.1 ps). Each SRAM takes
its clock through its own clock gate, which the tree builder balances as a
sink, and it hung that gate one level lower this time. The SRAMs' views ask
50 ps of hold at their data pins, so the hold buffers on the counter and TTI
SRAM pins rose from 64 to 237 (hold report, section By domain and path group), and the
write path now carries three of them (108 ps) where it carried two (80 ps).
Behind the tree, before the repair on the routed design, a path of the same
kind was the worst at +78 ps, and that repair took it to +149 ps by the
layout's timer.

The hold buffers rose by 567. Besides the 173 at the SRAM pins, the rx_clk
scan hops across clock gates took 521 more, from 1,332 to 1,853. Of these,
the ones that func needs at FF for a zero margin fell from 433 to 381, so
the rise is in buffers that hold the 5 ps margin alone. The chains are
stitched by location after placement, so the hops themselves are not those of release 1.0, and
the tree spreads the rx_clk registers over 14.6 ps at FF where it spread
them over 19.5 ps. This record does not trace the rise path by path. The total stays
at 3.19%, against the budget of 8%.

The worst shift setup check, the recovery of rx_rst_n at its synchronizer,
fell by 54 ps. The placer put the synchronizer 18 um further from the pin
(at 116.1, 31.3 um against 97.8, 42.1 um, with the pin at 0.04, 16.96 um), and
the line now runs through six buffers. The check keeps +708 ps.

The worst hold slack at FF fell from +6.2 to +4.8 ps. At sign-off it is the
write address bit 2 of the FIFO SRAM u_fifo.u_bank0.u_high, a path of a
register, an inverter and the SRAM pin, timed through the project's own SRAM
abstract and so an estimate. The layout's timer reads +8.6 ps on the same
path, and its own worst is +5.06 ps elsewhere. The two timers agree on the
clocks to within 0.7 ps, but at sign-off the data arrives 3.5 ps earlier:
sign-off's extraction gives the inverter's net to the SRAM pin 31.1 fF
against 32.4 fF in the layout's, and the register's and the inverter's
delays come out 1.7 ps shorter each. The next
end at sign-off, the scan input of u_egress.e1_phase[7], reads +4.9 ps there
and +5.2 ps in the layout's timer. Hold is met at every corner and mode, but
the 5 ps that the integration notes offer the chip is 0.2 ps short at
sign-off. It is listed as open in the README.

Two more figures changed without a limit at stake. The same 30 exceptions
now reach 2,462 endpoints against 2,388, a cause that this record does not trace, and
the worst func setup check at FF is now the scan lockup latch
scan_lockup_3_1 (launched on the rising, opening on the falling edge of
cl_clk). The views' read-back found the netlist 4.66 ps off the layout
there, since OpenSTA and the layout's timer credit different pessimism
between opposite edges, and commit 2c88043 makes both sessions time without
that credit (0.33 ps apart).

Nothing was skipped in the release run. The mutant check, the bench and
coverage ran in it as in CI.
