Caracal-FRM testbench
=====================

The top-level testbench drives the block only at its pins and checks it
against the interface specification. A traffic source per port builds OTU2e
frames from a seeded byte stream, scrambles them and hands them to a hub
model that keeps the twelve-slot round robin with one idle round in 48. A
client checker follows every port's payload stream byte by byte, and knows
where each frame's first payload word lies, so that a port that starts or
restarts must do so exactly at a frame start. A host model drives the
register port on the falling edge of reg_clk and a monitor checks the
protocol: one-cycle acknowledge, read data only with it, two cycles for a
register of the reg_clk domain, and nothing while reg_rst_n is low. The
expected counter, TTI and BDI values come from the traffic sources' own
record of what they sent. The vectors run replays frames and expectations
written by the reference model.

Every run ends with BENCH PASS or BENCH FAIL, and a watchdog stops a run
that hangs. The runs are listed in design.json, and the sign-off command's
bench check runs each of them in Verilator.

Runs
----

The times are the simulator's wall time of each run in the bench check of
the clean whole sign-off run of release 1.1, commit 5746356 (``make
signoff``). The total is 27.8 s, inside the 40 s that the sign-off command
allows for all runs together. The same runs took 32.4 s in a bench check run
alone on commit 7851650, since the machine's speed varies from hour to hour.
On release 1.0, whose enable run ended at 86 us, they took 27.5 s.

=========== ========= ====== ========================================================
Run         Simulated Time   What it checks
=========== ========= ====== ========================================================
workload    121 us    3.9 s  every port at line rate, the throughput figure,
                             justifications of both kinds
hunt        26 us     1.2 s  hunt bound after an enable, FAS at chosen offsets
oof         97 us     3.6 s  errored FAS rules, found once then missed, LOF timing,
                             counters 4 and 5
overhead    76 us     2.5 s  BIP-8, BEI, BDI, TTI, host counter reads and writes
                             during updates
rx_reset    75 us     2.7 s  rx_rst_n alone, short and long, access in reset
cl_reset    43 us     1.9 s  cl_rst_n alone, short and long, flush and restart
reg_reset   69 us     2.3 s  reg_rst_n alone, reset values, first access timing
enable      105 us    3.7 s  enables and disables mid-frame, lone ports, the
                             NCO_NOMINAL that a starting port takes, ports
                             enabled again by the copy after a cl reset
vectors     53 us     1.7 s  reference model frames and expectations
slot        38 us     1.2 s  slot errors, a hub that starts anywhere
overlap     66 us     3.0 s  rx and cl resets that overlap and end in either order
=========== ========= ====== ========================================================

Mutants
-------

The third whole sign-off run, on the layout of commit 2d05c09, left six of
the 30 mutants of its draw alive. The bench was extended for each. The table
gives the mutant, what it changes at the pins, and the check that now shows
it. Each check was seen to fail on a hand-made copy of the RTL with the
mutation in it, simulated with the same runs.

================================ ================================= ====================================
Mutant                           Effect at the pins                Check
================================ ================================= ====================================
frm_reset_sync, first stage of   the register port takes its first reg_reset: the first access after
reg_clk's synchronizer stuck 0   access one reg_clk edge early     the pin rises is acknowledged
                                                                   exactly four cycles after the
                                                                   request
frm_host_rx, held write data bit a counter write that waits for a  overhead: writes of all zeros and
26 stuck at 1 after the load     free SRAM cycle stores the bit    all ones as the PM updates of row 3
                                 as 1                              start, read back later
frm_demap, row start also for    a hunting port takes NCO_NOMINAL  enable: port 9 hunts while
words of a port not in frame     before it is in frame             NCO_NOMINAL is 0 and must overflow
                                                                   in its first in-frame row
frm_egress, port 6's NCO row     port 6 takes its NCO state from   enable: port 6 is enabled alone and
clocked in other ports' turns    other ports and never starts      must lock
                                 alone
frm_egress, port 9's NCO row     port 9 takes its NCO state from   enable: port 9 beside disabled ports
clocked in every cycle           port 7 and stays silent while     7 and 8 must send again once
                                 port 7 is disabled                NCO_NOMINAL is back at its reset
                                                                   value
frm_cfg_sink, bit 3 of the cl    a port clear in cl_clk lasts 8    enable: after a cl reset whose copy
domain's clear count stuck at 0  cycles, so after a cl reset a     carries NCO_NOMINAL 0, every port
                                 port can run from a row that the  must resume within two rows, and one
                                 rx side does not write, and keep  that resumes at a row started after
                                 NCO_NOMINAL 0 from the copy       the reset value is back must not
                                                                   overflow
================================ ================================= ====================================

The clean whole sign-off runs on commit 1f2bb3f and on the release commit
63881a1 each caught 29 of the 30 (97%) and 20 of the 20 control mutants,
against bars of 85% and 70%.

The check for the thirtieth, the length of the port clear in cl_clk, came
later, in commit 7851650. It was seen to fail on a hand-made copy of the RTL
in which only u_cfg_cl takes the mutation, both in the simulator and in a
Verilator build like the bench check's, and to pass on the RTL. The mutant
check on the RTL of release 1.1 (below) catches it.

The clear length matters only where a port's row start reaches cl_clk during
its clear while the rx side keeps the port in frame. That happens after a cl
reset alone, since the cl domain then holds the reset configuration, with
every port disabled, until the copy that follows the reset enables its ports
again. After the flush, the rx side writes a port's words only from its
first row start at least 15 rx_clk cycles after its own flush ended, and the
16-cycle clear in cl_clk outlasts that wait, so that both sides resume at the
same row. With an 8-cycle clear, a row start that the rx side passed over can
reach cl_clk after the clear. The port then runs from that row with an empty
FIFO, and its first word is the first payload word of the next row, as it
should be. The loop filter's start, however, was spent on the earlier row,
so the port keeps the increment that the clear gave it, the NCO_NOMINAL of
the copy, rather than the one in force at the row of its first word.

The last part of the enable run arranges this. All twelve sources share one
frame phase, so the ports start their rows in twelve consecutive rx_clk
cycles. The cl reset ends 6 to 10 ns after the earliest port has sent the
first word of a row, and 2.1 ns before a reg_clk edge, so that the copy is
taken about 12.5 ns after the release and the twelve row starts reach cl_clk
from a quarter of the way into the clear to its end. A row start followed by
an idle round is passed over, because the block sees a row start only with
the port's next word. NCO_NOMINAL is written as 0 during the reset, so the
copy carries 0, and its reset value is written once the copy has started.
The client checker then takes as a port's first word only the first payload
word of a row. A port whose row started after the reset value was in force
must not set FIFO_OVERFLOW, and its stream is followed to the end. Every port
must send again within two rows of the reset.

The specification leaves open whether a row start that reaches cl_clk a few
cycles after the enable counts as the port's first, so a port that resumes at
that row with NCO_NOMINAL 0 is accepted, and its stream is not followed. On
the RTL all twelve row starts fall in the clear, and all twelve ports resume
at the next row at the reset value and are checked. On the mutated copy,
one or two ports ran from a row that the rx side did not write in each of 32
placements of the reset at different row phases. In the run as committed,
port 11 sends nothing in the row of its first word, overflows, and fails the
two-row bound.

Draw of release 1.1
~~~~~~~~~~~~~~~~~~~

The mutant check draws its mutants from the RTL as the synthesis front end
reads it, so rewriting the aligner's shifters for release 1.1 changed the
draw. Three mutants of the old shifter code left it (bit 0 of the coarse
shifter's index stuck at 0, an inverted fine shifter output bit and an
inverted fine select bit, all three caught by the hunt run before), and the
redraw brought three others. One of them, an s3_context bit of frm_oh stuck at 0, is caught by the
overhead run. The other two survive, and by the reasoning below no run can
show them at the pins.

=============================== ===================================== =================
Mutant                          Why it shows at no pin                Check
=============================== ===================================== =================
frm_fifo, port 6's rx copy of   the all-zero code maps to 27 rather   none possible
the read pointer, bit 4 of the  than 11 in the two cycles after a
first pointer inverted where    flush, when the write pointer is 11
the decoder maps all zeros      and the full flag compares it with a
                                mark of 48 rather than 32
frm_align, port 4's previous    the bit sits at window bit 233 of the none possible
word, bit 105 of its clear      port's first word after a clear, when
value inverted                  the port is out of frame
=============================== ===================================== =================

The read pointer's synchronizer is held at zero while the rx side flushes,
and the decoder reads that code as the first pointer. After the flush the
all-zero code stays at its output for two rx_clk cycles, and the mutant reads
pointer 27 in them. The rx side uses its copy of the read pointer only for
the full flag, which compares the write pointer with the copy plus the
depth. The write pointer stays at the first pointer, 11, until the port's
first row start at least 15 cycles after the flush, and neither mark (32 or
48) equals it, so the flag is 0 either way.

The previous word of a port enters only the window of the port's next word.
After a clear the port is out of frame, so its aligned words go nowhere, and
the hunt looks for the FAS at offsets 0 to 127. A FAS that holds window bit
233 starts at an offset of 22 or less and lies wholly in the previous-word
half (window bits 255 to 128), which is all zeros but the one bit after a
clear and so never holds the FAS's 48 bits. The hunt therefore finds nothing
in that window with or without the mutation.

The mutant check on release 1.1's RTL and bench (commit 878f8a4, ``signoff
run signoff/caracal_frm.toml --only mutants -j 6``, 6 min 22 s) caught 28 of
the 30 (93%) and 20 of the 20 control mutants, with the two above as the
survivors, and so did CI and the clean whole sign-off run of release 1.1 on
commit 5746356. Before the enable run's last part, on commit d5f4b12, it caught
27 of the 30, with the cl port clear as the third survivor.
