Caracal-FRM plan
================

Caracal-FRM receives twelve OTU2e ports from the SerDes hub on one 128-bit
stream, finds each port's frame, checks its overhead and demaps the
10GBASE-R client, which it hands to the client side at the client's own rate.
It is hardened flat in ASAP7 as one block, ``caracal_frm``, with four clocks,
two modes and six SRAMs. The pins, registers and reset behaviour are specified
in the interface specification. This page is the design: the units and their
timing, the memories, the clocks, the floorplan and the budgets.

Frame arithmetic
----------------

An OTU2e frame is 4 rows of 4080 bytes. A row is 255 words of 16 bytes and a
frame is 1020 words. Once a port is aligned, the first byte of each row is in
bits 127:120 of a word and every column group falls on whole words.

===================== ========================= ================================
Word of the row       Columns                   Content
===================== ========================= ================================
0                     1 to 16                   FA, OTU, ODU and OPU overhead
1 to 118, 120 to 238  17 to 1904, 1921 to 3824  OPU2e payload
119                   1905 to 1920              fixed stuff
239 to 254            3825 to 4080              FEC
===================== ========================= ================================

A port carries 237 payload words a row, plus or minus one justification byte
a frame. At 11.0957 Gb/s the frame period is 11.77 us. The hub gives each
port one slot every 12 cycles of 941 ps, 11.29 ns or 11.33 Gb/s, and fills
97.9% of them. The client payload of a port is 237/255 of its line rate,
10.3125 Gb/s or 80.57 M words/s, and all twelve ports carry 123.75 Gb/s.

Data flow
---------

Every unit on rx_clk works on the slot stream. A stream carries in every
cycle a port number and, when valid is set, that port's word. The port number
follows the round robin in every cycle, so a unit that sees port p in cycle t
sees it again in cycle t+12. Per-port state lives in context rows, twelve to
a unit. A unit reads a row when the port's word enters it and writes it back
within 11 cycles, so that the port's next word sees the update.

.. code-block:: text

   line_* -> frm_line_in -> frm_align/frm_hunt -> frm_oh -> frm_demap -> frm_fifo (write)
                                                    |                        |
                                     frm_tti_ram, frm_pm_ram          frm_fifo (read) -> frm_egress -> client_*
                                                    |
                          frm_host_rx <--- host access --- frm_csr <--- csr_*

Each context row has its own clock gate. A row's enable is taken at its
write-back stage: it is set when the stage writes row p for a valid word of
port p, during the domain's reset if the row has one, and while the port's
clear runs. A row
with two writers ORs both. FIFO pointer rows and egress rows also open while
the FIFO flush runs. The port number and the port's enable are sampled once
at slot entry and travel with the word, so a write-back never depends on the
slot of the cycle in which it happens.

Registers that hold in almost every cycle have clock gates too: the hunt's
registered FAS matches, the SRAM wrappers' request, read word, clear and
host read registers, the host access registers at both ends, the
configuration copies and port clears of both sinks, and the register block's
configuration, held copies and access registers. Each gate opens in every
cycle in which its registers can change, and during the domain's reset if
they have one, so the registers load on every gated edge. Synchronizers and the handshake
registers stay on the free clock.

A port's clear runs for 16 cycles after its enable changes in a domain. It
writes the reset value into every row of the port in that domain and wins
over any write-back, so words that were in flight when the enable changed
leave no trace.

Units
-----

All ports of the units are single-bit or packed vectors. A per-port vector
holds port p in bit p, or in bits [W*p +: W] for a field of W bits.
``rx_reset``, ``cl_reset`` and ``reg_reset`` are the synchronized,
active-high resets of each domain, and the registers that have a reset take
them synchronously. In rx_clk each unit takes a registered copy of
``rx_reset`` (section rx reset).

frm_line_in (rx_clk)
~~~~~~~~~~~~~~~~~~~~

Registers line_* at the pins, then checks the slot against its own round
robin count. Two cycles from the pins to the output.

========================= ==== ======================================================
Signal                    Dir  Meaning
========================= ==== ======================================================
line_valid, line_slot,    in   top ports
line_data
port_enable[11:0]         in   rx copy of PORT_ENABLE
lin_valid                 out  word present, slot correct, port enabled, not blanked
lin_port[3:0]             out  slot count, in every cycle
lin_data[127:0]           out  the word
slot_error                out  level, set by a slot error, cleared by rx_reset only
========================= ==== ======================================================

frm_align and frm_hunt (rx_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

frm_align keeps each port's previous word and bit offset. The window of a
word is {previous, current}, 256 bits, previous first, and the aligned word
at offset o is window bits 255-o down to 128-o. The shifter has two stages,
16-bit steps then 1-bit steps, with its selects registered and copied per
group of 16 bits, since each select fans out over 128 slices. Each group is
a multiplexer of constant slices driven by its own select copy, eight slices
of the window in the first stage and sixteen of the first stage's result in
the second.

frm_hunt compares the FAS with the window at the HUNT_OFFSETS offsets of the
port's current group, offsets g*HUNT_OFFSETS to (g+1)*HUNT_OFFSETS-1. The
lowest matching offset wins. A hunting port keeps its group for 1020 of its
valid words and then steps to the next. When the FAS is found at offset o in
the window of one visit, the aligned word of the next visit at offset o is
word 1 of the frame. frm_hunt writes the new offset into frm_align's row
(the row's second writer) and keeps the frame position (row 0 to 3, word 0 to
254), the frame state (hunting, found once, in frame), the errored-FAS count
and the LOF timers. In frame and after the first find it checks the FAS only
in word 0, on the aligned word bits 127:80. The registered matches are kept
for valid words of hunting ports only. Their clock gate opens on registered
flags, in the cycle of such a word and in the cycle after it, so the
compares do not reach the gate's enable.

========================= ==== ======================================================
Signal                    Dir  Meaning
========================= ==== ======================================================
lin_*                     in   from frm_line_in
port_clear[11:0]          in   rx port clear
lof_set[7:0],             in   rx copy of LOF_CONFIG
lof_clear[7:0]
aln_valid                 out  word present
aln_port[3:0]             out  port, in every cycle
aln_data[127:0]           out  aligned word
aln_inframe               out  the port is in frame after this word's FAS check
aln_row[1:0]              out  row of the word, 0 to 3
aln_word[7:0]             out  word of the row, 0 to 254
aln_fas_error             out  word 0 of a frame whose FAS was errored while in frame
aln_oof_entry             out  the port left in-frame with this word
oof[11:0], lof[11:0]      out  status levels, oof also to frm_egress
========================= ==== ======================================================

The frame state of a word is the state after that word's FAS check, so the
confirming word 0 is the first in-frame word and the word that completes the
fifth errored FAS is the first out-of-frame word. Row and word are meaningful
only with aln_inframe.

frm_oh (rx_clk)
~~~~~~~~~~~~~~~

Descrambles each in-frame word, computes BIP-8 over the OPU2e area, takes
MFAS, SM and PM overhead, BEI, BDI and the JC votes, and keeps the pending
counter increments and TTI bytes of each port until the port's SRAM turn.
Word 0 of row 0 restarts the keystream at all ones on MFAS, bytes 6 to 15.
Other words take 128 keystream bits from the port's 16-bit LFSR state and
advance it by 128 bits. Both are fixed XOR networks. The context holds the
LFSR state, the running BIP-8 and those of the last two frames, the count of
frames since in-frame (to skip the first two BIP checks), MFAS, the JC votes,
eight 4-bit pending increments and two pending TTI bytes with their index.
The context is written back in t+3, except the two BIP-8 pending counts.
The difference of the received and the expected BIP-8 sits in a stage 3
register, its ones are counted and added to the pending counts in t+3, and
the counts pass through a stage 4 register to the row in t+4. They have a
clock gate of their own in each row, so a row of frm_oh has two gates.

Multiframe alignment takes 13 more context bits, placed ahead of the others
so that the older fields keep their positions: an IM flag, a flag that an
MFAS is kept, a 3-bit count of mismatches in a row and an 8-bit value. Out of
multiframe the value is the last received MFAS, and in multiframe the last
expected one, so a single comparison with the value plus one serves both
states. The update runs with the other frame-start updates in t+3, and an
out-of-frame word clears the flags and the count. The row's inverted IM flag
leaves as the port's oom level.

SRAM turns. frm_oh counts rounds of the stream (port 11 to port 0). Port p
has its turn in its own slot in every round r with r mod 4 = 3 - (p mod 4),
so turns are at least three cycles apart. In its turn a port issues at most
one counter update (the lowest k with a pending increment) and at most one
TTI update (SM before PM). A turn comes every 48 cycles, about 260 times a
frame, against 10 updates a frame at most.

========================= ==== ======================================================
Signal                    Dir  Meaning
========================= ==== ======================================================
aln_*                     in   from frm_align and frm_hunt
port_clear[11:0]          in   rx port clear
oh_valid, oh_port,        out  the stream with descrambled data and the same
oh_data, oh_inframe,           position fields, a fixed number of cycles after aln_*
oh_row, oh_word
oh_just[1:0]              out  JC vote of the current frame, used in row 3
sm_bdi[11:0],             out  status levels
pm_bdi[11:0], oom[11:0]
pm_upd_req                out  start a counter read-modify-write now
pm_upd_addr[7:0]          out  word 16 p + k
pm_upd_incr[7:0]          out  value to add
tti_upd_req               out  start a TTI read-modify-write now
tti_upd_addr[7:0]         out  word 16 p + 8 l + n div 8
tti_upd_lane[2:0]         out  n mod 8
tti_upd_byte[7:0]         out  TTI byte
========================= ==== ======================================================

frm_tti_ram and frm_pm_ram (rx_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Wrappers of ``fakeram_256x64`` and ``fakeram7_256x32``. An update reads the
word in the cycle of its request, registers the read data in the next cycle
and writes the merged or summed word in the cycle after. A host access takes
one SRAM cycle in which no update starts or is in flight. After rx_reset the
wrapper writes zero to all 256 words, one a cycle, and raises ``clearing``
meanwhile. The SRAM clock is gated with its chip enable, since the kit
charges its clock energy on every edge. The counter sum is a carry select on
the registered read data: the low byte's carry picks either the upper 24 bits
or their increment, which is formed beside the low byte's adder.

========================= ==== ======================================================
Signal                    Dir  Meaning
========================= ==== ======================================================
upd_req, upd_addr,        in   update from frm_oh (TTI: upd_lane and upd_byte;
upd_*                          counters: upd_incr)
host_valid                in   a host access is waiting; held until host_done
host_we, host_addr,       in   held with host_valid
host_wdata
host_done                 out  one cycle, the access is done
host_rdata                out  read data, held from host_done to the next access
clearing                  out  the SRAM is being cleared
========================= ==== ======================================================

frm_host_rx (rx_clk)
~~~~~~~~~~~~~~~~~~~~

The rx end of the host's SRAM access. It synchronizes the four-phase request
from frm_csr, passes the held access to the selected wrapper, holds the read
data and raises the acknowledge, which it drops after the request falls.
rx_reset clears it.

frm_demap (rx_clk)
~~~~~~~~~~~~~~~~~~

Takes 0, 1, 15 or 16 bytes of each in-frame word: none from word 0, word 119
and words 239 to 254, 16 from other words, and in row 3 the NJO byte from
word 0 and 15 bytes from word 1 as oh_just says. It appends them to the port's
residue of up to 15 bytes and writes a word to the FIFO whenever 16 bytes are
there. It toggles the port's row bit on word 0 of every in-frame row, which
paces the loop filter.

========================= ==== ======================================================
Signal                    Dir  Meaning
========================= ==== ======================================================
oh_*                      in   from frm_oh
port_clear[11:0]          in   rx port clear
dm_valid, dm_port[3:0],   out  a complete payload word
dm_data[127:0]
dm_port_onehot[11:0]      out  dm_port as one bit a port, registered beside it
row_toggle[11:0]          out  per-port row toggle, rx_clk levels
========================= ==== ======================================================

frm_fifo (rx_clk and cl_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Twelve FIFOs of 21 words in two banks of two ``sram_1r1w_128x64``, ports 0 to
5 in bank 0 and 6 to 11 in bank 1, bits 63:0 in the low macro. Port p's words
sit at addresses 21 (p mod 6) to 21 (p mod 6) + 20. The pointers count modulo
42, twice the depth, so that full and empty differ. They cross as a cyclic
Gray code of length 42: value i is the 6-bit reflected Gray code of i + 11,
which changes one bit from 41 back to 0 as well.

The rx side writes dm_* words and drops one whose FIFO is full, setting the
port's overflow bit. Each pointer row steps its own pointer and Gray code,
and dm_port_onehot opens the row's clock gate, so no port select lies in
front of the increment. The address, wrap, hold and full bits of the port
are selected with dm_port_onehot, an AND-OR of registers with no decode of
dm_port. The cl side reads on rd_req and returns the word two
cycles later. While a port is not running in cl_clk (disabled, cleared, after
a reset or flush, or waiting for its first row start), its read pointer steps
one word a round until it equals the synchronized write pointer, which
empties the FIFO one Gray step at a time. frm_egress gives the running state
to frm_fifo, and counts a row start that has crossed but not yet had its turn
as running, so that the row's first word is never drained.

The flush has one four-phase handshake requested by each domain. rx_reset
sets rx_flush_req, which falls once the cl acknowledge is seen, and the cl
acknowledge follows the synchronized request. cl_reset does the same in the
other direction. A domain is flushing while it is in reset, while its own
request or the acknowledge that it receives is 1, or while the other domain
requests. Flushing holds every pointer and receiving synchronizer of the
domain at zero and opens the pointer rows' clock gates. Each domain resumes
when its own handshake is back at zero and the other domain requests
nothing.

========================= ==== ======================================================
Signal                    Dir  Meaning
========================= ==== ======================================================
dm_*                      in   rx: from frm_demap
rx_port_clear[11:0]       in   rx port clear (clears overflow)
overflow[11:0]            out  rx status levels
cl_port_running[11:0]     in   cl: ports that run, from frm_egress
rd_req, rd_port[3:0]      in   cl: read one word, only when fill is not zero
rd_valid, rd_port_q,      out  cl: the word, two cycles after rd_req
rd_data[127:0]
cl_fill[59:0]             out  cl: fill of each port, 5 bits, 0 to 21
cl_flushing               out  cl: the flush is active
========================= ==== ======================================================

frm_egress (cl_clk)
~~~~~~~~~~~~~~~~~~~

Mirrors the line side with a twelve-cycle round robin. In cycle p of a round,
port p's NCO phase, 24 bits, is stepped. A carry asks for a word: if the port
is running and its fill is not zero the word is read, otherwise a running
port sets its underflow bit. The row toggles of frm_demap are synchronized
into cl_clk. On a changed toggle the port samples its fill and its NCO phase
at its next turn and runs its loop filter, with e in words and eight
fraction bits:

.. code-block:: text

   e   = fill - phase / 2^24 - LOOP_TARGET
   I   = I + e * 2^KI_SHIFT                  (signed, 24 bits, saturating)
   inc = NCO_NOMINAL + e * 2^KP_SHIFT + I   (limited to 0 .. 2^24 - 1)

Taking the phase off the fill makes e a continuous measure of the words
that the FIFO holds beyond those the NCO has already begun to count down, so
the integrator keeps acting inside a word of the target and takes back what
a relock or a late word put into it.

The step follows the row. For the 227 turns from the row start, while the
payload of words 1 to 238 arrives (228.8 turns at 1 GHz), the step is
inc + inc/32, limited to 2^24 - 1. For the rest of the row, the gap of
overhead, FEC and word 0 (16.3 turns), it is inc/2 + inc/16 + inc/32 + inc/64,
or 39/64 of it. Over the 245.1 turns of a row the mean step is inc within
40 ppm, so NCO_NOMINAL keeps its meaning. A turn that finds its word missing
does not count toward the 227, and the step stays fast while the fill is 18
words or more. Both keep a long pause of the hub, which pushes the payload
into the turns meant for the gap, from filling the FIFO at the slow step: in
the oof run a 600-cycle pause empties it and the fill then peaks at 17.

A steady step would let the fill rise by 237 (1 - 237/255) = 16.7 words over
the payload and fall back in the gap, which leaves about a word at each end
of the 21. With the shaped step the rise is 237 - 228.8 x 0.997 = 8.9 words.
With LOOP_TARGET at 6 the fill runs from about 5 at the row start to 15, and
the margin of about four words at each end takes a late hub word, the
sampling of the fill up to eleven cycles after the row start, and the loop's
transients. A one-port event model of the FIFO and the egress over rx_clk of
800 to 941 ps, lines and cl_clk within 100 ppm, random justification and
30-cycle hub pauses kept the fill between 2 and 18 words from the second row
in frame on.

The first toggle after in-frame, clear or flush makes the port running, with
I = 0 and inc = NCO_NOMINAL, and its NCO starts once LOOP_TARGET words are in
the FIFO, so that its first full row starts near the target. A port that
loses frame goes on sending the words that its FIFO holds. The first turn
that finds its FIFO empty with a word due sets its underflow bit, as for
any running port, and stops it, and its first row start in frame starts it
again as above. The out-of-frame level comes from frm_hunt through a
synchronizer. The egress rows open their gates at the port's turn, on
reset, on the port's clear and during the flush. client_* are registers at
the pins.

frm_csr and frm_cfg_sink (reg_clk, rx_clk, cl_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

frm_csr holds the registers of the interface specification. It copies the
configuration into rx_clk and cl_clk by a four-phase handshake each, with
the data held in reg_clk registers while the request is high. frm_cfg_sink,
one in each domain, captures the data when the synchronized request rises,
raises its acknowledge, drops it when the request falls, and runs the port
clears. A copy starts after each configuration write, when reg_clk leaves
reset, and when frm_csr sees rx_clk or cl_clk leave reset. A copy to a domain
that goes into reset is abandoned and redone when it leaves. The status
levels of rx_clk and cl_clk, and each domain's reset state, enter reg_clk
through two-flop synchronizers. The OOM status bit takes the top bits of the
rx synchronizer, and its previous value and event bit are registers of their
own beside the arrays of bits 5 to 0, so that those keep their register
names in the layout's change of function. Counter and TTI accesses go to frm_host_rx by
a four-phase handshake with held address and data.

Wrappers
~~~~~~~~

================== ===================================================
Module             Content
================== ===================================================
frm_sync           two-flop synchronizer, any width
frm_reset_sync     asynchronous assert, two-flop synchronous release
frm_clock_gate     the kit's integrated clock gate, test input on scan_en
frm_clock_mux      functional clock or scan_clk, selected by scan_mode
frm_fifo_bank      one FIFO bank, two sram_1r1w_128x64
================== ===================================================

Pipeline and context loops
--------------------------

Each unit reads a port's context row in the cycle in which the port's word
enters it and writes it back well inside the twelve cycles before the port
returns. Cycle t is the entry cycle of each unit.

================ ========== ============= =========================================
Unit             Row read   Row written   Output
================ ========== ============= =========================================
frm_line_in      none       none          lin_* two cycles after the pins
frm_align        t          t (previous)  aln_data at t+5
frm_hunt         t          t+4           aln_* at t+5, offset written at t+4
frm_oh           t          t+3,          oh_* at t+2, SRAM turns at t+2
                            t+4 (BIP-8)
frm_demap        t          t+2           dm_* at t+3, row toggle at t+2
frm_fifo, write  d          d             SRAM write at d+1
frm_fifo, read   c          c             rd_* at c+3
frm_egress       e          e+1 (NCO),    rd_req at e+2, client_* at e+6
                            e+7 (loop)
================ ========== ============= =========================================

The hunter's offset is a separate row of frm_align with frm_hunt as its only
writer, so frm_align has two clock gates a port. The longest loop, the
egress loop filter, is written back at e+7 and read again at e+12.

Memories
--------

============================= ================== ========= =========================== ===================================
Instance                      Macro              Size      Clocks                      Use
============================= ================== ========= =========================== ===================================
u_fifo bank 0, low and high   sram_1r1w_128x64   128 x 64  write rx_clk, read cl_clk   ports 0 to 5, 6 x 21 words
u_fifo bank 1, low and high   sram_1r1w_128x64   128 x 64  write rx_clk, read cl_clk   ports 6 to 11
u_tti_ram                     fakeram_256x64     256 x 64  rx_clk                      SM and PM trail trace, 192 words
u_pm_ram                      fakeram7_256x32    256 x 32  rx_clk                      counters, 192 words
============================= ================== ========= =========================== ===================================

The kit has no two-clock SRAM. ``sram_1r1w_128x64`` is the project's own
abstract, written by a generator script from the bit density, pin layer,
pitch and timing of the kit's fakeram7_128x64, with write pins on one side
and read pins on the other. Its Liberty has no internal power, since
sign-off adds 2.5 mW to each instance. Every figure that rests on it, or on
the fakerams' typical-only views, is an estimate.

Clocks and modes
----------------

============ =============== ===================================================
Clock        Period in SDC   Domain
============ =============== ===================================================
rx_clk       941 ps          line, aligner, overhead, demapper, FIFO write, SRAMs
cl_clk       1000 ps         FIFO read, loop filters, NCOs, client port
reg_clk      4000 ps         register port, configuration
scan_clk     10000 ps        every register, shift mode only
============ =============== ===================================================

In mode ``func`` scan_mode and scan_en are 0. In mode ``shift`` both are 1
and a clock multiplexer at the root of each domain passes scan_clk. The flow's
own constraints leave scan_mode and scan_en free and time both modes' clocks
together, so that hold repair sees every shift path through the clock gates.
Only the sign-off constraints of each mode hold them by case analysis.

Each domain's tree is built from its root multiplexer for its registers
alone, at a slew of 52 ps at SS on the register clock pins. The FIFO SRAMs'
clock pins are hung on the trees afterwards: a read clock beside a leaf that
sees the clock at the leaves' median, and a write clock 40 ps earlier, for
the SRAMs' 50 ps hold time on their write pins, whose registers are clocked
at the median. The write clocks are then the earliest rx_clk pins, and the
80 ps skew budget holds them.

reg_clk's reset synchronizer drives every register port output through one
inverter, so its clock arrival sets the port's clock-to-output. Release 1.5
moved it one level up its tree in metal. From release 1.6 the tree plans
it: the clock tree stage takes the synchronizer's two flops off the root
net while the tree is built, and then hangs them on a BUFx12 of their own
beside the tree buffer nearest them whose input sees reg_clk 32 ps
(CTS_EARLY_REGISTER_PS) before the median of the leaf buffers' inputs at SS,
or beside the closest arrival when none lies within 12 ps. Hold from them
into the register block and into their own second stage is repaired with
the rest.

Release 1.6 is the grade for rx_clk up to 1.25 GHz (800 ps) with the same
line rate in nanoseconds, so the hub fills 83.2% of a port's slots and every
other clock stays as it is. The flow takes rx_clk's period from
RX_CLK_PERIOD_PS, 800 ps for the release layout. The run records "Line
clock at 1.25 GHz: first placement" and "Release 1.6: line clock at
1.25 GHz" give the measurements.

Resets and crossings
--------------------

Each domain has an active-low asynchronous reset (rx_rst_n, cl_rst_n,
reg_rst_n), asserted at once and released through a reset synchronizer on the
domain's clock. Every other reset is synchronous, so that each register can
become an ASAP7 scan flop, which has no asynchronous reset. Clock gates of
context rows with a reset open during the domain's reset, since a row whose
gate stayed closed would never see its synchronous reset.

Every signal that crosses between rx_clk, cl_clk and reg_clk is one of these:

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - FIFO write pointers, per port
     - rx to cl
     - Gray code, two-flop synchronizers
   * - FIFO read pointers, per port
     - cl to rx
     - Gray code, two-flop synchronizers
   * - FIFO flush requests and acknowledges
     - both ways
     - four-phase levels, synchronizers
   * - row toggles and out-of-frame levels, per port
     - rx to cl
     - levels, synchronizers
   * - configuration
     - reg to rx and cl
     - four-phase handshake, held data
   * - status levels and reset states
     - rx and cl to reg
     - synchronizers
   * - host SRAM access
     - reg to rx and back
     - four-phase handshake, held data

A four-phase handshake returns to zero after every transfer and is cleared by
a reset of either side, so its outcome never depends on how many transfers
came before. The interface specification gives what each reset alone does.

rx reset
--------

At 800 ps the rx reset cannot reach every rx register from one
synchronizer in a cycle. The net spans the block, and at placement 583 ps of
the cycle pass in its repair buffers and tree before the first gate of logic
(run record Line clock at 1.25 GHz: first placement, section Worst paths by
class). We therefore reset only what needs it, and give each unit its own
copy of the reset.

A register of rx_clk keeps its reset when a pin, a register read or a
control decision can see its value before it is first written. These are
valid and request bits, state machines, counters that are read before they
are written, status, the context rows that hold status or pending work, and
state that a clock gate's enable reads. Every other register loads without a
reset. Such registers are the data and the port numbers and flags that travel
with a reset valid bit, and the SRAM request, read word and host access
registers, which are used only behind a reset request, busy or acknowledge
bit.

The aligner's previous word and offset rows and the demapper's residue rows
have no reset either. The rx reset disables every port, and the port clear
that comes with enabling a port empties the port's rows before its first word
is read. A disabled port's rows stay unknown in a four-state run, but they
are read only for words without a valid bit, and the hunt's match register
takes its matches only for a hunting port's valid word. The aligner is left
with no reset register at all.

Registers reached by the rx reset in the synthesized netlist at 800 ps, before
and after:

============ =============================== =============================== ====== =====
Unit         Reset kept                      Reset dropped                   Before After
============ =============================== =============================== ====== =====
frm_line_in  pin and stream valid, slot and  pin slot and data, lin_port,    281    17
             blank counts, slot error        lin_data
             handshake
frm_align    none                            previous word and offset rows,  2,465  0
                                             window, shifter selects, stages
                                             2 to 4, aln_data
frm_hunt     context rows, valid of stages 1 ports, row copies, position,    764    415
             to 4, hunting word flags,       LOF and match results, match
             aln_valid                       register, other aln_* fields
frm_oh       context rows, SRAM turn         ports, data, word flags,        2,403  1,598
             counters, valid, turn and write contexts of stages 1 to 3,
             bits, update requests, BIP-8    update addresses and data,
             counts of stage 4               other oh_* fields
frm_tti_ram  clearing, update and host       update address, lane, byte and  160    13
             sequence                        read word, host read data
frm_pm_ram   clearing, update and host       update address, increment, read 94     13
             sequence                        word and low carry, host read
                                             data
frm_host_rx  request synchronizer and edge,  access registers, read data     111    5
             busy, acknowledge
frm_demap    valid of every stage, row       ports, one-hot port, data,      2,163  15
             toggles                         residue rows
frm_fifo     flush handshake, settle count,  row toggle copy, SRAM write     639    492
(rx side)    write holds, pointer rows,      address and data
             overflow, bank writes
frm_cfg_sink every register                  none                            48     48
(rx)
top          rx_in_reset                     none                            1      1
============ =============================== =============================== ====== =====

On the FIFO's rx side the pointer rows, the pointer synchronizers, the
settle count and the write holds are cleared by the flush alone, which
includes the reset, so they count among the reset registers. A separate
reset branch beside the flush's let synthesis fold the flush into the
pointer logic, where its synchronizer missed the cycle at 800 ps. The
overhead unit's stage 4 BIP-8 counts keep theirs for a like reason, since
without it synthesis builds their saturating sum deeper. In all, 9,129 of
the 9,134 rx registers had a reset before, and 2,617 have one now.

The synchronizer drives nine flops, one copy of the reset in each rx unit
that has reset registers (interface specification, section Resets), and
nothing else. Each copy drives only its own unit's registers, with a whole
cycle, and the layout places it among them. All copies take one cycle, so
every rx unit leaves reset in the same cycle, one cycle later than from the
synchronizer. RX_IN_RESET takes the copy of frm_host_rx, so the SRAM
clearing, RX_IN_RESET and its synchronizer in reg_clk keep their relative
timing. The copies hold the same value, and synthesis keeps them apart by its
register policy, which keeps equal registers.

Scan
----

Scan flops replace the functional flops after the floorplan. Sixteen chains
are stitched by location after the first global placement and balanced within
10%. Each domain is stitched one clock branch at a time (the flops behind one
clock gate, or on the free branch), so that a chain seldom passes from one
branch to another, and a scan hop's two flops share their clock path down to
the gate or a leaf. A chain follows its clock domain, and a lockup latch sits wherever a chain
passes from one domain's tree to another's: in shift mode scan_clk drives the
1 GHz trees, with up to 350 ps of insertion delay, and the short reg_clk tree
alike. No chain ends on the first stage of a synchronizer, and the reset
synchronizers stay out of the chains. Clock gates take scan_en on their test
input, so that every row shifts. scan_en is buffered as a tree.

The timer passes no clock edge through an ASAP7 clock gate whose test input is
held at 1. The flow's own constraints therefore leave scan_en and scan_mode
free and time both modes' clocks together, so that hold repair sees every
shift path, and the sign-off constraints of each mode are written so that no
register behind a clock gate goes untimed in shift.

Floorplan
---------

The core is a rectangle twice as wide as it is tall, at 50% starting
utilization of cells and macros. Its size is derived at RTL freeze from the
synthesized cell area and the generated macro sizes and is then fixed.

The planned size is about 40,000 placed cells. The first estimate of 51,000
assumed that the hunt's size grows with HUNT_OFFSETS, but one byte-compare
bank serves every offset, so HUNT_OFFSETS at 128, the top of its range, adds
only 1.4% over 64 (34,555 synthesized cells against 34,086). The first
synthesis run record gives the figures. Nothing is padded or cut to meet a
size, and the sign-off ceiling is twice the planned size, 80,000 cells. Data
enters and leaves at the south edge, where the hub abuts the block, so the rx
pipeline is laid out bit-sliced in x above the line port registers and flows
north, and the client data folds back south.

.. code-block:: text

    north +--------------------------------------------------------------+
          | tti pm | fifo 0 hi   fifo 1 hi     fifo 0 lo   fifo 1 lo      |
          |        | egress: NCOs, loop filters, read registers          |
     west | csr    | demapper and repack                                  |
     pins | cdc    | overhead unit: descrambler, BIP, overhead capture    |
          | resets | aligner and hunter, bit-sliced                       |
          |        | line input and client output registers, by byte      |
          +--------------------------------------------------------------+
    south   hub pins: L0 C0 L1 C1 ... L7 C7 ctl clk L8 C8 ... L15 C15

The south edge holds the 268 hub pins in the hub's order, from west to east
line byte 0, client byte 0, line byte 1, client byte 1 and so on, with
line_valid, line_slot, client_valid, client_port, rx_clk and cl_clk between
bytes 7 and 8. The west edge holds the 119 pins of the register port, reg_clk,
the resets and scan. The FIFO macros sit in a row on the north edge, high halves
(bits 127:64) over the west half of the datapath and low halves over the east
half, since the hub puts the first bytes of both buses at the west end. Their
write pins face the demapper. The TTI and counter SRAMs sit at the north-west
corner beside the register port, mirrored so that their pins, which the kit
puts on one vertical edge in M4, face east into the core, with a channel
between them. Macros sit flush with the core edge, with halos wide enough for
the hold buffers that their pins need at the fast corner. Signals route on M1
to M7. The grid runs rails on M1 and M2 along the rows, straps on M5 to M7,
and M8 and M9 for power only.

The hatched strip down the east edge of the layout picture is no
keep-out. Its top 25 um is the easternmost FIFO's hold buffer band, a soft
blockage as tall as the macro (6.5 by 25.1 um, 163 um2); below it lie
ordinary rows, used at about the core's average density from y = 30 um up to
the band and at 5% below y = 30 um, which the final stage fills with filler
cells that the picture draws as a dense hatch.

Spare cells
-----------

From release 1.4 the layout carries spare cells, so that a later fix of
function can be made in metal alone. The fixes that we expect in this block
are small: a register's reset value or address decode, an alarm or event
condition, a counter's enable, a few gates and up to about eight flops in one
unit. The mix of a group follows from them:

============  ======  ======  ====================================================
Kind          Basic   Rich    Serves
============  ======  ======  ====================================================
inv           2       3       polarity of a decode or an enable
buf           1       1       a longer wire to a far load
nand2, nor2   2       3       decode terms, conditions
aoi22, oai22  1       2       a two-way select, an and-or condition
xor2          1       2       a counter bit, a compare
dff           2       4       a new register bit without reset (DFFHQNx1)
dffr          1       1       a bit with an asynchronous set or reset (DFFASRHQNx1)
tielo, tiehi  1 each  1 each  the group's tie nets
============  ======  ======  ====================================================

A group gets the rich mix where most standard cells within its reach belong
to the register block (u_csr), the overhead unit (u_oh) or the hunt (u_hunt).
These hold the alarm conditions, the register decode and the search
thresholds, which the interface specification leaves most open to change.
Cells are taken by query from the kit's libraries: the smallest usable cell
of each family, at the threshold voltage that most logic cells around the
group have (RVT everywhere in this layout). The design's registers are scan
flops with a synchronous reset, so a new bit is a DFFHQNx1 with its reset as
logic, and the one asynchronous flop of the kit serves a new synchronizer.

Groups stand on a lattice whose Manhattan reach is 17 um: points on a 17 um
grid where the sum of both indices is even, each covering the square turned
by 45 degrees around it. Points that fall in a macro are dropped, and the
stage then adds a group at the sampled row site farthest from any group until
every sampled site is within 17 um. The stage fails otherwise. The bands in
front of the SRAM pins stay free of spares, since their hold buffers need the
band. The cells of a group sit at the free sites nearest its place, within
three rows, and are fixed there before detailed placement.

Every input is tied through the group's own TIELO cell, the asynchronous set
and reset of a spare flop through its TIEHI cell, and every output is left
open. A spare flop's clock pin is tied low too, not put on a clock leaf. On a
leaf, each spare flop would take about 1.6 uW of internal clock power (the
figure of a free flop in release 1.3's power report), 0.14 mW for all of
them, and would load the leaf buffers for nothing. A metal-only change that
uses one moves its clock pin onto the nearest leaf net, which changes that
leaf's skew by a few picoseconds. Spare flops stay out of the chains until a
change stitches one in, and the clock tree does not see them. The spare gates and tie
cells are marked don't-touch, so no repair resizes or removes them. The spare
flops are not, because the tree builder stops on a don't-touch flop, but
nothing times them and they stay fixed in place. The constraints' check that
every register gets a rising clock edge passes over a spare flop whose clock
is tied low, and over nothing else.

`make spare_query` lists the free spares by kind near a place or a named
cell, with their Manhattan distance, for the change that uses them, and
`make spare_map` gives the groups, the count by kind and region, and the
largest distance from a row site to a group.

From release 1.6 the plain spare flops are scan flops (SDFHx1) with SI and
SE tied low through the group's TIELO, in place of DFFHQNx1, while the
spare flops with an asynchronous reset stay DFFASRHQNx1, since the kit has
no scan flop with one. A metal change can then stitch a new flop into a
chain: its SI is taken from a chain flop nearby, its SE from the scan
enable tree, and the next flop's SI from its output, and the chain's length
and lockup latches are checked again on the patched layout. The chain check
and the hold report leave spare flops out until then. Each spare flop grows
from 0.29 to 0.36 um2, which is about 7 um2 for the 94 spare flops of the
mix. Release 1.5's two new flops were DFFHQNx1 outside the chains; release
1.6 synthesizes them with the rest, and they are in the chains.

Metal-only change of release 1.5
--------------------------------

Release 1.5 adds the configuration event (register map revision 03) to
release 1.4's routed layout in metal alone, so that the chip's base-layer
masks stay as they are. No cell is added, removed, moved or resized: the new
logic is made of spare cells, whose inputs leave their tie nets and whose
outputs get new nets, and only the nets whose pins change are routed again.

The patch comes from the two synthesized netlists, release 1.4's and the new
RTL's (scripts/metal_patch.py). Registers that only the new RTL has are new
flops, and their next-state logic is the new netlist's cone, with any node
that a start net already carries taken from that net. A register whose
next-state function changed keeps its old input net, and the patch puts a
term beside it: the new function is the old one or-ed with a term, and-ed
with one, or xor-ed with one, whichever holds. The term's support is made as
small as a solver allows, and its other leaves are held at constants. The
patch's logic is then synthesized onto the spare kinds alone (inv, buf,
nand2, nor2, aoi22, oai22, xor2) and each cell takes the nearest free spare
of its kind to a place between its drivers and loads, by the query of
`make spare_query`. A new register takes a spare dff, since the design's
registers reset synchronously. A patch input is tapped from the nearest
buffered copy of its net that drives no further buffer, so that no patch
pin loads a synchronizer or a tree trunk.

Clocks of the new flops. Each new flop takes its clock from the leaf net of
reg_clk's tree that clocks the nearest register on the same clock branch in
the new synthesized netlist: for the two flops of revision 03
(``u_csr.config_busy_previous`` and ``u_csr.config_done``, both on the
ungated reg_clk of the register block) that is one of the register block's
own leaves. We expect the following, to be measured on the patched layout:

=================  =============================================================
Figure             Expected
=================  =============================================================
skew               a leaf of about 20 sinks gains two DFFHQNx1 clock pins (about
                   1 fF), which moves its arrival by under 1 ps; reg_clk's skew
                   stays near release 1.4's 9.9 ps at SS
hold               the new flops' inputs pass at least three patch gates and a
                   few micrometres of wire from registers on neighbouring leaves,
                   so hold at FF stays far above the 5 ps margin
clock power        about 1.6 uW for each flop (a free-running DFFHQNx1 in
                   release 1.3's power report), 3 uW in all
=================  =============================================================

The new flops are not scan flops and join no chain, since a spare dff has no
scan input and a scan multiplexer of spare gates in front of each would cost
four more spares and a longer chain. Their stuck-at faults
(D, CLK and QN of both flops) and those of the patch gates that only they
observe are not reached by the chains. The patch gates into the changed
registers (``rdata_reg[0]``, ``rdata_reg[12]`` and ``irq_reg``) are observed
through those scan flops, but ``config_done`` itself cannot be set from the
chains. The run record lists the gates by the register that observes them.

Register port. The reset synchronizer of reg_clk drives the port's output
gates through one INVx6 (section Control nets), and its clock arrives through
four levels of reg_clk's tree. In metal, both of its flops can take their
clock one level above their leaf (flow/settings/metal.tcl), which brings the
reset, and so the port's late clock-to-output, earlier by about one leaf
buffer's delay. The synchronizer's hold into the registers that it resets
and the removal check at its own asynchronous pins are checked on the
patched layout.

Control nets
------------

Nets of large fan-out that carry control, the scan enable and the outputs of
the reset synchronizers and of the rx reset's copies, get trees built by
place before the slew repair runs, instead of the chains that the repair
grows on them. The loads of a net are cut across their longer side into as
few groups as a leaf of 40 loads allows, each cut dividing them in
proportion to the groups on either side, and each group gets a BUFx4 at its
centre. The leaf buffers are then grouped twelve to a BUFx8, level by level,
until the driver has twelve loads or fewer. Halving at the median, as up to
release 1.5, left most leaves at a little over 20 loads: scan_en's tree of
about 12,100 loads took 584 buffers, and by count it takes 333. On a reset,
the gates whose outputs drive ports (the register port's outputs are forced
idle while reg_clk's reset is asserted) get a branch of their own: one INVx6
among them, straight from the synchronizer, whose two flops are moved beside
it, while a BUFx4 beside the flops takes the synchronizer's other loads. The
port's clock-to-output then passes no tree and no long wire, and the branch
cells are don't-touch, since the port paths have nanoseconds of slack and
repair would size them down. The 2:1 block's ECO round (from release 1.8.1)
then holds the register port outputs to the grade's 500 ps from the clock
at the pin (timing constraints, section Ports): it puts the synchronizer and
the port gates and output buffers on faster flavours in place, and the
branch inverter keeps its size.

The rx reset's copies (section rx reset) are placed at the centre of the
gates and registers that each resets, and the rx synchronizer's two flops at
the centre of the copies, before the trees are built. The long reset net
then runs once from the middle of the block to nine flops, and each copy
reaches only its own unit's registers, with a whole cycle.

Data selects of large fan-out (the demapper's word counts, the aligner's
select terms) stay with the timing-driven repair, which buffers them by
slack. They carry almost all of the slew repair's power (0.51 of 0.52 mW in
release 1.3's power report), since they switch, while the scan enable and
the resets are static in the workload.

The square outline
------------------

From release 1.7 the block is also laid out in a square outline, as
``caracal_frm_square``, for a chip that places it beside its hub in a square
slot. It is release 1.6's block: the same RTL and parameters, register map
revision 03, rx_clk rated at 800 ps, both modes, the same port budgets and
the same six macros, at 50% starting utilization. The 2:1 block is not
touched: its settings stay committed constants, and ``make wide_layout``
builds it at the head and holds its final DEF to release 1.6's SHA-256.

One flow serves both. The make variable ``OUTLINE`` (``wide``, the default,
or ``square``) names the cell (``caracal_frm`` or ``caracal_frm_square``),
the build folder (build or build/square), the outline's settings
(flow/settings/outline.tcl or outline_square.tcl), the stage settings that
an outline sets its own way (flow/settings/stages_square.tcl, read at the end
of the clock tree and routing settings, and by the square alone) and the
sign-off configuration (signoff/caracal_frm.toml or caracal_frm_square.toml,
which share the modes, ports, macros and crossings of signoff/modes.toml).
Every run variable and report folder follows it, so that no report of one
outline reads the other's run.

Cell name. The square's cell is caracal_frm_square in every view: the
synthesized and placed netlists, the DEF, GDS, LEF, Liberty, SPEF and SDC,
and its sign-off. Synthesis reads the RTL top ``caracal_frm`` and writes the
module under the outline's name, so every instance name inside is that of
the 2:1 block. For the sign-off command's RTL checks and the bench, the
design description of the square names rtl/square/caracal_frm_square.sv, a
wrapper with the same ports that holds ``caracal_frm`` as ``u_frm``, and the
bench runs it as its device under test (``FRM_DUT``). The equivalence runs
compare the square's netlists with the RTL top, under its name.

Outline. The outline is derived once from the square's synthesized netlist
by ``scripts/floorplan.py outline --aspect 1 --plan fifo_row`` and then
fixed: the script never rewrites a settings file, and stops where a new
derivation differs from it. With the 2:1 block's rule the sites would follow
from the rows by the aspect; the square takes them from the area over the
rows' height, so that the core keeps 50% to a site.

=============================================  ==============================
Step                                           Value
=============================================  ==============================
standard cells of the synthesized netlist      5,765.0 um2
six macros                                     2,995.1 um2
core at 50% utilization                        17,520.2 um2
side, the square root                          132.36 um
rows of 0.27 um                                490 (132.30 um)
sites of 0.054 um, area over height            2,452 (132.41 um)
starting utilization                           50.0%
die, core plus 1.08 um a side                  134.568 x 134.460 um, 18,094.0 um2
=============================================  ==============================

The locked die-area ceiling is 18,200 um2. 491 rows would give 18,130 um2;
490 rows are nearer the square root.

Macro plan. The four FIFO macros stand in one row along the north edge,
upright and mirrored in turn, as in the 2:1 block, so that the write edges
of each pair face one channel and the read edges face the channel between
the pairs and the two ends of the row. Each end of the row takes a halo and
a hold buffer band, and each channel a band between two halos, which the
two pin edges facing it share. The TTI and counter SRAMs stand under the
west end of the row, mirrored so that their pins face east, with the 2:1
block's channel between them; the west pins stay below them.

=====================================  =========================================
Item                                   Size (um)
=====================================  =========================================
FIFO SRAM (sram_1r1w_128x64)           19.332 wide, 25.110 tall, four
counter SRAM (fakeram7_256x32)         8.360 wide, 42.000 tall
TTI SRAM (fakeram_256x64)              16.720 wide, 42.000 tall
halo, hold buffer band                 1.08, 6.48
end of the row (halo and band)         7.56, two
channel (two halos and one band)       8.64, three
row at its least                       77.33 + 2 x 7.56 + 3 x 8.64 = 118.37
core width                             132.41
west end, channels, east end           10.36, 11.45, 10.36 (the rest, 14.0,
                                       spread evenly over the five gaps)
FIFO x, lower left                     11.442, 42.210, 73.026, 103.794
FIFO y                                 108.240, 0.03 below the core's north
                                       edge (the M4 pins on their tracks)
counter SRAM x, TTI SRAM x             1.096, 25.664 (16.2 channel)
counter and TTI SRAM y                 60.864 to 102.864, 5.4 below the row
west pins' clearance from the north    42.00 + 25.11 + 5.4 + 4.0 = 76.51
=====================================  =========================================

The positions move by less than a track pitch from these, so that the pins'
centres meet their tracks (section Floorplan). A FIFO column on the east
edge was not planned: flush with the core edge it leaves 1.08 um for 73 pins
a face and no band, and it would stand about 33 um off the edge to have one.

Candidates. Two plans were placed and globally routed side by side by
``make plan_compare`` (run record "Release 1.7: the block in a square
outline", section Macro plan): ``fifo_row`` above and ``fifo_block``, the
FIFO macros in two columns of two east of the TTI SRAM, the west half's
banks in the west column, with the SRAMs at the north-west corner. The row
routes better: a sixth of the block plan's first-route overflow, a lower
band below the FIFO macros and the same south band. The block plan shortens
the FIFO read and client buses, whose cl_clk paths keep about 74 ps either
way, and lengthens the FIFO write side, whose rx_clk paths need hold
buffers in front of the SRAMs. The square takes ``fifo_row``.

Pins. The south edge holds the 268 hub pins in the 2:1 block's order, at a
pitch of 0.480 um, a whole number of M5 tracks (0.048 um), from x = 3.180 to
131.340 um: 128.2 um in all. The west edge holds the 119 pins of the
register port, reg_clk, the resets and scan at a pitch of 0.384 um, from
y = 7.308 to 52.620 um, below the clearance above (the SRAMs' south edge is
at y = 60.864 um). The integration notes list every
pin's place (section The square outline).

The power grid, the tap cells, the spare cells' lattice, the control nets'
trees, scan stitching by location and the clock trees are placed by query
of the outline and the macros, not by coordinates, and take the square's
floorplan as they take the 2:1 block's. The project's floorplan check holds
each outline to its rows, sites, macro places and orientations and pin
places, and fails the 2:1 block's floorplan held to the square's settings.

Stage settings of the square. The last hold round reads the constraints
again on sign-off's parasitics, so that the port budgets count from a
register near the mean clock arrival with wires, as sign-off's session
does, and its margin is 9 ps in place of 10 ps (run record "Release 1.7: the
block in a square outline", section Hold margin).

The same round puts its hold cells on the short branch of an end that
closes setup within 250 ps at SS, before the pin of the hold path nearest
the end whose own setup slack is at least 100 ps over the end's, so that
the end's long paths take no hold cell. The FF hold paths into the PM
SRAM's write data share their last two gates with its longest setup
paths, and a cell at the SRAM pin had carried the worst setup path (run
record "Release 1.7: the block in a square outline", section Worst path).
