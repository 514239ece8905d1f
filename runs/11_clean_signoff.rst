Clean whole sign-off
====================

``make signoff THREADS=8`` ran on commit 1f2bb3f in a fresh clone with an
empty build folder. It built everything from the committed files: synthesis,
the layout to GDS, the hand-off views and their read-back, the hold report,
the own checks and their bad-input tests, the four-state runs, the
equivalence of the stitched netlist, the scan shift on the routed netlist,
and then the sign-off command with ``--record``. The whole run took 68 min 50
s, of which 11 minutes went to the flow and the project's scripts and the
rest to the sign-off command (its mutant check alone took 57 minutes, since
its bench build shared the cores with the other checks)::

   PASS  mutants      2 of 2 items passed, 3431 s
         note: survivor 19 (all): rtl/frm_cfg_sink.sv:87: bit 3 of 'clear_count - ...' stuck at 0
   SIGNOFF PASS caracal_frm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clone lay outside the workspace, where
the locked copy of the limits is not found. ``signoff run --only lock`` passes
in the project's own checkout on the same signoff/ folder.

The layout came out bit for bit as in the third whole sign-off run on commit
2d05c09: the final DEF has the same SHA-256, and the 14 recorded figures
in runs/signoff.csv are unchanged. The GDS differs only in its header's
time stamps.

========================= =================== ===================
Figure                    Third run (2d05c09) Clean run (1f2bb3f)
========================= =================== ===================
verdict                   SIGNOFF OPEN        SIGNOFF PASS
setup slack, func SS      +185.1 ps           +185.1 ps
hold slack, FF            +6.2 ps             +6.2 ps
placed cells              40,200              40,200
mutants, all              24 of 30            29 of 30
mutants, control          20 of 20            20 of 20
coverage, lines/branches  99.4%, 98.8%        99.4%, 98.8%
bench runs together       35.7 s              29.8 s
hold buffers              2,424 (2.63%)       2,424 (2.63%)
========================= =================== ===================

Own checks in the same run, all passing: skew within 44 ps and insertion
within 245 ps in every domain at SS, SLVT 1.3%, hold buffers 2.63%, starting
utilization 50.1%, scan balance 0.1%, the scan shift of all 16 chains on the
routed netlist, the four-state runs, and 46 read-back figures of the views.
Nothing was skipped.

Release run
-----------

The same command ran again on the release commit 63881a1, which differs
from 1f2bb3f in documents and run records only, in a fresh checkout beside
the workspace with an empty build folder. It took 49 min 47 s with the
machine otherwise idle, and gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2451 s
   SIGNOFF PASS caracal_frm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DEF has the same SHA-256 again, the recorded figures are unchanged, the
hold report is the same file, and every own script passed. The bench runs
took 27.5 s together, and the mutant check caught 29 of 30 and 20 of 20.
