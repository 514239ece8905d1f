First synthesis and the hunt width
==================================

The whole RTL was synthesized at the slow corner with the flow's script
(``make synth``, commit abccdbf with the top's parameter changed for each run)
to set HUNT_OFFSETS, the one parameter that the plan meant to size the block
with.

============= ======== ========= ========== =====================
HUNT_OFFSETS  Cells    Registers Area (um2) Worst slack (ideal)
============= ======== ========= ========== =====================
64            34,086   11,519    8,603      -26.5 ps
128           34,555   11,575    8,657      -36.8 ps
============= ======== ========= ========== =====================

The parameter moves the size by 1.4% only. The hunter compares each OA1 and
OA2 byte once per bit position of the 256-bit window and shares that compare
among every offset that needs it, so the bank grows by a few hundred cells
from 64 to 128 offsets, not by the thousands that the plan assumed. The unit
synthesis of the front end gave 10,182, 10,503 and 10,901 cells at 32, 64 and
128 offsets.

HUNT_OFFSETS is set to 128, the value that comes nearest the planned 51,000
placed cells. It also searches every offset in every word, so a port goes in
frame one frame after the first FAS it can see. The design is about a third
smaller than the plan's estimate, and no logic is added to reach a size. The
outline is derived from this netlist at RTL freeze.

The slack figures come from synthesis's own estimate with ideal clocks and
fan-out wires. Placed timing is in the placement records.
