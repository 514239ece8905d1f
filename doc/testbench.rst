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
the clean whole sign-off run on the release commit 63881a1 (``make
signoff``). The total is 27.5 s, inside the 40 s that the sign-off command
allows for all runs together. The same runs took 29.8 s in the clean run on
commit 1f2bb3f and 33.1 s in a bench check run alone on commit b6cee27, since
the machine's speed varies from hour to hour.

=========== ========= ====== ========================================================
Run         Simulated Time   What it checks
=========== ========= ====== ========================================================
workload    121 us    3.6 s  every port at line rate, the throughput figure,
                             justifications of both kinds
hunt        26 us     1.2 s  hunt bound after an enable, FAS at chosen offsets
oof         97 us     3.8 s  errored FAS rules, found once then missed, LOF timing,
                             counters 4 and 5
overhead    76 us     3.8 s  BIP-8, BEI, BDI, TTI, host counter reads and writes
                             during updates
rx_reset    75 us     2.4 s  rx_rst_n alone, short and long, access in reset
cl_reset    43 us     1.7 s  cl_rst_n alone, short and long, flush and restart
reg_reset   69 us     2.1 s  reg_rst_n alone, reset values, first access timing
enable      86 us     2.9 s  enables and disables mid-frame, lone ports, the
                             NCO_NOMINAL that a starting port takes
vectors     53 us     1.7 s  reference model frames and expectations
slot        38 us     1.4 s  slot errors, a hub that starts anywhere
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
frm_cfg_sink, bit 3 of the cl    a port clear in cl_clk lasts 8    none
domain's clear count stuck at 0  cycles instead of 16
================================ ================================= ====================================

The clean whole sign-off runs on commit 1f2bb3f and on the release commit
63881a1 each caught 29 of the 30 (97%) and 20 of the 20 control mutants,
against bars of 85% and 70%.

The last survivor is not answered. A port clear in cl_clk resets the port's
NCO and loop rows and its underflow bit in every cycle that it lasts. Eight
cycles still cover the seven stages of the loop pipeline and the write-back
of a turn that began before the clear, so the rows end in the same state. We
found no way to make it show at the pins in a short run. A difference would
need the rx domain's copy of the new enables to arrive more than eight cycles
after the cl domain's while a row toggle of that port crosses, which no run
arranges. It stays a known weakness of the bench.
