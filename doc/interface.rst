Caracal-FRM interface
=====================

Caracal-FRM takes twelve OTU2e ports from the SerDes hub as one interleaved
128-bit stream, finds each port's frame, checks its overhead and hands the
OPU2e payload of each port to the client side as 128-bit words. This page
states everything that can be seen at the block's pins and in its registers.
A testbench built from this page alone must be able to check the block.

G.709 is cited as "ITU-T G.709, Interfaces for the optical transport network"
and G.798 as "ITU-T G.798, Characteristics of optical transport network
hierarchy equipment functional blocks". The few figures that verification
needs from them are typed in here.

Ports
-----

All inputs are sampled and all outputs are driven on the rising edge of the
clock named in the table.

================== ====== ========= =====================================================
Port               Dir    Clock     Meaning
================== ====== ========= =====================================================
rx_clk             in               line clock, 1.0625 GHz
cl_clk             in               client clock, 1.000 GHz, asynchronous to rx_clk
reg_clk            in               management clock, 250 MHz, asynchronous to both
rx_rst_n           in     async     line domain reset, active low
cl_rst_n           in     async     client domain reset, active low
reg_rst_n          in     async     register domain reset, active low
line_valid         in     rx_clk    line_data carries a word of the port in line_slot
line_slot[3:0]     in     rx_clk    port of the current cycle, 0 to 11, round robin
line_data[127:0]   in     rx_clk    128 line bits, bit 127 received first
client_valid       out    cl_clk    client_data carries a payload word
client_port[3:0]   out    cl_clk    port of the word
client_data[127:0] out    cl_clk    16 payload bytes, byte 0 in bits 127:120
csr_req            in     reg_clk   register access request
csr_we             in     reg_clk   1 for a write
csr_addr[11:0]     in     reg_clk   register word address
csr_wdata[31:0]    in     reg_clk   write data
csr_ack            out    reg_clk   access done, one cycle
csr_rdata[31:0]    out    reg_clk   read data, valid with csr_ack
csr_irq            out    reg_clk   interrupt, active high level
scan_clk           in               test clock, shift mode only
scan_mode          in               1 selects scan_clk for every domain
scan_en            in               1 shifts the scan chains
scan_in[15:0]      in     scan_clk  chain inputs
scan_out[15:0]     out    scan_clk  chain outputs
================== ====== ========= =====================================================

In functional operation scan_mode and scan_en are 0. The chains and the
shift mode are described in the plan.

Line streaming bus
------------------

Every rx_clk cycle belongs to one port. The hub sends the ports in a fixed
round robin, port 0 to port 11, and line_slot carries the port number in
every cycle, whether or not line_valid is set. A port's words arrive in its
own slots only, in the order in which the line bits were received, with bit
127 first. line_valid is 0 in a slot that has no word for that port. At line
rate the hub fills 97.9% of the slots. The next grade takes rx_clk up to
1.25 GHz with the same line rate, and the hub then fills 83.2% of them.

The block keeps its own slot count, which starts at 0 in the first cycle after
the rx domain leaves reset. A cycle whose line_slot differs from that count is
a slot error. The word is dropped, the count is loaded with line_slot plus one
(modulo 12) for the next cycle, the words of the next twelve cycles are
dropped too, and the SLOT_ERROR bit of DOMAIN_STATUS is set. Dropping the
following round keeps every port's context consistent, because no port can
then return sooner than twelve cycles after its last word. A hub that starts
its round robin at any slot is therefore taken after one slot error.

A word of a disabled port, or any word while the rx domain is in reset, is
dropped.

The hub should send a port's word in the port's first slot after the word's
128 line bits are complete. The rate FIFO tolerates a word that comes up to
36 rx_clk cycles after that, three slots of the port, as after a pause of the
hub: the port neither drops a word nor misses a turn (Client streaming bus).
A word that comes later can find the FIFO empty at its turn and set
FIFO_UNDERFLOW.

Framing
-------

An OTU2e frame is 4 rows of 4080 bytes, sent row by row. Each row is 255 words
of 16 bytes once the port is aligned. Columns are numbered from 1 as in G.709,
so column c is byte c-1 of a row, and byte b of a row is byte b mod 16 of word
b div 16.

=============== ================ =========================================
Row, word       Bytes            Content
=============== ================ =========================================
row 1, word 0   0 to 5           FAS: F6 F6 F6 28 28 28
row 1, word 0   6                MFAS
row 1, word 0   7, 8, 9          SM: TTI byte, BIP-8, BEI and BDI byte
row 3, word 0   9, 10, 11        PM: TTI byte, BIP-8, BEI and BDI byte
rows 1 to 3     15 of word 0     JC
row 4, word 0   15               NJO
row 4, word 1   0                PJO
any row         words 1 to 238   OPU2e payload, but word 119
any row         word 119         fixed stuff (columns 1905 to 1920)
any row         words 239 to 254 FEC
=============== ================ =========================================

Rows are numbered 1 to 4 in this table as in G.709. In the BEI and BDI byte of
SM and PM, bits 7 to 4 carry BEI and bit 3 carries BDI (G.709, section 15.7.2
on SM and section 15.8.2 on PM).

Frame alignment follows the OOF and IF rules of G.798, section 6.2.5.1, but
compares all 48 FAS bits, when hunting and in frame. A port is out of frame
(OOF) after reset, after it is enabled, and after five consecutive frames
whose FAS, checked at the expected place, differs from the pattern. An
out-of-frame port searches the stream for the FAS at every bit offset. It goes
in frame (IF) when it finds the FAS at the same place in two consecutive
frames. A port that finds the FAS once and misses it one frame later searches
again. The search starts with the port's word after the one that took it out
of frame or missed the confirming FAS.

The block searches HUNT_OFFSETS of the 128 bit offsets in each word, a group
at a time, and the lowest matching offset wins. Group g holds offsets
g x HUNT_OFFSETS to (g+1) x HUNT_OFFSETS - 1. A port searches group 0 in the
first frame of its out-of-frame run, counted as for LOF from the word that
took it out of frame or from its enable, and the next group in each frame
after that, group 0 following the last. The FAS is therefore tested at every
offset within 128 / HUNT_OFFSETS frames. The offset of a match is in force
from the port's next word, at any rx_clk up to 1.25 GHz. A port reaches IF at
most 128 / HUNT_OFFSETS frames after the first FAS that it could see, the last
of them being the confirming frame. HUNT_OFFSETS is a parameter of the block,
set at 128, so every offset is searched in every word and a port goes in frame
one frame after the first FAS. At 64 it takes up to two frames, and at 32 up
to four.

Loss of frame (LOF) is declared when a port has been OOF for LOF_SET frames
in a row and cleared when it has been IF for LOF_CLEAR frames in a row (G.798,
section 6.2.5.2). A frame here is 1020 words of the port, and a run of frames
counts the port's valid words from the word that changed its state, so idle
slots and disabled periods do not count. LOF rises with the word that
completes LOF_SET times 1020 out-of-frame words and falls with the word that
completes LOF_CLEAR times 1020 in-frame words. A new LOF_SET or LOF_CLEAR
applies to the run in progress, so LOF changes with the port's next word if
the run has already reached it. This integrates like G.798's timer only while
the state holds. The reset values, 255 frames, are 3 ms at the OTU2e rate.

The slot count checks line_slot in every cycle, whatever line_valid says, and
a line_slot of 12 to 15 is a slot error like any other.

Overhead
--------

The scrambler of G.709, section 11.2, covers every byte of the frame after the
FAS bytes, MFAS and FEC included. Its generator polynomial is
1 + x + x^3 + x^12 + x^16, so keystream bit n is the XOR of bits n-1, n-3, n-12
and n-16. The block keeps the last 16 keystream bits in a register s, oldest in
s[15], which is the next keystream bit. s is set to all ones at the first bit
of MFAS. After every bit the register shifts towards s[15], and s[0] takes
s[15] ^ s[11] ^ s[2] ^ s[0]. A received bit is the payload bit XOR the
keystream bit. The first 32 keystream bits are FFFF then 4E91 in hexadecimal,
so MFAS is descrambled by inverting it.

The block descrambles every word of an in-frame port and then works on the
plain bytes. The overhead state of a port is written back at most four
rx_clk cycles after the port's word, which leaves eight cycles before the
port's next word can arrive, so every word sees the results of the one
before.

* BIP-8 is the XOR of the bytes of columns 15 to 3824 of all four rows of a
  frame, the OPU2e area. The SM BIP-8 and the PM BIP-8 of frame i+2 each carry
  the BIP-8 of frame i. The number of bits in which a received BIP-8 differs
  from the computed one, 0 to 8, is added to that layer's BIP error counter.
  The first two frames after a port goes in frame are not checked.
* BEI of 0 to 8 is added to that layer's BEI counter from the first in-frame
  frame on. BEI of 9 to 15 counts as 0.
* BDI of each layer is a status bit of the port, taken from every in-frame
  frame. It holds while the port is out of frame and is cleared by the
  port's clear and by rx reset.
* JC is bits 1:0 of the JC byte. Each bit of the three JC bytes of a frame is
  decided by a 2-of-3 vote. The vote decides the NJO and PJO of row 4 of the
  same frame: 00 and 10 mean NJO stuff and PJO data, 01 means both data (a
  negative justification, one byte more), 11 means both stuff (a positive
  justification, one byte less). Each 01 and each 11 of an in-frame frame is
  counted once.
* The TTI byte of each layer belongs at index MFAS mod 64 of that layer's
  64-byte trail trace (G.709, section 15.2). The MFAS of the frame is taken
  after descrambling.

Multiframe alignment is supervised per port, after G.798's multiframe
alignment process. The full 8-bit MFAS of each in-frame frame is taken after
descrambling. A port is out of multiframe (OOM) while it is out of frame or
disabled, and it is OOM when it goes in frame. An OOM port goes in multiframe
(IM) when two consecutive in-frame frames carry MFAS values in sequence, the
second being the first plus one, modulo 256. An IM port expects in each frame
the previous frame's expected value plus one, modulo 256, whatever it
received, and the first expected value follows the second of the two frames
that brought it IM. It goes OOM after five consecutive frames whose MFAS
differs from the expected value, and a frame that matches ends the run. The
MFAS of the fifth such frame counts as the first of a new pair, so a port
whose MFAS sequence restarted at another value goes IM again one frame later.
The multiframe state is cleared, leaving the port OOM, by the port's clear and
by rx reset. The trail trace and the counters do not depend on it.

For example, an IM port that expects 12 and receives 12, 99, 99, 99, 99, 17
stays IM, since 17 is the expected value again after four mismatches. Had the
fifth value been 99 as well, it would have gone OOM with 99 kept, and a
following 100 would bring it IM again expecting 101 next.

Client streaming bus
--------------------

The client bus carries the OPU2e payload bytes of each in-frame port in the
order received, 16 to a word, byte 0 of a word in client_data[127:120]. The
payload is columns 17 to 3824 of every row, less columns 1905 to 1920, with
NJO added and PJO dropped as the JC vote says. At most one word leaves per
cl_clk cycle. client_valid is 0 in a cycle without a word, and client_port
and client_data are then 0.

The ports take turns on cl_clk in a twelve-cycle round robin of their own. In
cycle p of a round, port p may send one word. A numerically controlled
oscillator per port decides whether it does, so that each port sends at its
own average rate, and a loop filter per port steers that rate to hold the
port's FIFO near LOOP_TARGET words at the start of every row. A port can send
at most one word a round, 10.67 Gb/s, which is 3.4% above the OTU2e payload
rate. Within a row the NCO steps by 33/32 of its increment for the 227 turns
after the row start, while the row's payload arrives, and by 39/64 of it for
the rest of the row while its FIFO holds fewer than 18 words, so a port's
words leave in row-long bursts at up to 0.997 of a word a round. A turn in
which a word is due and the FIFO is empty does not count among the 227. The mean over a row is the increment within 40 ppm.

Each port has a 21-word FIFO. A payload word is written into it one rx_clk
cycle after the demapper completes the word, at any rx_clk up to 1.25 GHz.
A word that arrives for a full FIFO is dropped and sets the port's
FIFO_OVERFLOW status. A turn in which the NCO asks for a
word of an empty FIFO of a running port sends nothing and sets FIFO_UNDERFLOW.
A port is running from its first row start after it goes in frame, and stops
when it is disabled or its FIFO is flushed. It starts with the NCO_NOMINAL in
force at that row start as its increment, so a port that hunts while
NCO_NOMINAL changes starts at the new value, and its NCO sends the first
word once LOOP_TARGET words are in its FIFO. A port that goes out of frame
sends the words that its FIFO still holds. The first turn that then finds
its FIFO empty with a word due sets FIFO_UNDERFLOW and stops the port, and
the port is running again from its first row start in frame, with its
integrator at 0 and NCO_NOMINAL as its increment, as after a clear.

A port in frame neither drops a word nor finds its FIFO empty with a word
due, from its first row start in frame on, when all of these hold:
LOOP_CONFIG is at its reset value, NCO_NOMINAL is within 300 ppm of its
reset value, rx_clk is between 800 and 941 ps, the port's line and cl_clk
are within 100 ppm of 11.0957 Gb/s and 1 GHz, and the hub sends each of the
port's words within the time that the Line streaming bus section allows.

With every port at line rate the block delivers 12 x 237 payload words for
every 12 x 255 line words, 123.75 Gb/s at a 1.0625 GHz rx_clk and 97.9% slot
fill.

Register port
-------------

An access starts in a reg_clk cycle in which csr_req is 1 and no access is in
progress. The host holds csr_we, csr_addr and csr_wdata until csr_ack is 1.
csr_ack is 1 for exactly one cycle, with csr_rdata for a read, and csr_rdata
is 0 in every other cycle. The block does not look at csr_req in the cycle in
which csr_ack is 1, so a host that keeps csr_req at 1 after that starts its
next access in the cycle after the acknowledge. Registers of the reg_clk
domain are acknowledged two cycles after the request is seen. Counter and TTI
words live in SRAMs on rx_clk and take some tens of reg_clk cycles. While the
reg domain is in reset, csr_ack, csr_rdata and csr_irq are 0 and csr_req is
not looked at.

An access to a register of the reg_clk domain is made in the cycle before
its csr_ack. A read returns the register as it is in that cycle, and a write
is in force from the cycle of the acknowledge on. csr_irq is registered. It
is 1 in a cycle when, in the cycle before, some bit was 1 in both IRQ_STATUS
and IRQ_MASK, and 0 otherwise.

Addresses are word addresses. An address that the map does not list reads 0,
ignores writes and is acknowledged two cycles after the request is seen. A
write to a read-only register, TTI words included, is ignored in the same way.
A write returns csr_rdata of 0. Fields not listed read 0.

======== =============== ==== ======== ==================================================
Address  Name            Type Reset    Fields
======== =============== ==== ======== ==================================================
0x000    ID              RO   46524D03 block identity, 03 the revision with CONFIG_DONE
0x001    PORT_ENABLE     RW   0        11:0 one bit per port
0x002    LOF_CONFIG      RW   0000FFFF 7:0 LOF_SET, 15:8 LOF_CLEAR, in frames, 0 counts as 1
0x003    LOOP_CONFIG     RW   00090E06 4:0 LOOP_TARGET words, 12:8 KP_SHIFT, 20:16 KI_SHIFT
0x004    NCO_NOMINAL     RW   00F7873C 23:0 words a round in units of 2^-24
0x005    CONFIG_STATUS   RO   0        0 a configuration transfer to rx_clk or cl_clk is in progress
0x008    IRQ_MASK        RW   0        11:0 ports, 12 domain events
0x009    IRQ_STATUS      RO   0        11:0 port p has a PORT_EVENT bit set, 12 one of DOMAIN_STATUS bits 8 to 12 is set
0x00A    DOMAIN_STATUS   mix  0        see below
0x020+p  PORT_STATUS     RO   0        live status of port p, see below
0x030+p  PORT_EVENT      W1C  0        bit n is set when bit n of PORT_STATUS changes, and a change in the cycle of a write of 1 to its bit leaves the bit set
0x100+w  COUNTER         RW   0        counter SRAM word w, w = 16 p + k
0x200+v  TTI             RO   0        TTI SRAM word v div 2, bits 63:32 for even v, 31:0 for odd
======== =============== ==== ======== ==================================================

DOMAIN_STATUS:

===== ================ ==== =========================================================
Bit   Name             Type Meaning
===== ================ ==== =========================================================
0     RX_IN_RESET      RO   the rx domain is in reset or clearing its SRAMs
1     CL_IN_RESET      RO   the cl domain is in reset
8     RX_RESET_ACCESS  W1C  a counter or TTI access met the rx domain in reset
9     SLOT_ERROR       W1C  the line bus broke the round robin
10    RX_RESET_SEEN    W1C  the rx domain went into reset
11    CL_RESET_SEEN    W1C  the cl domain went into reset
12    CONFIG_DONE      W1C  a configuration copy ended (section Configuration)
===== ================ ==== =========================================================

A reset of the rx or cl domain that begins while the reg domain is in reset
sets neither RX_RESET_SEEN nor CL_RESET_SEEN.

PORT_STATUS of port p:

===== ================ =====================================================================
Bit   Name             Meaning
===== ================ =====================================================================
0     OOF              the port is out of frame (1 while disabled)
1     LOF              loss of frame (0 while disabled, once the copy that disables the port has ended)
2     SM_BDI           BDI of the last SM overhead
3     PM_BDI           BDI of the last PM overhead
4     FIFO_OVERFLOW    a word was dropped at a full FIFO since the port was last cleared
5     FIFO_UNDERFLOW   a turn found the FIFO empty since the port was last cleared
6     OOM              the port is out of multiframe (1 while disabled)
===== ================ =====================================================================

An rx reset clears FIFO_OVERFLOW and keeps FIFO_UNDERFLOW. A cl reset clears
FIFO_UNDERFLOW and keeps FIFO_OVERFLOW.

The status bits are taken into reg_clk through synchronizers, so they follow
the line by a few reg_clk cycles. A change shorter than two reg_clk cycles can
be missed. Changes in the three reg_clk cycles after reg_rst_n rises set no
PORT_EVENT bit, and a status that is already present then raises no event.
A slot error reaches SLOT_ERROR by a four-phase handshake. The rx domain
raises a request, keeps it high until it sees the register domain's
acknowledge, and then waits for the acknowledge to fall before it raises
another. The register domain sets SLOT_ERROR when the synchronized request
rises, and its acknowledge follows the synchronized request. No slot error
is lost to the ratio of the clocks.

=============================================== ==================================
Step                                            Time
=============================================== ==================================
errored word at the line pins to request high   2 rx_clk cycles
request high to SLOT_ERROR set                  2 to 3 reg_clk cycles (the third
                                                reg_clk edge after the request)
request high to next request possible           at most 6 reg_clk and 7 rx_clk
                                                cycles (30 ns at 4 ns and 800 ps)
=============================================== ==================================

Slot errors that come while a handshake is in progress, from its request
until its acknowledge is seen low in rx_clk, raise one more event once it
ends. Any number of them raise one event. A burst of slot errors therefore
sets SLOT_ERROR at its first error and can set it once more, within 9
reg_clk and 7 rx_clk cycles of the first request, so a host that clears
SLOT_ERROR right after a burst can find it set again.

While the register domain is in reset its acknowledge is held at 0 and the
request stays high. SLOT_ERROR is then set at the fifth reg_clk edge after
reg_rst_n rises, two edges for the reset synchronizer and three for the
handshake, so a read of DOMAIN_STATUS in the first cycles after the reset
can still show it clear. A request that is still high when the register
domain leaves reset is recorded then, also one that was recorded before the
reset. An rx reset clears the
request and any pending event, so a slot error that the register domain has
not yet taken when rx_rst_n falls is not recorded. The reset sets
RX_RESET_SEEN instead. The slot count restarts at 0 after the reset, so a
hub that is not at slot 0 then gives a new slot error.

Counters. Each port has sixteen 32-bit words in the counter SRAM, at
w = 16 p + k. They count up, wrap at 2^32, and are cleared when the rx domain
leaves reset. The host may write any value, 0 to clear one.

==== =============================================
k    Counter
==== =============================================
0    SM BIP-8 errored bits
1    SM BEI sum
2    PM BIP-8 errored bits
3    PM BEI sum
4    frames with an errored FAS while in frame
5    entries into OOF from IF
6    negative justifications (JC 01)
7    positive justifications (JC 11)
8-15 unused, read 0 unless written
==== =============================================

Words 192 to 255 belong to no port and keep what the host writes.

TTI. Each port has sixteen 64-bit words in the TTI SRAM, at v = 16 p + 8 l + n
div 8, where l is 0 for SM and 1 for PM and n is the TTI byte index. Byte n
sits in bits 63 - 8 (n mod 8) down to 56 - 8 (n mod 8), so reading the TTI
registers in address order gives the 64 bytes in order. The words are cleared
when the rx domain leaves reset, and a byte is written once per multiframe.

Ordering on one SRAM word. The overhead unit updates a counter or TTI word by
a read, and a write two rx_clk cycles later. The two cycles hold for an
rx_clk of up to 1.25 GHz too, because the carry out of the counter's low
byte is taken with the read word and the rest of the sum is formed within
the cycle of the write. A host access is never placed between the two, so each
host access sees the word either before or after an update, and a host write
is never lost: an update that follows it adds to the written value. Which of
the two comes first when they meet is free.

Configuration
-------------

PORT_ENABLE, LOF_CONFIG, LOOP_CONFIG and NCO_NOMINAL live in the reg_clk
domain. The block copies all four into the rx and cl domains after each write
to any of them, whenever the reg domain leaves reset, and whenever the rx or
cl domain leaves reset. CONFIG_STATUS bit 0 is 1 while a copy is in progress.
A write during a copy is sent by a second copy after the first ends. The copy
reaches the two domains at different times, a few cycles apart, but a later
copy never overtakes an earlier one.

CONFIG_DONE, bit 12 of DOMAIN_STATUS, tells the host that a configuration
has taken effect in both domains, without polling CONFIG_STATUS. A copy ends
in the first cycle in which CONFIG_STATUS reads 0 after reading 1, and
CONFIG_DONE is set in the next cycle, whatever started the copy. It stays set
until the host writes 1 to it. Like bits 8 to 11, it counts in IRQ_STATUS
bit 12, and so raises csr_irq when IRQ_MASK bit 12 is 1. CONFIG_STATUS stays
1 from the start of a copy through a copy that follows it at once, as after
a write during a copy, so the two end together and set CONFIG_DONE once.

For example, a host writes 1 to CONFIG_DONE and then writes PORT_ENABLE. It
reads CONFIG_STATUS 1 and CONFIG_DONE 0 for a few reg_clk cycles, then
CONFIG_STATUS 0, and CONFIG_DONE 1 from the next cycle on. With IRQ_MASK bit
12 at 1, csr_irq rises one cycle after CONFIG_DONE.

Enabling or disabling a port in a domain clears that port's state in the
domain. In rx_clk the port goes out of frame and forgets its offset, residue,
overhead state and pending updates. In cl_clk it stops sending and discards
any words left in its FIFO. A re-enabled port therefore starts out of frame
with an empty FIFO, and the first word that it sends is the first complete
payload word after it goes in frame. Pending counter increments and TTI bytes
that were not yet written are lost on a clear.

Where the end of a copy meets other requests, the host sees this:

* A write of 1 to CONFIG_DONE that is made in the cycle in which a copy ends
  leaves the bit set, because the set wins, as it does for bits 8 to 11. Made
  in a later cycle, the write clears the bit. Made in an earlier cycle, it
  clears whatever the bit held, and the end of the copy sets it afterwards.
* A write to a configuration register while CONFIG_DONE is 1 leaves it at 1,
  and the copy that the write starts sets it again when it ends. A host that
  wants to see that copy end clears CONFIG_DONE before the write.
* CONFIG_DONE is 0 while the reg domain is in reset, and after the reset
  until the copy that follows it ends. That copy sets it (section Resets).
* The copies that follow a reset of the rx or the cl domain set CONFIG_DONE
  when they end. CONFIG_STATUS reads 1 from a few reg_clk cycles after such a
  domain goes into reset until that copy has ended, so no copy ends, and
  CONFIG_DONE is not set, while either domain is in reset.

Resets
------

Each domain has its own reset. A reset is asserted at once and released
through a synchronizer, and its effect ends two or three cycles of the
domain's clock after the pin rises. In the reg domain the effect starts with
the pin, while the cl and rx registers take the reset at a clock edge. The rx
domain adds one register to the path. Its synchronizer drives only a copy of
the reset in each rx unit that has reset registers (the aligner has none), and
each unit takes its reset from its own copy, so the rx registers take the
reset at the second rx_clk edge after rx_rst_n falls and leave it three or
four rx_clk cycles after the pin rises.

================= ==================================== ==========================
Copy              Registers reset                      Latency after synchronizer
================= ==================================== ==========================
rx_reset_line_in  u_line_in                            1 rx_clk cycle
rx_reset_hunt     u_hunt                               1 rx_clk cycle
rx_reset_oh       u_oh                                 1 rx_clk cycle
rx_reset_tti_ram  u_tti_ram (TTI SRAM clearing)        1 rx_clk cycle
rx_reset_pm_ram   u_pm_ram (counter SRAM clearing)     1 rx_clk cycle
rx_reset_host_rx  u_host_rx and rx_in_reset            1 rx_clk cycle
rx_reset_demap    u_demap                              1 rx_clk cycle
rx_reset_fifo     u_fifo, rx side (flush request)      1 rx_clk cycle
rx_reset_cfg      u_cfg_rx (rx configuration copy)     1 rx_clk cycle
================= ==================================== ==========================

Every copy asserts and releases in the same rx_clk cycle, so the units leave
reset together, as they did from the synchronizer. RX_IN_RESET, the clearing
of both SRAMs, the FIFO flush request, the rx configuration sink and the
register domain's view of the rx reset keep their timing relative to each
other, and all move one rx_clk cycle later against the pin. Only control
registers of the rx domain are reset, and a data register that has no reset
is never seen at a pin or in a register before it is written.

What each reset does alone, while the other domains keep running:

* rx_rst_n: every port goes out of frame and drops its state. The counter and
  TTI SRAMs are cleared by writing zero to all 256 words of each in the 256
  rx_clk cycles after the reset ends, and RX_IN_RESET stays 1 until then.
  Every FIFO is flushed, in both domains (below). The register domain keeps
  its configuration and sends it to the rx domain once RX_IN_RESET falls.
  The end of that copy sets CONFIG_DONE. Until that copy arrives, about 300
  rx_clk cycles (0.3 us) after the reset ends, the rx domain holds the reset
  configuration, so every port is disabled and its line words are dropped.
  An access to the counter or TTI registers that finds RX_IN_RESET at 1 in
  the cycle after its request is seen is acknowledged two cycles after the
  request is seen, reads 0, drops the write and sets RX_RESET_ACCESS. The
  register domain sees an rx reset (RX_IN_RESET rises) at the second or
  third rising edge of reg_clk after the rx registers take it. An access
  still in progress at that edge is acknowledged one cycle later in the same
  way, and one acknowledged at or before that edge is answered as usual.
* cl_rst_n: the cl registers take the reset at the first cl_clk edge after
  cl_rst_n falls, so the client bus is idle from that edge. Before the first
  cl_clk edge after power-up the client outputs are undefined. Every FIFO is
  flushed. Loop filters and NCOs restart from NCO_NOMINAL. The cl domain
  receives the configuration again when it leaves reset, and the end of that
  copy sets CONFIG_DONE. Ports stay in frame.
* reg_rst_n: the registers return to their reset values, and so does the
  configuration that rx_clk and cl_clk use, since the reg domain sends it when
  it leaves reset. With PORT_ENABLE back at 0 every port is disabled, and its
  state is cleared in rx_clk and cl_clk. An access in progress is abandoned
  without an acknowledge. Counter and TTI contents are kept. CONFIG_DONE is
  cleared with the other registers, and the copy that follows the reset sets
  it when it ends, so host software clears it at start, with bits 8 to 11.

FIFO flush. Each domain has a flush request that its reset sets and that is
cleared by a four-phase handshake with the other domain. While either request
or its acknowledge is active, both domains hold every FIFO pointer and the
synchronizers that receive them at zero, and the cl domain sends nothing and
clears its loop filters and NCOs. A domain resumes when its own handshake is
back at zero and the other domain requests nothing. Traffic therefore resumes
after any single or overlapping reset, in whichever order the resets end.

The register port takes its first access at the third rising edge of reg_clk
after reg_rst_n rises, when the pin rises clear of an edge. A request that is
held from the pin's rise is therefore acknowledged four cycles after the first
falling edge, two cycles later than in normal operation. The line bus takes a
port's words from the cycle in which the configuration copy that follows the
rx reset enables the port. The client bus sends nothing until the flush has
ended and a port is running.

A port runs in cl_clk from the first row start that it sees after going in
frame, after being enabled, after a cl reset and after a flush. While a port
does not run, its FIFO is drained one word a round, so that it starts with an
empty FIFO at that row start. After a flush each port's words are written and
sent again from its first or second row start after the flush ends. The words
before that are lost, and FIFO_OVERFLOW is not set.
