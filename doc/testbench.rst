Caracal-FRM testbench
=====================

The top-level testbench drives the block only at its pins and checks it
against the interface specification. A traffic source per port builds OTU2e
frames from a seeded byte stream, scrambles them and hands them to a hub
model that keeps the twelve-slot round robin and leaves one round in 48 idle
at an rx_clk of 941 ps (section Line clock for other periods). A
client checker follows every port's payload stream byte by byte, and knows
where each frame's first payload word lies, so that a port that starts or
restarts must do so exactly at a frame start. A host model drives the
register port on the falling edge of reg_clk and a monitor checks the
protocol: one-cycle acknowledge, read data only with it, two cycles for a
register of the reg_clk domain, and nothing while reg_rst_n is low. The
expected counter, TTI and BDI values come from the traffic sources' own
record of what they sent. The vectors run replays frames and expectations
written by the reference model.

The bench also keeps each port's multiframe state, fed with the MFAS that
the source sent in every frame that the port took in frame, and cleared
where the port goes out of frame, is disabled or meets an rx reset. Every
PORT_STATUS read compares OOM with it. Every PORT_EVENT read compares bit 6
with it too, which must be set after a change of OOM and clear once the
bench has written the bit back. A change needs a few tens of nanoseconds to
pass the overhead pipeline and the synchronizer, so a read within 200 ns of
one leaves OOM out.

Every run ends with BENCH PASS or BENCH FAIL, and a watchdog stops a run
that hangs. The runs are listed in design.json, and the sign-off command's
bench check runs each of them in Verilator.

Runs
----

A run holds one test, or two with a full reset between them. The table gives
the runs of design.json as the bench check of ``signoff run
signoff/caracal_frm.toml --only design,bench,coverage -j 4`` ran them on
commit 77069da, with the simulated time and the simulator's wall time of
each. Together they took 21.9 s of the 40 s that the sign-off command
allows, for 1,066 us of simulated time. Every run but line_rate runs at the
rx_clk of design.json, 800 ps.

============================== ========= ====== ================================================
Run                            Simulated Time   What it checks
============================== ========= ====== ================================================
test=workload                  121 us    2.6 s  every port at line rate, the throughput figure,
                                                justifications of both kinds
period_ns=0.941,test=line_rate 121 us    2.5 s  the workload at an rx_clk of 941 ps (section Line
                                                clock)
test=hunt+slot                 80 us     1.7 s  hunt bound after an enable, FAS at chosen
                                                offsets, every port at offset 0 and at
                                                offsets 112 to 123, then after a full reset
                                                slot errors and a hub that starts anywhere
test=oof                       97 us     1.9 s  errored FAS rules, found once then missed, LOF
                                                timing, counters 4 and 5, a 600-cycle pause
                                                of the hub that empties the FIFOs of ports in
                                                frame, with every word after it delivered
test=overhead                  95 us     2.0 s  BIP-8, BEI, BDI, TTI, JC votes with one errored
                                                JC byte, host counter reads and writes during
                                                updates, TTI words cleared by an rx reset
test=rx_reset                  75 us     1.5 s  rx_rst_n alone, short and long, access in
                                                reset, a clear of RX_RESET_SEEN in its first
                                                cycle
test=cl_reset                  43 us     0.9 s  cl_rst_n alone, short and long, flush and
                                                restart, FIFO_UNDERFLOW at 0 after the restart
                                                and held once the sources stop, a clear of
                                                CL_RESET_SEEN in its first cycle
test=reg_reset                 69 us     1.4 s  reg_rst_n alone, reset values, first access
                                                timing
test=enable                    108 us    2.1 s  enables and disables mid-frame, lone ports, the
                                                NCO_NOMINAL that a starting port takes, ports
                                                enabled again by the copy after a cl reset
test=vectors                   53 us     1.0 s  reference model frames and expectations
test=overlap                   66 us     1.4 s  rx and cl resets that overlap and end in either
                                                order
test=multiframe                138 us    2.9 s  MFAS supervision, a case on each port, OOM events
                                                and the interrupt, each reset alone with a
                                                PORT_STATUS read just after it
============================== ========= ====== ================================================

Since commit a8ced10 the oof run also pauses the hub for 600 cycles, which
takes it to 106 us of simulated time (3.9 s beside a release run).

The checks of offsets 112 to 123 and of FIFO_UNDERFLOW came later, and
hunt+slot now simulates 94 us (section Draw of release 1.7's square).

The overhead run checks the TTI clear after an rx reset too (section TTI
clear after an rx reset). Eight of the tests open with a check of
CONFIG_DONE, which adds under 1 us of simulated time to each and 4 us to the
overhead run (section Configuration event).

The wall time moves with the other work on the machine, whose load average
was about 5 to 8 during this check. Earlier bench checks of twelve runs of about
920 us took between 14.2 s and 46.1 s together, at load averages between
about 6 and 20. The release run of release 1.6 took 21.5 s for the runs, with
64 us and 1.3 s for hunt+slot.

The same check found 99.4% of the RTL's lines (1,236 of 1,243) and 98.9% of
its branches (441 of 446) reached, the same counts and the same uncovered
lines as in the release run of release 1.6, and bench_client_gbps at 123.78
from the workload run, with 123.78 as the smallest and largest figures of the
runs. ``signoff run signoff/caracal_frm.toml --only mutants -j 8`` on the
same commit caught 30 of 30 mutants and 19 of 20 in control logic, in 130 s
(section Draw of release 1.6).

Line clock
----------

The hub model leaves a share of the rounds idle that depends on the rx_clk
period, so that every port carries the same line rate in nanoseconds at any
period. Round r, twelve rx_clk cycles from the hub's start, is idle when

    floor((r + 1) q) > floor(r q), with q = 1 - (47/48) (P / 941 ps)

for an rx_clk period P. The bench computes it in integers, with P in whole
picoseconds, as q = (45168 - 47 P) / 45168. At 941 ps q is exactly 1/48, and
the idle rounds are 47, 95, 143 and on, as the hub always had them, so the
stimulus at 941 ps is unchanged. At any other period the idle rounds are
spread as evenly as whole rounds allow.

==================== ========= ========= =============== ======== ==============
rx_clk and idle      q         Slot fill Port line rate  OTU2e    Client payload
rounds                                                   +ppm
==================== ========= ========= =============== ======== ==============
941 ps, the rule     1/48      97.92%    11.0993 Gb/s    +322     123.79 Gb/s
800 ps, the rule     473/2823  83.24%    11.0993 Gb/s    +322     123.79 Gb/s
800 ps, one in 5     1/5       80.00%    10.6667 Gb/s    -38,669  118.96 Gb/s
800 ps, one in 6     1/6       83.33%    11.1111 Gb/s    +1,386   123.92 Gb/s
==================== ========= ========= =============== ======== ==============

The rates are those of the hub, against OTU2e's 11.0957 Gb/s, and the client
payload is 237 of every 255 line words of all twelve ports. The bench runs
the line 322 ppm fast at either period, as it always has at 941 ps. A whole
number of rounds does not fit 800 ps (Design review, SG-3). One idle round in
5 carries too little, 118.96 Gb/s against the 123.0 Gb/s of the workload's
check. One in 6 carries enough, but a row of 255 words then takes exactly 306
rounds, so each row of a port starts at the same place in the idle pattern,
and a port whose row starts meet an idle round always meets it. The enable
test's search for a row start with two busy rounds after it then fails from
1,128 of 2,822 start phases. With the rule, the pattern at 800 ps repeats
every 2,823 rounds with 473 idle ones, and the row starts move through it.

Counts of rx_clk cycles
~~~~~~~~~~~~~~~~~~~~~~~

Everything in the bench that waits a number of rx_clk cycles follows the
period, so that a test means the same in nanoseconds at either clock. A frame
is 1020 busy rounds of every port, floor(12240 / (1 - q)) cycles, and the
waits for lock, the LOF and clear checks of the oof test and the waits of the
vectors and multiframe tests are given in frames. Every other count is
written for 941 ps and taken as round(n x 941 / P) cycles, which is exactly n
at 941 ps. The watchdog counts nanoseconds and needs no change.

====================================== ========= ========= ==============
Count                                  941 ps    800 ps    800 ps in ns
====================================== ========= ========= ==============
Frame                                  12,500    14,703    11,762.4
Lock wait of three frames              37,500    44,109    35,287.2
Poll step of the lock waits            100       118       94.4
Step of the sources' stop              50        59        47.2
Drain after the sources stop           600       706       564.8
Drain of the vectors test              2,000     2,353     1,882.4
Search for a row start (enable)        6,120     7,199     5,759.2
Watchdog                               500 us    500 us    500,000
====================================== ========= ========= ==============

At 941 ps a frame is 11,762.5 ns, and each other count lasts within half a
cycle of its time there. Counts that measure the design's own cycles stay as
they are: the 40 cycles after a slot error, the 24 quiet cycles after an rx
reset and the single cycles that align a reset with a clock edge.

The three periods can be set by plusarg, in nanoseconds, and the bench takes
them in whole picoseconds, the simulator's precision. A cl_clk period with a
fraction of a picosecond, such as 0.999991, is kept to the femtosecond
instead, and each edge is placed at the picosecond nearest its exact time, so
the mean period is exact and no edge is more than half a picosecond off. The
run then prints the period to the femtosecond (``cl_clk 999.991 ps``).

================ ======== ========================================
Plusarg          Default  Clock
================ ======== ========================================
+period_ns=      0.941    rx_clk, high for the longer half (471 ps)
+cl_period_ns=   1.000    cl_clk
+reg_period_ns=  4.000    reg_clk
================ ======== ========================================

Each run prints its periods first (``clocks: rx_clk 941 ps, cl_clk 1000 ps,
reg_clk 4000 ps``). Where a plusarg comes twice the bench takes the first,
as $value$plusargs does. The sign-off command appends rx_clk's period of
the limits, +period_ns=0.8, to every run, so the run ``+period_ns=0.941
+test=line_rate`` is started as ``bench +period_ns=0.941 +test=line_rate
+period_ns=0.8``, and its log begins with ``clocks: rx_clk 941 ps``. The
command lines are those of release 1.7's release run on commit fbabab2
(the bench check's ``run.*.log.cmd`` files).

line_rate is the workload test at whatever rx_clk the run gives. The power
check takes its activity from the run whose name contains workload, which
must run at the period of the SDC, 800 ps, so the run at 941 ps carries
another name. Both print ``FIGURE client_gbps``. bench_client_gbps comes
from the workload run at 800 ps, and bench_min_client_gbps and
bench_max_client_gbps cover both.

Two tests in one run
~~~~~~~~~~~~~~~~~~~~

The sign-off command takes twelve runs at most, and the workload at 800 ps
made thirteen (Design review, SG-2). The two shortest tests, hunt (26 us)
and slot (38 us), now share the run ``+test=hunt+slot``. After hunt the bench
stops its sources and monitors, waits for the first moment at which all three
clocks have the phase that they had at time 0 (a multiple of 3.764 us at
941 ps, 4 us at 800 ps), sets the sources, the client checker and the host
back to their start state, and lets the three reset pins fall 0.05 ns later,
as at time 0. Slot then starts with the power-up, exactly as in a run of its
own, and the error count carries over, so a failure of either fails the run.

A scratch copy of the bench of commit 02a6a29, not committed, hashed the
line bus, the client bus and the register port at every rising edge of their
clocks. The slot part of the run ``+test=hunt+slot`` gave the same three
hashes and the same 40,363 rx_clk edges as ``+test=slot`` alone, so its pins
see the same values in every cycle. Every other test of the new bench gave
the same hashes at 941 ps as the bench of commit fb46838, so the stimulus at
941 ps is unchanged.

Each test now runs in a process of its own, which the run selection starts
after the power-up. A first form ran the tests of a run in a loop of one
process, and the C++ that Verilator made of it, with every test in one
function, compiled for about 12 minutes against 3 for the bench before. In
processes of their own the tests compile as many small functions, and the
bench builds in under a minute. The sign-off command's bench check took 56 to
59 s with its build, against 83 to 92 s before, and its mutant check 183 s
against 288 to 379 s. A
process keeps its test in one ``if`` statement, because Verilator's output
splitting cuts a process at its outer statements and then loses the join of
a fork.

Check of the line clock
~~~~~~~~~~~~~~~~~~~~~~~

``make line_clock_check`` runs the bench in the simulator with
``+line_clock_report=12000`` at 941, 800 and 850 ps, and holds what it prints
to an exact computation in Python with fractions (scripts/check_line_clock.py).
It checks q, every idle round of the first 12,000 against the rule, one idle
round in 48 at 941 ps, the port rate of the printed rounds against 941 ps and
the client payload against 123.0 Gb/s, that every start phase finds a row
start with two busy rounds after it within three rows, and that the frame and
every other count last as long as at 941 ps, where they must be today's
counts. It passed all 43 items on commit 98bfe9a with the bench built by
Verilator, and again in the simulator, where the three runs take under a
second, so CI runs it. ``make test_line_clock``, also in CI's
script tests, runs it on a report at 941 ps from the bench and on a made-up
report of a bench that keeps one idle round in 6 at 800 ps and counts in the
cycles of 941 ps, and the check must fail for those reasons:

.. code-block:: text

    FAIL  idle rounds at 800 ps: 666 of 4000 where the rule gives 670, first difference at round 190
    FAIL  row starts at 800 ps: 1128 of 2822 start phases find no row start with two busy rounds after it in 3 rows
    FAIL  frame cycles at 800 ps: 12500, 14703.63 for 1020 busy rounds
    FAIL  count vectors_drain at 800 ps: 2000 cycles, 2000 at 941 ps, 1600.0 ns against 1882.0 ns

The rule holds at the periods checked, not at every one. At 820 ps, for
example, 508 of 9,728 start phases find no such row start within three rows.

Whole bench at 800 ps
~~~~~~~~~~~~~~~~~~~~~

Every test ran once at 800 ps and once at 941 ps on the RTL of release 1.5,
with the bench of commit 98bfe9a built by Verilator, in
runs of the form ``bench +test=oof +fill_report +period_ns=0.800``. Every
test passed at 800 ps but slot, which fails one check (below). hunt+slot
fails the same way. On release 1.6's RTL, with the slot error's handshake
(section Slot error handshake), every test passes at 800, 850 and 941 ps
(run record "Release 1.6: line clock at 1.25 GHz").

+fill_report prints two figures that the block keeps inside. Neither the
FIFO fill nor the NCO increment can be read at the pins or through a
register, so the bench gives what the pins show:

* Words between the pins. For each port in frame, the bench counts the
  payload words that its source has put on the line bus and that have not yet
  left on the client bus, and keeps the largest count. Besides the FIFO's
  words, the count holds those in the pipeline, the demapper's residue and the
  word that the bit offset has only partly sent, so the FIFO's own peak lies
  a few words below it. The FIFO holds 21 words.
* Mean increment. Over the workload's window of eight frames, a port's words
  per client round, times 2^24, is the mean of the increments that its loop
  gave its NCO. One word more or less in the 7,841.7 rounds of the window
  moves it by 2,140.

========== ======= ======= ========= ===================================================
Test       941 ps  800 ps  Simulated Most words between the pins at 800 ps, ports 0 to 11
                           at 800 ps (941 ps where it differs)
========== ======= ======= ========= ===================================================
workload   pass    pass    121 us    22 in every port (23 in port 4)
line_rate  pass    pass    121 us    22 in every port (23 in port 4)
hunt       pass    pass    26 us     21 21 21 21 20 20 17 17 16 16 21 21
                                     (22 22 21 21 22 22 17 17 17 17 21 21)
oof        pass    pass    97 us     22 in ports 0 to 3, the others disabled
overhead   pass    pass    95 us     22 in every port
rx_reset   pass    pass    75 us     21 to 22 (20 to 22)
cl_reset   pass    pass    43 us     21 to 22
reg_reset  pass    pass    69 us     13 14 13 12 11 11 9 9 8 7 6 7
                                     (13 14 13 11 12 11 10 9 9 8 7 7)
enable     pass    pass    108 us    22 21 22 22 22 18 18 18 18 18 18 19
                                     (22 21 21 21 22 19 19 19 19 19 19 19)
vectors    pass    pass    53 us     not counted, the ports replay vectors
slot       pass    FAIL    38 us     21 to 22 in ports 0 to 10 (21), port 11 disabled
overlap    pass    pass    66 us     21 21 20 20 18 18 18 17 17 15 8 15
                                     (21 22 21 20 19 18 19 17 16 16 9 15)
multiframe pass    pass    138 us    22, and 24 in port 11 (25)
========== ======= ======= ========= ===================================================

The workload gave a client payload of 123.781 Gb/s at 941 ps and
123.782 Gb/s at 800 ps, and neither FIFO_OVERFLOW nor FIFO_UNDERFLOW in its
window at either clock. The mean increments of the twelve ports lay between
16,221,833 and 16,228,251 (F78689 to F79F9B) at 941 ps and between
16,219,693 and 16,226,112 (F77E2D to F79740) at 800 ps, one word apart at
most, around the 16,225,387 (F7946B) that the hub's line rate gives. Both
clocks settle on the same increments, as they must with the same line rate in
nanoseconds, and so do the words between the pins, within a word. Port 11 of
the multiframe test reads higher at both clocks, and the tests that stop
ports or start them late read lower.

Finding: the start-up slot error is lost at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot test fails at 800 ps at its first check, which reads the
DOMAIN_STATUS that the power-up left::

    BENCH FAIL 567.7 ns: slot: no slot error from a hub whose round robin does not start at slot 0
    BENCH FAIL 1 errors in test slot

The power-up releases rx_rst_n 0.1 ns after an rx_clk edge with the hub
sending slot 3, cl_rst_n 2.9 ns later and reg_rst_n 8.2 ns after rx_rst_n.
The block's slot count then meets a wrong slot, and frm_line_in holds
slot_error for 16 rx_clk cycles (ERROR_HOLD_COUNT of 15). frm_csr takes it
through its two-flop synchronizer without the settle count, as its comment
says, so that an error of the starting line bus is recorded. A scratch copy
of the bench, not committed, printed the signals inside the block:

=================================== ============ ============
Event                               941 ps       800 ps
=================================== ============ ============
rx_rst_n rises                      21.10 ns     20.40 ns
slot_error rises                    24.77 ns     23.50 ns
reg_rst_n rises                     29.30 ns     28.60 ns
register domain leaves reset        33.70 ns     33.70 ns
slot_error falls                    39.82 ns     36.30 ns
first sample of the synchronizer    37.70 ns     37.70 ns
SLOT_ERROR set                      45.70 ns     never
=================================== ============ ============

The pulse lasts 15.06 ns at 941 ps and 12.80 ns at 800 ps. At 941 ps it is
still high 2.1 ns after the first reg_clk edge at which the synchronizer
leaves reset. At 800 ps it has fallen 1.4 ns before that edge. The line's
timing in nanoseconds is the same at both clocks, but the hold is a count of
rx_clk cycles, so the design catches a start-up slot error at 941 ps by a
margin of 2.1 ns and misses it at 800 ps. In normal operation the pulse
still spans more than three reg_clk cycles at 800 ps, and the slot test's
jump and glitch both set SLOT_ERROR at that clock.

The simulator gives the same first failure at 800 ps, at 567.7 ns, and
BENCH PASS for the slot test at 941 ps.

The RTL and the slot test are left as they are. A fix belongs to the design.
A longer hold would do for this power-up: at 800 ps, 18 cycles reach the
first sample by 0.2 ns and 20 cycles by 1.8 ns, near today's margin at
941 ps. A slot error kept as a level until the register domain has taken it
would not depend on the clocks or on the order in which the resets end.
The interface specification says that every separate slot error sets
SLOT_ERROR, but not whether one that comes while the register domain is in
reset must be recorded, and a fix should start there.

Slot error handshake
~~~~~~~~~~~~~~~~~~~~

Commit 0de4161 passes the slot error to the register domain by a four-phase
handshake (interface specification, section Register port), so the start-up
error no longer depends on the clocks or on the order of the resets. The run
``+test=hunt+slot`` was repeated in the simulator at both rx_clk periods,
once with the bench's reg_clk of 4 ns and once with ``+reg_period_ns=8.0``.
Every run ended in BENCH PASS, and each log begins with its clocks, for
example::

    clocks: rx_clk 800 ps, cl_clk 1000 ps, reg_clk 8000 ps
    BENCH PASS

A scratch module, not committed, printed the handshake at the first
power-up of each run. The slot part's power-up gives the same times from
its own start.

====== ======= ====== ============== ============ ========== ==============
rx_clk reg_clk Result slot_error_req Register     SLOT_ERROR slot_error_ack
                      rises          domain       set        falls
                                     leaves reset
====== ======= ====== ============== ============ ========== ==============
800 ps 4 ns    pass   25.10 ns       33.70 ns     45.70 ns   57.70 ns
941 ps 4 ns    pass   26.65 ns       33.70 ns     45.70 ns   57.70 ns
800 ps 8 ns    pass   25.10 ns       41.70 ns     65.70 ns   89.70 ns
941 ps 8 ns    pass   26.65 ns       41.70 ns     65.70 ns   89.70 ns
====== ======= ====== ============== ============ ========== ==============

SLOT_ERROR is now set at the third reg_clk edge after the register domain
leaves reset, whatever the rx_clk period. The request is high for 22.4 ns
at 800 ps and 4 ns, against the 12.8 ns pulse that was lost before. With
reg_clk at 8 ns it stays high for 42.4 ns and is still taken. The glitch of
the slot test gives two slot errors in a row, and the second now raises a
second event about 24 ns after the first, while SLOT_ERROR is still set.

On the same commit every other test, and slot and hunt alone, passed in the
simulator at 800 ps and at 941 ps with reg_clk at 4 ns.

Multiframe alignment
--------------------

The multiframe run gives each port a case of its own. The twelve sources
keep one frame phase and the ports are enabled together, so that each sees
its first FAS in frame 1 and goes in frame with frame 2. The bench reads
PORT_STATUS and PORT_EVENT of every port at word 600 of each frame, more than
4 us from the frame starts at which OOM can change, and writes bit 6 of
PORT_EVENT back after each read. OOM, OOF and the event bit must then read
exactly as the table gives, with the event set where OOM differs from the
frame before. The bench's own multiframe state must agree with the table as
well, which guards the expectations that the other runs take from it.

==== ============================================================ =========
Port MFAS sent                                                    OOM in
                                                                  frames
                                                                  1 to 9
==== ============================================================ =========
0    from 253 up, so 255 and 0 in frames 2 and 3                  110000000
1    in sequence, bit 4 inverted in frames 4 to 7                 110000000
2    in sequence until frame 3, then 200 up from frame 4          110000010
3    in sequence, bit 7 inverted in frames 4 to 8                 110000011
4    in sequence, bit 0 inverted in frames 4, 5 and 7 to 9        110000000
5    110 in every frame                                           111111111
6    in sequence, with an errored FAS in frames 3 to 7            110000111
7    in sequence, disabled after the reads of frame 3 and enabled 110111000
     after those of frame 4
8    in sequence, for the event and interrupt checks              110000000
9    from 251 up, so 255 and 0 in frames 4 and 5                  110000000
10   99 in frames 4 to 7, then the expected value again           110000000
11   99 in frames 4 to 8, then 100 and up                         110000010
==== ============================================================ =========

Every port reads OOM while it hunts (frame 1) and in the frame in which it
goes in frame (frame 2), and IM once the second MFAS in sequence has arrived
(frame 3). The cases then take the rules one at a time:

* Ports 1 and 10 receive four wrong values and stay IM. Port 10 receives 99
  four times, as in the example of the interface specification.
* Port 3 receives five and goes OOM with frame 8. Frame 9 follows the
  original sequence but not the fifth wrong value, so one frame in sequence
  does not bring the port back.
* Ports 2 and 11 also receive five, but as a sequence that restarted at
  another value. The fifth value counts as the first of a pair, so both are
  IM again one frame later.
* Port 4 receives five wrong values in six frames with a right one among
  them, and stays IM.
* Ports 0 and 9 meet the wrap from 255 to 0, port 0 in the pair that brings
  it IM and port 9 while it is IM.
* Port 5 stays OOM while in frame.
* Port 6 goes out of frame with frame 7. It reads OOM while out of frame
  (frames 7 and 8) and when it is in frame again (frame 9).
* Port 7 reads OOM while disabled. Its multiframe state was cleared with the
  port, so it must also read OOM in the read that follows the enabling write
  at once, before the rx domain takes the copy. It is in frame again with
  frame 6 and IM with frame 7.

After the reads of frame 3, ports 0 and 8 keep the event of their IM entry.
Writing 3F to PORT_EVENT of both must leave bit 6 set. With IRQ_MASK at port
8 alone, csr_irq must be 1 and IRQ_STATUS must show ports 0 and 8. Writing 40
to port 8 must clear its event, IRQ_STATUS bit 8 and csr_irq, while port 0's
event stays pending behind the mask. Port 0 alone unmasked sets csr_irq
again, and writing 40 to it clears it. From then on only port 2 is unmasked,
and csr_irq must be 1 at the reads of frames 8 and 9, where port 2 changes,
and 0 at every other read.

The run ends with each reset alone in mid-traffic, after the reads of frame
9, with ports 3 and 5 OOM and the others IM. The first access after each
reset is a read of PORT_STATUS of port 8, which was IM, presented in the
first reg_clk cycle after the pin rises.

========= ====== ======================== ==========================================
Reset     Width  First PORT_STATUS read   Then
                 of port 8, mask 5F
========= ====== ======================== ==========================================
cl_rst_n  37 ns  00                       every port's OOM and OOF as in frame 9,
                                          and no OOM event
rx_rst_n  100 ns 41                       an OOM event on every port that was IM,
                                          OOF in frame 10, in frame and OOM in
                                          frame 11, IM in frame 12 but port 5
reg_rst_n 6 ns   41, four cycles after    every port OOF and OOM, with no OOM event
                 the request
========= ====== ======================== ==========================================

The mask leaves FIFO_UNDERFLOW out, because the interface specification does
not say whether a reset clears it. A cl reset reaches neither the overhead
unit nor the status of rx_clk, so port 8 stays in frame and IM. An rx reset
clears the multiframe state with the rest of each port's rx state. It lasts
more than 25 reg_clk cycles here, long enough for every level to pass the
synchronizer, so OOF and OOM must read 1 in the first cycle. LOF, the BDI
bits and FIFO_OVERFLOW are 0 throughout the run, so that read checks only
that the reset sets none of them. The rx_reset run keeps its counter read as
the first access, since after its short reset of 1.3 ns a first read may
find OOM either way, the new level being at most a few nanoseconds old.
After the reg reset, OOF and OOM must read 1 at the first access because
PORT_ENABLE is back at 0, whatever the synchronizers, which have just left
their reset, carry then. The copy that follows then clears every port in
rx_clk, and the OOM that this brings must raise no event, since the status
was 1 already.

The reference model supervises MFAS as well. Frame 3 of the vectors carries
its MFAS with bits 5 and 0 inverted. A port that goes in frame with frame 1
is IM by frame 2 and takes frame 3 as one wrong value, so its PORT_STATUS
ends with OOM at 0. One that goes in frame with frame 2 finds frames 2 and 3
out of sequence and ends with OOM at 1. The TTI bytes of frame 3 land at the
index of the MFAS as received, which the TTI words of the vectors check.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail on a scratch copy of the RTL with one rule
broken, and none of these copies is committed. A copy was built from the
worktree's root with tb/caracal_frm_tb.f, its rtl/ paths pointing at the
copy, and run as the bench check runs it::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module caracal_frm_tb \
        -f COPY/bench.f --Mdir COPY/obj -o bench -j 4 --output-groups 4 --output-split-cfuncs 1000
    COPY/obj/bench +test=multiframe +period_ns=0.941

The bench was that of commit 8736f81. Each row gives the rule as the copy
broke it and the first checks that failed, in the multiframe run unless
another run is named.

=========================================== ==================================================
Rule broken in the copy                     Checks that failed
=========================================== ==================================================
OOM at the fourth wrong MFAS in a row       frame 7: port 1 reads OOM, and csr_irq is set by
(MF_ERRORS_OUT of 4)                        port 2
a matching MFAS leaves the count of wrong   frame 9: port 4 reads OOM, with an OOM event
values as it was
in sequence compared in 9 bits, so no wrap  frame 3: port 0 reads OOM without an event, and
                                            the interrupt check misses port 0's event
the port clear leaves the IM flag           port 7 reads OOM 0 right after it is enabled
                                            again, and has an OOM event in frame 5
no OOM event                                frame 3: no event on any port; hunt and workload:
                                            PORT_EVENT reads without bit 6
csr_irq without IRQ_MASK                    csr_irq is set with port 0's event masked, and in
                                            frames 4 to 7
out-of-frame words leave the multiframe     frame 7: port 6 reads OOF without OOM; oof: port 2
state                                       reads OOM 0 after it went out of frame
the fifth wrong MFAS is not kept            frame 9: ports 2 and 11 read OOM, and csr_irq is 0
OOM not forced while disabled               reg reset: the first read of port 8 gives 01, and
                                            the ports that were IM have an OOM event
OOM event also in the settling cycles after frame 1: every port has an OOM event from the
a reg reset                                 power-up reset, and so do all after the reg reset
W1C of PORT_EVENT clears bit 6 with bit 5   port 8 has no OOM event after a write of 3F
IM after any two frames in frame            frame 3: port 5 reads IM; frame 9: port 3 reads
                                            IM after one frame in sequence
the rx reset leaves the IM flag             rx reset: the first read of port 8 gives 01
OOM also set while cl_clk is in reset       cl reset: the first read of port 8 gives 40, and
                                            the repeated reads find OOM events
in sequence taken as equal, without the     frame 3: every port but 5 reads OOM; vectors:
increment                                   ports 3 and 8 read OOM, 04 expected
=========================================== ==================================================

The model's own check was seen to fail the same way. A copy of
model/frm_model.py with MF_ERRORS_OUT at 4 printed MISMATCH for the cases of
four wrong values, five wrong values and a match inside a run, and
``python3 COPY/frm_model.py check`` exited with 1.

The reads after the rx reset failed too, at port 5 in frame 12 in the copy
that goes IM after any two frames, and at port 4's event in frame 10 in the
copy whose count is not restarted. In the vectors run both ports go in frame
with frame 1, so the expectations for frame 2, with OOM at 1, are written
but not used.

Configuration event
-------------------

Revision 03 of the register map adds CONFIG_DONE, bit 12 of DOMAIN_STATUS,
which the end of every configuration copy sets. The design may list twelve
runs at most and lists twelve, so each check of the bit opens one of the
runs, right after the power-up and the read of the reset values, while every
port is still disabled.

========= ======================================================================
Run       Check of CONFIG_DONE
========= ======================================================================
enable    set after the copy of a LOOP_CONFIG write, never while CONFIG_STATUS
          still reads 1, and still set 40 cycles later
slot      a write of 1 to bit 12 of DOMAIN_STATUS clears it, and writes of
          bits 8 to 11, of every bit but 12, and of 1s to other registers do not
hunt      IRQ_STATUS bit 12 and csr_irq with IRQ_MASK at 1000, no csr_irq with
          0FFF, and each change of csr_irq that a write causes one cycle after
          the write's acknowledge
overhead  a clear that meets the end of a copy, swept over 16 starts
oof       a configuration write while the bit is 1 leaves it at 1, and the
          copy of that write sets it again after a clear made during the copy
reg_reset 1 before reg_rst_n, 0 from the first access after it until the
          reset's own copy ends, then 1
rx_reset  CONFIG_STATUS 1 and CONFIG_DONE 0 during rx_rst_n, then 1 once the
          copy that follows it has ended
cl_reset  the same for cl_rst_n
========= ======================================================================

Where the end of a copy is checked, the bench reads DOMAIN_STATUS and
CONFIG_STATUS in turn. A DOMAIN_STATUS read that comes before a
CONFIG_STATUS read of 1 was made while the copy was still running, so it must
find CONFIG_DONE at 0, and the DOMAIN_STATUS read after the first
CONFIG_STATUS read of 0 must find it at 1. At least one CONFIG_STATUS read
must see the copy running. The copy of a register write lasts about six
reg_clk cycles, so one read sees it. After a reg reset two do, and after an
rx reset eleven, since that copy waits for the SRAM clear.

The host cannot aim a write at one cycle, so the overhead run sweeps the
clear. It writes LOOP_CONFIG, waits 0 to 15 cycles, writes 1 to CONFIG_DONE
and reads the bit once the copy is over, 32 times, with IRQ_MASK at 1000 and
no other interrupt source. csr_irq rises two cycles after the cycle in which
the copy ends, and a write is made in the cycle before its acknowledge, so
the bench can tell for each clear whether it came before the end, in its
cycle (acknowledged one cycle before csr_irq rises) or after it. A clear in or
before the cycle of the end must leave CONFIG_DONE at 1 with csr_irq still
set. A later one must leave it at 0, with csr_irq falling one cycle after the
acknowledge. The check fails unless each of the three cases came at least
once. On the RTL 12 clears came before the end, 2 in its cycle and 18 after.

The resets of the rx_reset, cl_reset, reg_reset, overhead, enable, overlap
and multiframe runs, all in mid-traffic, now also expect CONFIG_DONE once the
copy that follows the reset has ended, and clear it with bits 8 to 11. The cl
reset helper waits for CONFIG_STATUS to read 0 before it reads DOMAIN_STATUS.
The slot run clears the bit that the copy of its enable set, so that csr_irq
follows the slot errors alone.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The bench of commit a82fa1d was run on release 1.4's RTL (commit 8f1657e)
from a scratch copy outside the repository, built and run in Verilator as the
bench check does it. Every run fails first at its first read of ID, which
gives 46524D02 (``reset values: address 000 read 46524d02, expected
46524d03``). Each new check then fails at once:

========= ======================================================================
Run       First failure of the new check on release 1.4's RTL
========= ======================================================================
enable    config done after a write: CONFIG_DONE is 0 after the copy ended
slot      config done set: address 00a read 00000000, expected 00001000
hunt      irq status after the copy: address 009 read 00000000, expected 00001000
overhead  config meet: no csr_irq from the copy, attempt 0
oof       config done before a second write: DOMAIN_STATUS is 00000000
reg_reset config done before a reg reset: DOMAIN_STATUS is 00000000, then
          config done after a reg reset: CONFIG_DONE is 0 after the copy ended
rx_reset  config done after an rx reset: CONFIG_DONE is 0 after the copy ended
          (DOMAIN_STATUS 00000600)
cl_reset  config done after a cl reset: CONFIG_DONE is 0 after the copy ended
          (DOMAIN_STATUS 00000800)
========= ======================================================================

Release 1.4's RTL has no CONFIG_DONE at all, so these failures show only that
each check looks at the bit. Each rule of the new logic was also broken in a
copy of the revision 03 RTL, one at a time, and the run that holds its check
was simulated until a watchdog of 1.5 to 4 us, past the check. No copy is
committed.

================================== ========= ===========================================
Rule broken in frm_csr             Run       First failures
================================== ========= ===========================================
the clear wins over a set in the   overhead  no csr_irq from the copy in attempts 6
same cycle                                   and 22, then 0 clears in the cycle of the
                                             end
set when config_busy rises         enable    CONFIG_DONE read 1 before a CONFIG_STATUS
                                             read of 1
config_done left out of IRQ_STATUS hunt      irq status after the copy, and csr_irq not
bit 12                                       set under IRQ_MASK bit 12
any write to DOMAIN_STATUS clears  slot      config done kept by a clear of bits 8 to 11
a write of 1 to bit 12 of any      slot      config done kept by writes to other
register clears                              registers
config_done without its reset      reg_reset CONFIG_DONE read 1 before a CONFIG_STATUS
                                             read of 1, after the reset
================================== ========= ===========================================

In the first copy, a clear in the cycle of the end leaves the bit at 0, so
csr_irq never rises and the bench finds no end to compare with. Both the
missing interrupt and the missing clear in the cycle of the end fail the run.

Figures of revision 03
~~~~~~~~~~~~~~~~~~~~~~

The function and mutant checks ran on the worktree of commit 5619f69, the
revision 03 RTL (``signoff run signoff/caracal_frm.toml --only
lock,design,bench,coverage -j 3`` and ``signoff run signoff/caracal_frm.toml
--only mutants -j 3``). For the times, the same function check ran, without
the lock check, on an export of commit 54157b0, whose RTL is release 1.4's,
a few minutes later. The load average was about 8 to 10 during both.

============================== ================= =================
Figure                         Commit 54157b0    Commit 5619f69
============================== ================= =================
Runs passed                    12 of 12          12 of 12
Simulated, all runs            923 us            927 us
Wall time, all runs            14.2 s            14.3 s
Bench check, with its build    92 s              83 s
Lines reached                  99.3%             99.5%
Branches reached               98.7%             98.9%
Mutants caught, all            28 of 30 (93%)    28 of 30 (93%)
Mutants caught, control        19 of 20 (95%)    19 of 20 (95%)
Survivors                      3                 3
Mutant check time                                288 s
============================== ================= =================

The figures of commit 54157b0's mutant column are those of release 1.4's
release run. The draw of revision 03 holds no mutant in the new logic, and
its survivors are the three of release 1.4 (sections Draw of release 1.1 and
Draw of release 1.3), so the hand-made copies above stand in for mutants of
CONFIG_DONE. The wall time of the runs is the sign-off command's
rtl_simulation_s.

Reset events
------------

The rx_reset and cl_reset runs open, while every port is still disabled,
with a check that one reset sets RX_RESET_SEEN or CL_RESET_SEEN once. With
IRQ_MASK at 1000, the reset pin falls 5, 43, 150 and 300 ps before a rising
edge of reg_clk. A first reset at each phase gives the cycle in which
csr_irq rises. A second reset at the same phase has a write of 1 to the bit
acknowledged in that cycle, so the write is made in the first cycle in
which the bit reads 1. The bit must then read 0, and csr_irq must fall one
cycle after the acknowledge. The bench also checks that csr_irq did rise in
the cycle of the acknowledge, since the write would otherwise have missed
that cycle. cl_rst_n is held for 6 ns and rx_rst_n for 40 ns, which keeps
the slot error that follows an rx reset out of the check. The cl_reset run
adds a fifth case, a cl reset of 0.3 ns that falls 50 ps after a rising
edge of reg_clk, so that CL_IN_RESET rises and falls between two edges. It
must set the bit once too. The check adds about 1 us of simulated time to
the cl_reset run and 3 us to the rx_reset run.

The check was seen to fail on the RTL of commit ad08600, where the cl_reset
run failed at all four phases with the bit left set, for example
``CL_RESET_SEEN, pin 5 ps before reg_clk for 6.0 ns, second reset: a clear
made in the first cycle of the bit left DOMAIN_STATUS 00000800, with csr_irq
set``. The
rx_reset run passed on that RTL, so it was also run on a hand-made copy in
which the rx configuration sink's reload level set RX_RESET_SEEN one cycle
after RX_IN_RESET did. It failed there at all four phases with
DOMAIN_STATUS 00000401 and csr_irq set. At 700 and 900 ps before the edge
the cl_reset check passed on commit ad08600, as the two sets then fall in
one cycle. The short cl reset passes on both RTLs, and it failed on a copy
of the mended RTL in which only the rise of CL_IN_RESET sets the bit
(``first reset: DOMAIN_STATUS is 00001000, expected 0800 under mask 0c00``).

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

Release 1.6's draw holds a mutant at the same place, "bit 105 of the value
after 'prev_word <= '0;' inverted", which inverts the bit at the output of
the row's load multiplexer, in every word that port 4 stores. The reading
above, of the clear value alone, does not hold for it, and the hunt run now
catches it (section Draw of release 1.6).

The mutant check on release 1.1's RTL and bench (commit 878f8a4, ``signoff
run signoff/caracal_frm.toml --only mutants -j 6``, 6 min 22 s) caught 28 of
the 30 (93%) and 20 of the 20 control mutants, with the two above as the
survivors, and so did CI and the clean whole sign-off run of release 1.1 on
commit 5746356. Before the enable run's last part, on commit d5f4b12, it caught
27 of the 30, with the cl port clear as the third survivor.

Draw of revision 02
~~~~~~~~~~~~~~~~~~~

The RTL of ID revision 02, with multiframe alignment, brings one mutant of
its own into the draw: the settling condition of the OOM event stuck at 0.
The workload run catches it, since each port then goes IM without the event
that the run's PORT_EVENT reads expect. The rest of the draw is that of
release 1.1.

The mutant check on commit 8736f81, with that RTL uncommitted beside it
(``signoff run signoff/caracal_frm.toml --only mutants -j 4``, 710 s at a
load average of about 19), caught 28 of the 30 (93%) and 20 of the 20
control mutants, against bars of 85% and 70%. The same check on commit
378fb04 gave the same figures in 473 s. The two survivors are those of
release 1.1 above, and the reasoning given there still holds, since neither
the read pointer's copy nor the aligner's previous word changed.

Draw of release 1.3
~~~~~~~~~~~~~~~~~~~

Release 1.3 puts registers that hold in almost every cycle behind clock
gates, and its enables bring new mutants into the draw. The testbench is
locked for this release, so no check was added. The mutant check in the
release run on commit fd54574 caught 28 of the 30 (93%) and 19 of the 20
control mutants (95%), against bars of 85% and 70%. Three mutants of the
draw were proved equivalent, among them a clock gate's enable stuck at 1,
which only opens the gate more often (``u_cfg_rx.clear_enable``), and one
was set aside, since it only changes the TTI SRAM's enable while the SRAM is
idle. The two survivors of the whole draw are those of release 1.1 above.

The survivor in control logic is ``u_tti_ram.clear_addr[4]`` inverted. It
changes only the order in which the TTI SRAM is cleared after reset, and no
pin can show it (section TTI clear after an rx reset).

TTI clear after an rx reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a reset of the rx domain the TTI SRAM wrapper writes zero into all
256 words, counting ``clear_addr`` from 0 to 255, and RX_IN_RESET stays 1
until ``clearing`` falls. Until release 1.4 no run read a TTI word that had
held bytes after a reset. The rx_reset run sends no trail trace, so its words
are zero with or without the clear.

The overhead run now ends with an rx reset of 30 ns, once its own checks
have passed and every port's trail traces hold the bytes of the frames sent
(42 of the ports' 384 TTI registers are non-zero on the run's seed). From the
first reg_clk cycle after the pin rises, the bench reads one TTI register
over and over, the last in address order that holds bytes. While the SRAMs
are cleared each read must be acknowledged within three cycles with zero,
and the first read that reaches the SRAM, which takes longer, must find its
word zero too. On the RTL the 22nd read is the first to reach it. No access
meets the reset itself, so the RX_RESET_ACCESS that the reset helper expects
afterwards must come from these reads. Every TTI register (0x200 to 0x3FF)
must then read zero, including the 128 registers of the 64 words that no
port uses. The interface specification (section Resets) gives the set of
words and the 256 cycles but not the order, so the check asks for no order.

The check was seen to fail on a copy of the RTL whose clear ends after word
127 (``clear_addr == 8'h7F``). The overhead run fails first at::

    BENCH FAIL 76023.7 ns: tti clear: TTI address 377 read 39000000 during or just after the clear (done 1)

and then at every word of ports 8 to 11 that held bytes. The bench of commit
7001b4e passes every run on that copy, started from zeros as the bench check
starts it.

The mutant check draws ``clear_addr[4]`` inverted at the register's output
(Yosys's ``$dff``, pin Q), so the increment, the end compare and the SRAM
address all see bit 4 inverted. From the reset value 0, clear cycle k then
writes word k for odd k and word k XOR 16 for even k:

============ === === === === ===== === === === ===== ===
Clear cycle  0   1   2   3   ...   16  17  18  ...   255
============ === === === === ===== === === === ===== ===
RTL          0   1   2   3   ...   16  17  18  ...   255
Mutant       16  1   18  3   ...   0   17  2   ...   255
============ === === === === ===== === === === ===== ===

XOR with 16 keeps a word's parity, so the mutant also writes every word
exactly once, and word 255, which ends the clear, comes in cycle 255 as on
the RTL. ``clearing`` therefore falls in the same cycle. While it is 1 the
SRAM takes nothing but these writes of zero, because no update or host
access can start and the two read registers load only on an update's or a
host read's cycle. When it falls both have every word at zero and the same
state. Both ``clear_addr`` registers then hold 0, which the mutant reads as
16, and their clock gate holds them until the next reset. A reset in the
middle of a clear restarts both walks. The register port cannot reach the
SRAM during the clear either, since frm_host_rx ignores a request that rises
then and the register domain answers at once while RX_IN_RESET is 1. The
mutant therefore changes nothing at any pin for any inputs, and no test can
catch it. The mutant check's proof, which starts from zeros, did not decide
it within its minute, since the two walks differ for 256 cycles before they
meet again. The project's own proof on the wrapper alone decides it (section
Proof on the TTI SRAM wrapper below).

These runs agree with that:

* The new bench on a copy of the RTL with ``clear_addr`` taken from a
  register through an XOR with 8'h10 passes the overhead run, and its 22nd
  read is again the first to reach the SRAM.
* The new bench built on the mutant check's own netlist of the run below,
  with ``+signoff_mutant=99``, passes all twelve runs.
* A random comparison of the wrapper and the mutated copy over 2,000,000
  cycles found no difference. Its bench was never committed and the run
  cannot be repeated, so the proof below replaces it.

The function and mutant checks before and after the change ran one after the
other on a worktree of the commit named (``signoff run
signoff/caracal_frm.toml --only lock,design,bench,coverage -j 4`` and
``signoff run signoff/caracal_frm.toml --only mutants -j 4``):

============================== ================= =================
Figure                         Commit 7001b4e    Commit 56577e7
============================== ================= =================
Runs passed                    12 of 12          12 of 12
Simulated, all runs            907 us            923 us
Wall time, all runs            22.2 s            26.6 s
Lines reached                  99.3%             99.3%
Branches reached               98.7%             98.7%
Mutants caught, all            28 of 30 (93%)    28 of 30 (93%)
Mutants caught, control        19 of 20 (95%)    19 of 20 (95%)
Survivors                      3                 3
Mutant check time              379 s             363 s
============================== ================= =================

The survivors are the same three, the two of release 1.1 and
``clear_addr[4]``. The wall time moves with the other work on the machine,
whose load average was between 6 and 20 during these runs. The overhead run
took 2.3 s before and 2.6 s after, and the other runs, which did not change,
took from 0.3 s less to 0.9 s more.

Proof on the TTI SRAM wrapper
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make tti_clear`` proves with the formal tool (SymbiYosys, with Yosys, ABC
and Yices) that the mutant shows at none of the wrapper's pins. The wrapper's
pins are all that the rest of the block sees of the TTI SRAM, so this holds
at the block's pins too. A script writes a copy of rtl/frm_tti_ram.sv at
build time, never committed, in which the stored value of ``clear_addr`` is
read with bit 4 inverted wherever it is read, as the mutant check draws it
(tests/tti_clear/make_copy.py). A miter drives the RTL and the copy from the
same inputs. Reset is asserted in the first cycle and may come again in any
cycle, in the middle of a clear too. Host accesses may start in any cycle,
and an update may start in any cycle that the wrapper's own assertion allows
(no read or write of the previous update in flight). The inputs change after
the falling edge of the clock, as a testbench drives them.

Each SRAM is modelled by one watched word, at an address that the proof
leaves free and that is the same in both designs. A read of any other word
returns any value, chosen afresh in every cycle and for each design. The
wrapper reads a word only to return it to the host or to write it back to
the same address with one byte replaced, so data from another word never
reaches the watched one, and a proof for a free address holds for every
word. The kit's clock gate is modelled as a latch that holds the enable while
the clock is high, so the registers behind the wrapper's four gates load as
in the RTL. The formal tool's global clock takes two steps for each rx_clk
cycle.

The claims are checked in every step from the first reset on:

================================ ===============================================
Claim                            When
================================ ===============================================
``clearing`` equal               always
host_done equal                  always
host_rdata equal                 after a host read of the watched word, until
                                 the next host read
watched word equal               whenever neither design is clearing
================================ ===============================================

The induction needs these invariants beside the claims, where r is the RTL's
``clear_addr`` and w the watched address:

* The copy's ``clear_addr`` as read is r for odd r and r XOR 16 for even r,
  so its stored value is r XOR 16 for odd r and r for even r. Each map is its
  own inverse.
* While clearing, no update read or write and no host access is in flight,
  and host_done is 0.
* update_read, update_write and host_busy are equal, and so are the update's
  address, lane and byte while an update is in flight.
* The SRAM read data are equal in the cycle after a read of the watched word
  by an update or the host, and update_data is equal when its write goes to
  the watched word.
* While clearing, the RTL's watched word is zero once w < r, and the copy's
  once its map of w is below r, the cycle in which the copy writes word w.

A third task is a goal that the run must reach, so that the claims are seen
to hold on live traffic: after the clear, a word is written and read back
with data other than zero.

The run on commit 2aecf0c, with the three tasks side by side at a load
average of about 4.5:

============ ===================== ============ ============================== ========
Task         Engine                Depth        Result                         Time
============ ===================== ============ ============================== ========
bmc          ABC bmc3              640 steps,   PASS, no difference            293 s
                                   320 cycles
prove        Yices, k-induction    8 steps,     PASS, base case and induction  1 s
                                   4 cycles
read_back    ABC bmc3              640 steps    goal reached at step 523       110 s
============ ===================== ============ ============================== ========

``make tti_clear`` took 294 s and ended with ``tti_clear: 1 passed, 0
failed``. This is a proof for any inputs that keep the update rule, bounded
to 320 cycles and unbounded by k-induction at a depth of 8 steps, with the
memory abstraction above. It takes the mutant in the form that the mutant
check draws. The mutant check itself still lists ``clear_addr[4]`` as a
survivor, because its own proof is not changed.

The failing case, ``make test_tti_clear``, runs the same miter on a copy
whose clear ends after word 127 (``clear_addr == 8'h7F``), with the copy's
address map set to r. The bounded run must fail on ``clearing`` and the
induction must not pass. On commit 2aecf0c it took 24 s::

    [tti_clear_bmc] summary:   failed assertion tti_clear_miter._witness_.check_flatten_u_same_clearing__assert_formal_sources_v_28_6 at formal_sources.v:28.13-28.31 step 257
    [tti_clear_bmc] DONE (FAIL, rc=2)
    [tti_clear_prove] DONE (UNKNOWN, rc=4)

In step 257 both designs have cleared words 0 to 127, and the copy's
``clearing`` has fallen while the RTL's is still 1.

The flow's equivalence checker cannot decide the claim. It compares the SRAM
at its pins, and the copy's SRAM address differs from the first cycle of the
clear, so on the RTL of commit 56a1f54 it reported address bit 4 of the SRAM
as a difference.

Draw of release 1.6
~~~~~~~~~~~~~~~~~~~

The release run of release 1.6, on commit 1c74717, left three survivors. Two
of them show at the pins, and the bench now has a check for each:

===================================== ====================================== =======================
Mutant                                Effect at the pins                     Check
===================================== ====================================== =======================
1, frm_oh, port 4's stored JC code of a vote of 00 or 10 becomes 01 or 11    overhead: JC vote cases
row 1, bit 0 stuck at 1               where one of the two other JC bytes
                                      has bit 0 set, so the port justifies
                                      where the line does not
8, frm_align, port 4's previous word, every word that port 4 stores has bit  hunt+slot: every port
bit 105 inverted at the output of the 105 inverted, which reaches its FAS    at offset 0
row's load multiplexer                search and its aligned word at
                                      offsets 0 to 22
98, frm_tti_ram, clear_addr[4]        the TTI SRAM is cleared in another     none possible
inverted                              order
===================================== ====================================== =======================

Mutant 8 stands where the aligner's survivor of release 1.1 stood, and the
reasoning given for that one took it for the clear value alone. In the
mutant check's netlist the bit is inverted at pin Y of the multiplexer that
chooses between zero and the line word, so it acts on both. The bit is
window bit 233. It lies in the FAS at offsets 0 to 22, where the whole FAS
comes from the previous word, and in the aligned word at those offsets as
bit 105 + offset. No run put port 4 there. The hunt run gives it offset 39,
and the other runs that send on port 4 give it 81 or 83.

Mutant 98 is the survivor of release 1.3 (section TTI clear after an rx
reset). In release 1.6's RTL ``clearing`` and ``clear_addr`` still take the
rx reset, and no update or host access reaches the SRAM while ``clearing``
is 1, so the reasoning given there still holds, and the proof there takes
today's wrapper. A copy of release 1.6's RTL
with ``clear_addr`` read through an XOR with 8'h10 passed all twelve runs of
the new bench in the simulator, at 800 ps and line_rate at 941 ps.

The mutant check on commit 77069da (``signoff run signoff/caracal_frm.toml
--only mutants -j 8``, 130 s) caught 30 of the 30 (100%) and 19 of the 20
control mutants (95%), against bars of 85% and 70%. The overhead run caught
mutant 1 and the hunt+slot run mutant 8, and mutant 98 is the one survivor.
Every other mutant kept its verdict of the release run.

JC vote cases
^^^^^^^^^^^^^

The overhead run sends every port a JC code and one errored JC byte in each
frame, from four cases taken in turn, each port from a case of its own. The
errored byte has both code bits inverted.

==== ==== ========== ========== ===============================
Case Code Errored    JC bytes   Vote and action in row 4
          byte, row  rows 1-3
==== ==== ========== ========== ===============================
0    00   3          00 00 11   00, NJO stuff and PJO data
1    11   3          11 11 00   11, positive justification
2    01   1          10 01 01   01, negative justification
3    10   2          10 01 10   10, NJO stuff and PJO data
==== ==== ========== ========== ===============================

The 2-of-3 vote must give the code that was sent (interface specification,
section Overhead), and the sources fill NJO and PJO of row 4 by that code. A
code bit of any of the three JC bytes that is stuck at either value tips
one of the four votes. A tipped vote moves the port's client stream by one
byte, which the client checker finds (section Client streaming bus), and
counts a justification that was not sent in counter 6 or 7, which the run
reads at its end (section Register port). The cases draw no random numbers,
so the BIP-8 errors, BEI and BDI that the run sends are as before.

Every port is in frame for four frames of the run, and the run fails unless
each port took all four cases in frame. With ``+frames=2`` the run is a
frame shorter, and that check fails for every port, for example::

    BENCH FAIL 48328.3 ns: overhead: port 8 met JC vote cases 1101 in frame, not all four

A copy of the RTL with port 4's stored bit stuck at 1, as in mutant 1, fails
the overhead run in the simulator at 800 ps. Case 0 gives a negative
justification and case 3 a positive one::

    BENCH FAIL 36047.6 ns: port 4 client word 1660: expected 81b7007d5616024ceb2e7c87092e24e3 (byte 41839), seen 81007d5616024ceb2e7c87092e24e398; it is not in the recent stream
    BENCH FAIL 62379.7 ns: overhead: counter 6 of port 4 is 2, expected 1
    BENCH FAIL 62411.7 ns: overhead: counter 7 of port 4 is 2, expected 1

Every port at offset 0
^^^^^^^^^^^^^^^^^^^^^^

A port must find the FAS at any bit offset (interface specification, section
Framing), and the aligner keeps each port's previous word in a row of its
own. At offset o the aligned word is the low 128 - o bits of the previous
line word followed by the high o bits of the current one, so the client bus
sees only bits 127 - o to 0 of the port's row, and the FAS at that offset
starts at bit 127 - o too. The first part of the hunt run gives each port
one offset, from 0 to 127, so a fault in a row bit above 127 - o could not
show there.

After its checks the hunt run therefore disables every port, restarts each
source at offset 0 with its first FAS 24 + 10 p words later for port p, and
enables all twelve. Each port must go in frame within HUNT_FRAMES + 1.5
frames, the client checker follows a quarter of a frame of its payload, and
its PORT_STATUS must show OOF at 0. At offset 0 the aligned word is the whole
previous word, so every bit of every port's row reaches the client bus. The
part adds 16 us of simulated time and about 0.3 s to the run. The slot test
that follows starts from a full reset, as before.

Copies of the RTL with one bit of one port's row inverted in every word fail
the run in the simulator at 800 ps. Port 4's bit 105, as in mutant 8, lies in
the FAS at offset 0, so port 4 never goes in frame::

    BENCH FAIL 55428.3 ns: port 4 not in frame after 2.5 frames
    BENCH FAIL 58427.7 ns: hunt at offset 0: PORT_STATUS of port 4 is 00000041, expected 1000000 under mask 1000001

Port 1's bit 60 lies outside the FAS at offset 0 and outside what port 1 uses
at its first offset, 96. The first part passes, and the client checker fails
the second at port 1's first word::

    BENCH FAIL 38156.6 ns: port 1: first word a185015a132d247f38f3c4708c11b843 is no frame start of frame 0 or later; it is not in the recent stream

Draw of release 1.7's square
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The square outline wraps the block as u_frm (rtl/square/caracal_frm_square.sv),
and the mutant check draws its mutants by instance name, so the square gets
a draw of its own. In the release run of release 1.7, on commit fbabab2, the
square's draw caught 26 of 30 mutants and 19 of 20 in control logic, where
the 2:1 block's caught 30 of 30 and 19 of 20. Three of the five survivors
show at the pins, and the bench now has a check for each. The other two show
at no pin.

===================================== ====================================== =======================
Mutant                                Effect at the pins                     Check
===================================== ====================================== =======================
1, frm_csr, port 4's FIFO_UNDERFLOW   PORT_EVENT bit 5 of port 4 is set      cl_reset: FIFO_UNDERFLOW
stuck at 0 at the input of the        again in every reg_clk cycle in        held
change compare                        which FIFO_UNDERFLOW is 1, so it
                                      cannot be cleared while the status
                                      holds
7, frm_egress, port 7's underflow     port 7's flag toggles in every cl_clk  cl_reset: FIFO_UNDERFLOW
flag inverted where it is kept        cycle instead of holding, and          held, and 0 after the
                                      PORT_STATUS bit 5 shows whatever the   restart
                                      synchronizer samples
8, frm_hunt_first, bit 1 of node      a FAS at offset 116 or 117 is taken    hunt+slot: offsets 112
61's index stuck at 1 where node 30   at 118 or 119, so the port never goes  to 123
takes it                              in frame
24, frm_fifo, port 11's write hold    none, the words written before the     none possible
stuck at 0                            first row start after a flush are
                                      drained before that row start
90, frm_pm_ram, host read enable      none, the counter SRAM's read          none possible
stuck at 1                            register also loads on a host write,
                                      and the next read loads it again
                                      before anything uses it
===================================== ====================================== =======================

Mutants 1 and 7
^^^^^^^^^^^^^^^

A running port whose line stops keeps asking its empty FIFO for words, so
every turn sets FIFO_UNDERFLOW, and the bit holds until the port is cleared
(interface specification, section Client streaming bus). No run looked at
the bit there, nor at a restarted port. The cl_reset run now takes
FIFO_UNDERFLOW into its status check half a frame after its last cl reset,
where every port must read 0, because a restarted port begins at its row
start with that row's words in its FIFO. The run then stops every source and
drains the FIFOs. It reads FIFO_UNDERFLOW of every port as 1, writes bit 5 of
each PORT_EVENT back, and after eight reg_clk cycles reads that event bit as
0 and the status still as 1. The status has not changed, so no event may be
set (section Register port).

In mutant 1 the change compare of port 4 sees the previous status on one
side and 0 on the other, so it sets the event in every cycle in which the
previous status is 1. In mutant 7 port 7's flag takes its own inverse in
every cl_clk cycle, and a turn that finds the FIFO empty only holds it at 1
for one cycle more. It toggles at 500 MHz, and a hardware copy would show a
random value at each read. The bench's reg_clk is exactly four cl_clk
cycles, so the synchronizer samples the flag at the same phase every time,
and the value that it shows is fixed by the last reset, clear or turn. A
copy of the RTL with this mutant read 0 after the sources stopped at 800 ps,
where the RTL reads 1, but 1 at 941 ps, and passed there. The check after
the restart reads 1 where the RTL reads 0, at 800 ps, at 941 ps and at
cl_clk periods of 0.999, 1.001 and 1.002 ns, so at every clock tried at
least one of the two checks fails. Both rest on the phase that the sampling
meets, so this is not a catch at every phase.

Mutant 8
^^^^^^^^

frm_hunt_first gives the lowest offset of the 128 at which the FAS matches
through a tree in heap order (leaf i is node 128 + i). Node 30 covers
offsets 112 to 119 and its right child, node 61, covers 116 to 119. Bit 1 of
node 61's index says that the match lies in 118 or 119. The mutant sets that
bit wherever node 30 takes node 61, so a lone FAS at 116 or 117 comes out two
offsets too high. The port then looks for the next FAS at the wrong offset
and never goes in frame.

The first part of the hunt run gives the ports offsets 0, 3, 11, 21, 39, 57,
72, 78, 84, 90, 96 and 127, the second part offset 0, and the other runs use
(19 p + 7) mod 128, 19 p + 5, 101 for one port of the rx_reset run and 37 and
101 for the vectors. None of them is 116 or 117. A third part of
the hunt run now restarts port p at offset 112 + p, with its first FAS
24 + 10 p words after the restart, and each port must go in frame within
HUNT_FRAMES + 1.5 frames with OOF at 0. The part adds 14 us of simulated
time. It does not cover the tree in full, because a stuck bit in a node shows
only at the offsets under that node, and the runs together use 41 of
the 128 offsets.

Mutants 24 and 90
^^^^^^^^^^^^^^^^^

After a flush, frm_fifo holds each port's writes until its next row start.
In mutant 24 port 11 writes from the end of the settle count instead. The
words that it writes before the row start meet the drain that the RTL
already relies on when the egress waits for a later row start (after a cl
reset, until the configuration copy enables the port): the read pointer of a
port that is not running steps one word a round while the FIFO is not empty.
A row carries its 237 payload words in the 238 line words after its overhead
word and none in the 16 FEC words at its end. The drain takes a word every
12 ns and a port's line word comes every 11.5 ns at the specified line rate,
so at most about 9 surplus words build up in a row, and the FEC words give
the drain 15 turns to remove them. Even a hub that fills every round at
941 ps leaves 13 words. The FIFO is therefore empty again before the row
start, the egress starts there with the same words as in the RTL, and the
surplus stays well below the 21 words at which a word would be dropped. The
mutant survived all twelve runs in the release run and in the check below,
among them the cl resets of the cl_reset and overlap runs. This is
reasoning, not a proof.

In mutant 90 the host read register of frm_pm_ram is loaded on a host write
as well as on a read. frm_host_rx returns zero for a write and takes the
register's value only at the end of a read, one cycle after the wrapper has
loaded it for that same read, and an access that meets an rx reset is
answered with zero by frm_csr. The value loaded on a write therefore reaches
no pin, and only the activity of the register's clock gate changes. This is
reasoning, not a proof.

Copies of the RTL with each mutant, not committed, were run in the simulator
with the bench of the commit given. With the bench of 8385e59 the RTL itself
passed cl_reset at 800 ps, at 941 ps and at a cl_clk of 1.001 ns.

====== ========= =============== =====================================================================================================================================
Mutant Run       Commit, clock   Result
====== ========= =============== =====================================================================================================================================
1      cl_reset  e9b0c73, 800 ps ``BENCH FAIL 40187.7 ns: cl reset, sources stopped: PORT_EVENT of port 4 is 00000061 with FIFO_UNDERFLOW held``
7      cl_reset  e9b0c73, 800 ps ``BENCH FAIL 39943.7 ns: cl reset, sources stopped: PORT_STATUS of port 7 is 00000000, expected 0100000 under mask 1100000``
7      cl_reset  e9b0c73, 941 ps BENCH PASS
7      cl_reset  8385e59, 800 ps ``BENCH FAIL 39107.7 ns: cl reset: PORT_STATUS of port 7 is 00000020, expected 0000000 under mask 1110011``, then the two lines above
7      cl_reset  8385e59, 941 ps ``BENCH FAIL 39155.7 ns: cl reset: PORT_STATUS of port 7 is 00000020, expected 0000000 under mask 1110011``
8      hunt+slot e9b0c73, 800 ps ``BENCH FAIL 72012.3 ns: port 4 not in frame after 2.5 frames``, and the same for port 5
24     cl_reset  e9b0c73, 800 ps BENCH PASS
24     overlap   e9b0c73, 800 ps BENCH PASS
====== ========= =============== =====================================================================================================================================

Runs
^^^^

The bench and mutant checks below ran one after the other in the order
given, at load averages between about 1 and 19. Commit e9b0c73 holds the
checks of offsets 112 to 123 and of FIFO_UNDERFLOW after the sources stop,
and 8385e59 adds FIFO_UNDERFLOW to the status check after the restart.

======= ============================================================================= =========================================
Commit  Command                                                                       Result
======= ============================================================================= =========================================
e9b0c73 ``signoff run signoff/caracal_frm.toml --only lock,design,bench -j 4``        PASS, 17 of 17 bench items, runs 43.1 s
e9b0c73 ``signoff run signoff/caracal_frm_square.toml --only lock,design,bench -j 4`` PASS, 17 of 17 bench items, runs 34.1 s
e9b0c73 ``signoff run signoff/caracal_frm_square.toml --only mutants -j 6``           PASS, 29 of 30 and 19 of 20 caught, 346 s
e9b0c73 ``signoff run signoff/caracal_frm.toml --only mutants -j 6``                  PASS, 30 of 30 and 19 of 20 caught, 323 s
e9b0c73 ``signoff run signoff/caracal_frm.toml --only lock,design,bench -j 4``        PASS, 17 of 17 bench items, runs 49.4 s
8385e59 ``signoff run signoff/caracal_frm_square.toml --only lock,design,bench -j 4`` PASS, 17 of 17 bench items, runs 45.0 s
8385e59 ``signoff run signoff/caracal_frm_square.toml --only mutants -j 6``           PASS, 29 of 30 and 19 of 20 caught, 314 s
8385e59 ``signoff run signoff/caracal_frm.toml --only lock,design,bench -j 4``        PASS, 17 of 17 bench items, runs 45 s
8385e59 ``signoff run signoff/caracal_frm.toml --only mutants -j 6``                  PASS, 30 of 30 and 19 of 20 caught, 314 s
======= ============================================================================= =========================================

The runs simulate 1,080 us, 14 us more than before, all of it in hunt+slot.
Every bench check but the first of the square printed the note ``the runs
took 43 s in all; over 40 s makes gatesim and mutants slow``, with 43 s to
49 s. The square's first check took 34.1 s for the same simulated times, and
the wall time follows the load on the machine more than the bench. The
release run of release 1.7, on commit fbabab2 and before these checks, had
already printed the note, with 52 s for the 2:1 block's runs and 43 s for
the square's. Every bench check gave bench_client_gbps at 123.78.

=============================== ======================= =======================
Square's draw                   Release run, fbabab2    e9b0c73 and 8385e59
=============================== ======================= =======================
All mutants caught              26 of 30 (86.7%)        29 of 30 (96.7%)
Control mutants caught          19 of 20 (95%)          19 of 20 (95%)
Survivors                       1, 7, 8, 24, 90         24, 90
=============================== ======================= =======================

The draw was the same as in the release run at both commits. Mutants 1 and
7 were caught by cl_reset and mutant 8 by hunt+slot, and every other mutant
was caught or left as before. On e9b0c73 four of them were caught by another
run first. On 8385e59 mutants 16 and 100, which hung the cl_reset run in the
release run, ended it with BENCH FAIL on a missing csr_ack, and the mutant
check counts either as a catch. The
2:1 block's draw was also the same as in its release run at both commits,
with mutant 98 of section TTI clear after an rx reset as its one survivor.
Its mutant 91, which hung a run in the release run, ended one with BENCH
FAIL on 8385e59.

Start from random values
------------------------

The bench check starts every variable at zero. To see whether reset alone
brings the block to a known state, the runs were also started from random
values, with the bench itself (clocks, pins and models) started as in the
bench check. Two ways were used:

* Verilator, on a build like that of scripts/run_bench.sh, run with
  ``+verilator+rand+reset+2 +verilator+seed+N``.
* The simulator, with the block (every instance of caracal_frm) started from
  random two-state values under seed N. It reports a failed assertion and
  goes on, so one run shows every failure.

On the RTL of release 1.4, with the bench of that release, which held
rx_rst_n, cl_rst_n and reg_rst_n low from time 0, every seed stopped at time
0 on an assertion of frm_fifo.sv. The line numbers below are those of
release 1.4.

===== ========================================= ================ ====================
Line  Assertion                                 Verilator        Simulator
===== ========================================= ================ ====================
518   read pointer codes step one bit (cl_clk)  time 0           0.1 ns and 1.1 ns
516   write pointer codes step one bit (rx_clk) time 0           0.3 ns
370   fill within the depth (cl_clk)            time 0           not seen
===== ========================================= ================ ====================

Cause
~~~~~

frm_reset_sync sets its two flops on a falling edge of the pin, and a pin
that is low from time 0 gives the simulators no edge. rx_reset and cl_reset
therefore keep their random start value until the first clock edge of their
domain, where the clocked branch of the synchronizer sets them. Until then
every register of the domain is random, cl_flushing among them, and an
assertion that samples at the first edge, or looks back to the cycle before
it, checks random values. In the hardware the kit's DFFASRHQNx1 sets while
its pin is low, so reset holds from power-up, and no check looks at a cycle
before it.

The simulator's run at seed 1 shows it. Before the first cl_clk edge
cl_reset, cl_flush_req, rx_req_seen and rx_ack_seen are all 0, so
cl_flushing is 0. At the edge, port 4's read pointer row takes a step from
its random state, and its Gray code goes from 000100 to 111110, while
cl_reset and cl_flushing rise. At the second edge, 1.1 ns, the check of line
518 finds ``$past(cl_flushing)`` at 0 and a step of four bits in port 4's
code, and fails. The same edge loads every port's code with that of
PTR_FIRST (001110), since cl_flushing now opens the row clock gates. At the
first edge of each clock the checks with ``$past`` also see no previous cycle
at all.

Verilator also clocks both domains once at time 0, before the bench's first
edges. A scratch copy of release 1.4's frm_fifo.sv with a print on every
clock edge showed rising edges
of rx_clk and cl_clk at 0 ps, where the assertions then ran on the random
start state itself (cl_reset was 1 at seed 1 and 0 at seed 2). Verilator
takes ``disable iff`` on the values before the edge, so the fill check of
line 370 failed there too, although it is off while cl_flushing is 1.

This is a fault of the assertions, not of the design. Every register that
they read is set within the first clock edges of reset: the pointer rows
through the clock gates that rx_flushing and cl_flushing open, the rest
directly. Every run below that got past time 0 ended with BENCH PASS, so
the bench found no register that reset leaves unset and that reaches a pin.
Nothing is left for a change in metal.

Change
~~~~~~

The assertions of frm_fifo.sv now wait for a clock edge in reset. Two flags,
rx_reset_seen and cl_reset_seen, start at 0 and are set by the first edge of
their clock at which the domain's reset is 1. Every assertion of the FIFO is
off until its flag is set, and the two single-step checks are also off while
their domain is in reset, as the other assertions of the RTL are. The flags,
the assertions and the functions that they call stand under
``ifndef SYNTHESIS``.

Each flag is set in the pass action of an assertion that always holds. A
first form set them in a plain ``always`` block, and the sign-off command's
design check failed it, because the RTL may hide only assertions from
synthesis. The committed form passes that check (14 of 14 items). No
synthesized logic changed, which synthesis of the RTL before and after
confirms:

================ ============== ==============
Figure           Release 1.4    Corrected
================ ============== ==============
Netlist SHA-256  cc89ae91...    cc89ae91...
Cells            35,287         35,287
Registers        11,983         11,983
================ ============== ==============

Reset pins of the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the FIFO corrected, assertions of other units still stopped Verilator
on some seeds (frm_demap.sv, frm_tti_ram.sv, frm_pm_ram.sv, frm_host_rx.sv,
frm_egress.sv and frm_hunt.sv, table below). They meet the same random
reset, and here the fault is in the bench. It held the three reset pins low
from time 0, as the chip does from power-up, but a simulator sets
frm_reset_sync's flops only on a falling edge of the pin, where the kit's
DFFASRHQNx1 sets while the pin is low.

The bench now starts rx_rst_n, cl_rst_n and reg_rst_n at 1 and pulls them
low at 0.05 ns, before the first clock edge (cl_clk at 0.1 ns, rx_clk at
0.3 ns, reg_clk at 1.7 ns). Every synchronizer sets at 0.05 ns, so each
domain is in reset at its first clock edge, as in the hardware. The
power-up sequence releases the pins from 20.3 ns on, and the reset tests
drive them later still, so the rest of the bench runs as before. No RTL
changed.

A scratch copy of the bench, not committed, with a print on the first clock
edges shows the difference in Verilator at seed 8, where rx_reset and
cl_reset start at 0. With the pins low from time 0, cl_reset is still 0 at
the first cl_clk edge (0.1 ns), and the run stops on frm_pm_ram.sv:188.
With the corrected pins, rx_reset rises at 0.05 ns, and the first edges of
both domains find rx_reset and cl_reset at 1.

The four-state X check (tests/xcheck/xcheck_tb.sv) also holds its pins low
from time 0, and is left so. There every register starts at X, and a
synchronizer without its edge stays X until the first clock edge sets it,
which is the pessimistic start that the check wants. Its checks begin only
once the pins rise, after eight cycles of each clock.

Seeds
~~~~~

In Verilator a failed assertion stops the run, so each seed shows only its
first failure. Every failure in this table came at time 0.

==================== ========================================= ================================== ==================
Verilator runs       Release 1.4                               FIFO corrected                     Bench corrected
==================== ========================================= ================================== ==================
hunt, seeds 1 to 100 none passed, stopped by frm_fifo.sv:518   58 passed, stopped by              100 passed
                     (76), frm_fifo.sv:370 (21) and            frm_demap.sv:197 (19),
                     frm_egress.sv:440 (3)                     frm_tti_ram.sv:202 (9),
                                                               frm_pm_ram.sv:188 (5),
                                                               frm_host_rx.sv:159 (4),
                                                               frm_egress.sv:440 (3),
                                                               frm_demap.sv:189 (1) and
                                                               frm_hunt.sv:450 (1)
all twelve runs,     none of 120 passed, seeds 1, 3, 4, 6, 7   108 of 120 passed, seed 8 stopped  120 of 120 passed
seeds 1 to 10        and 10 stopped by line 518 and the others every run by frm_pm_ram.sv:188
                     by line 370
all twelve runs,     not run                                   not run                            120 of 120 passed
seeds 11 to 20
all twelve runs,     12 of 12 passed                           12 of 12 passed                    12 of 12 passed
zero start
==================== ========================================= ================================== ==================

The sign-off command's bench and coverage checks pass on the corrected RTL,
with 99.3% of lines and 98.7% of branches reached as before. They pass on
the corrected bench too, with the same figures as the bench before the
change on the same RTL (revision 03, whose new lines moved the coverage
figures):

============================== ======================= =======================
Sign-off function checks       Bench before            Bench corrected
============================== ======================= =======================
Bench runs                     12 of 12 passed         12 of 12 passed
Lines                          99.5% (1,322 of 1,329)  99.5% (1,322 of 1,329)
Branches                       98.9% (460 of 465)      98.9% (460 of 465)
Client payload                 123.78 Gb/s             123.78 Gb/s
Simulation time of the runs    16.4 s                  14.4 s
============================== ======================= =======================

The lines and branches left uncovered are the same. The simulation time is
the bench check's own figure, taken while other runs loaded the machine.

The simulator goes on after a failed assertion, and takes ``disable iff`` on
the values after the edge, where the reset is already 1. The assertions of
the other units therefore pass in it, and only those of the FIFO failed
before the change.

==================================== ========================================
Runs in the simulator                Result
==================================== ========================================
hunt, seeds 1 to 5, release 1.4      line 518 at 0.1 ns on every seed (seed 1
                                     also line 516 at 0.3 ns and line 518 at
                                     1.1 ns), then BENCH PASS
all twelve runs, seeds 1 and 2,      24 of 24 BENCH PASS, no failed assertion
FIFO corrected
all twelve runs, seeds 1 and 2,      24 of 24 BENCH PASS, no failed assertion
bench corrected
hunt, seeds 3 to 12, bench corrected 10 of 10 BENCH PASS, no failed assertion
==================================== ========================================

The corrected single-step check was seen to fail on a scratch copy of
frm_fifo.sv, not committed, in which port 3's write pointer code has bit 0
inverted at every write. The hunt run stopped on the rx_clk single-step
check at 16.9 us, once the port wrote, and at no earlier time: in Verilator
from zeros and from seeds 1, 2 and 4, and in the simulator from seed 1.

A start from random values is not part of CI. In Verilator it now passes
on every seed tried, but CI has no Verilator build of the bench (the
sign-off command builds its own), and one takes about 3 minutes on three
threads, against 0.6 s for the hunt run itself. The simulator's random
start takes 6.5 s for the hunt run, compile included, and passed every seed
tried, but it takes ``disable iff`` after the edge. It passed the other
units' assertions before the bench was corrected, so it would not have
shown this fault.

Rate FIFO margin
----------------

Each port's rate FIFO holds 21 words. Within a row its fill rises by about
nine words over the payload columns, where the NCO steps at 33/32 of its
increment, and falls back over the FEC columns and the first word of the
next row. The loop aims the fill at LOOP_TARGET (6) at each row start, so a
port in frame with a regular hub keeps a few words to spare at either end
(plan, section frm_egress). Three tests and a probe of the fill check that
margin. They are not runs
of design.json, whose twelve runs are all that the sign-off command takes,
and ``make rate_fifo`` runs them in the simulator.

Paced lines
~~~~~~~~~~~

In these tests every port has a line of its own. ``pace_line`` in the hub
model sets the line's rate, in ppm from the OTU2e rate (255/237 of
10.3125 Gb/s, 11.0957 Gb/s), and the phase of its first word. The hub then
sends the port's word in the port's slot whenever 128 bits of its line have
arrived, which is the regular hub of the interface specification. A word
of the line takes 11.54 ns, against a slot every 11.29 ns at 941 ps and
every 9.84 ns at 820 ps. A port without a rate of its own keeps the idle
rounds of section Line clock, so the other tests see the same stimulus as
before: the workload and oof runs at 800 ps print the same logs, and the
twelve runs of design.json pass in Verilator.

A pause of the hub (``quiet_cycles``, 30 rx_clk cycles in fifo_relock, 36 in
the pause runs) sends nothing in any slot. A paced port's words pile up meanwhile and follow in its
next slots, one a slot, so a word can leave up to three slots after its 128
bits are complete. At 941 ps a port has 2.1% of a word to spare in each
round, and the backlog of a pause takes about 120 rounds to clear. A stopped
source builds no backlog. jc_mode 5 sends a positive justification in every
frame with all three JC bytes at 11.

Tests
~~~~~

================ ============================ ========= ==============================================
Test             Plusargs                     Simulated What it checks
================ ============================ ========= ==============================================
fifo_lock        +period_ns=0.941             581 us    Every line 100 ppm below the OTU2e rate, JC 11
                 +cl_period_ns=0.9999                   in all three bytes of every frame. All twelve
                 +watchdog_ns=800000                    ports are enabled, go in frame, run three
                                                        frames and are disabled, ten times, and
                                                        PORT_STATUS must show neither FIFO flag three
                                                        frames after each lock.
fifo_relock      +period_ns=0.941             476 us    Port 1 on a line 79 ppm slow, the others spread
                 +cl_period_ns=0.999991                 over -100 to +100 ppm, justifications drawn at
                 +watchdog_ns=700000                    random. Port 1 loses frame to five errored FAS
                                                        and regains it without a clear, three times,
                                                        with three pauses of the hub in each in-frame
                                                        period, one while out of frame and NCO_NOMINAL
                                                        written 92 ppm below, above and below its reset
                                                        value, then runs twelve frames after one more
                                                        pause. FIFO_OVERFLOW must stay 0, and so must
                                                        FIFO_UNDERFLOW for the other ports and for port
                                                        1 over an in-frame period that it begins with
                                                        the flag clear.
fifo_steady      +period_ns=0.820             133 us    Random overhead and justifications, lines
                 +cl_period_ns=0.99992                  within 100 ppm and line phases drawn from the
                 +line_seed=1, 2 or 3                   seed, ten frames in frame, neither flag.
fifo_steady,     +period_ns=0.941 or 0.800    134 us    As fifo_steady, with a 36-cycle pause of the
pause runs       +cl_period_ns=1.0001 or                hub every 0.29 frames, 34 in all, so that the
                 0.9999 +line_seed=4 or 5               pauses walk over every port's row phases.
                 +pause_cycles=36
================ ============================ ========= ==============================================

The client checker runs in every test, so a word that a full FIFO drops
fails it too. fifo_steady also takes +frames= and +loop_target=, which sets
LOOP_TARGET before the ports are enabled. FIFO_UNDERFLOW holds until the
port's clear, and port 1 of fifo_relock is never cleared. Its flag is set
when it stops after each loss of frame, so the bench cannot see an underflow
of port 1 in frame after the first loss, and only the probe can.

Fill probe
~~~~~~~~~~

tests/rate_fifo/rate_fifo_probe.sv is a top that holds the testbench as
``bench`` and reads five signals of the block, all named together at its top:

========================== =========================================================
Signal                     Use
========================== =========================================================
dut.cl_fill                each port's fill as the egress sees it, 0 to 21
dut.u_egress.toggle_seen   each port's row toggle in cl_clk, where a change is a row
                           start as the loop takes it
dut.oof                    each port's out-of-frame state
dut.cl_port_enable         each port's enable in cl_clk
dut.cl_flushing            the flush of the FIFO after a reset
========================== =========================================================

The probe looks at every port on each falling edge of cl_clk. It counts a
port's row starts while the port is in frame, enabled and not flushed, and
from the second row start on it keeps each row's least and greatest fill.
When the next row start closes a row, that row's fill must have stayed
within 1 to 20 words. The first row in frame is not checked, and neither is
a row that a loss of frame, a disable or a flush cuts short. The fill that
the egress sees lags the write pointer by its synchronizer, so it can read a
word below the true fill, but it is the fill on which the NCO's turns act: a
turn can find the FIFO empty only when it is 0.

A row outside the bounds gives a line such as ``PROBE FAIL 133210.4 ns: port
1, row 5 in frame from 130251.4 ns: fill 0 to 18, outside 1 to 20``, eight a
port at most. At the end of the run, from a final block after the bench's
own verdict, the probe prints a summary of each port (``probe port 1: 126
rows checked, fill 0 to 21, 6 rows outside 1 to 20``), the simulated time,
and PROBE PASS or PROBE FAIL. A port with no row checked fails, because
every run keeps all twelve ports in frame.

``make rate_fifo`` runs the seven runs of the table above, one after the
other, each with a time limit of 600 s. A run passes only when the simulator
exits 0, the log holds BENCH PASS, its last line is PROBE PASS and no line
reports a failure or an error, so a missing log, a crash, a failed assertion
or a time-out fails it. ``make test_rate_fifo`` runs fifo_steady for three
frames with LOOP_TARGET at 20, where each row's fill must run past the 21
words. It passes only when the run fails with a row whose fill reaches 21
and FIFO_OVERFLOW in PORT_STATUS. Both are in CI's script tests.

Results
~~~~~~~

``make rate_fifo`` on commit a8ced10, the RTL of release 1.8, passed all
seven runs. The least and greatest fill of any port over the rows checked:

=========== ========= ====== ==========
Run         Simulated Result Fill
=========== ========= ====== ==========
lock        581 us    PASS   4 to 18
relock      476 us    PASS   3 to 18
steady_1    133 us    PASS   4 to 17
steady_2    133 us    PASS   4 to 17
steady_3    134 us    PASS   4 to 17
pause_941   134 us    PASS   2 to 18
pause_800   135 us    PASS   2 to 18
=========== ========= ====== ==========

On the RTL of release 1.7 (commit 611364f) the first five runs fail: lock
with ``BENCH FAIL 49143.7 ns: fifo_lock, lock 1, in frame with the frame
sent at 13.01 us: PORT_STATUS of port 5 is 00000020`` (FIFO_UNDERFLOW after
8 of the 10 locks, 117 rows at 0), relock with FIFO_UNDERFLOW of ports 0, 1,
2, 4 and 11 in the first in-frame period and 33 rows out of bounds (port 1 at
0 after each relock and at 21 before the first loss), and the three steady
runs under the probe alone, with 3 or 4 rows at 0 each. On commit a8ced10 pause_941 passes with
pauses of 72 cycles instead of 36 (fill 1 to 20), and with 120 it fails
under the probe with rows at 0 on every port. ``make test_rate_fifo`` passed in 3 s:
every row checked reached 21, every port read FIFO_OVERFLOW, and the client
checker found a dropped word on each.

What the tests do not see
~~~~~~~~~~~~~~~~~~~~~~~~~

* The bench sees the FIFO flags only as PORT_STATUS bits that hold until a
  clear, so it cannot tell an underflow in frame from one out of frame once
  either has set the flag. fifo_relock leaves that to the probe for port 1.
* The probe leaves out the first row in frame and a row cut short by a loss
  of frame, and it reads the fill in cl_clk, a word below the write side at
  most. An overflow is seen in FIFO_OVERFLOW and by the client checker.
* fifo_relock takes port 1 out of frame with errored FAS, not with slot
  errors that cost it a word. The FIFO meets the same thing either way: no
  writes while out of frame and a new first row start after the relock.
* Ten locks and five seeds cover a few phases of the lines against cl_clk,
  not all of them. On release 1.7's RTL the steady runs passed at the pins,
  so the rare underflow of steady traffic at 820 ps showed only under the
  probe.
* The pauses of the pause runs come every 0.29 frames at phases that the
  seed does not move. A pause placed on purpose at each port's least fill
  was not tried.
