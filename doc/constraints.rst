Timing constraints
==================

Caracal-FRM is signed off in two modes, ``func`` and ``shift``, and each is
timed from its own SDC, ``constraints/func.sdc`` and
``constraints/shift.sdc``. Synthesis and layout read a third file,
``constraints/flow.sdc``, which times the clocks of both modes together.
All three are in ps and fF, the units of the kit's Liberty files. The
periods, uncertainties, budgets, drivers and loads are those of
``signoff/caracal_frm.limits.toml``, and the files may only be tighter.

Clocks
------

============ ========= =========== ====== ======= ======
Clock        Port      Period (ps) func   shift   flow
============ ========= =========== ====== ======= ======
rx_clk       rx_clk    800         yes            yes
cl_clk       cl_clk    1000        yes            yes
reg_clk      reg_clk   4000        yes            yes
scan_clk     scan_clk  10000               yes    yes
============ ========= =========== ====== ======= ======

Every clock has an uncertainty of 30 ps for setup and 10 ps for hold. Cell
and net delays are derated by 5% early and late. The three SRAM types
(``sram_1r1w_128x64``, ``fakeram_256x64`` and ``fakeram7_256x32``) have
typical views only, and their cell delays carry 10% instead.

Each domain root has a clock multiplexer (``frm_clock_mux``) that passes the
functional clock when scan_mode is 0 and scan_clk when it is 1. The modes
differ only in how scan_mode and scan_en are held:

====== ============== ========= =============================== ======================
Mode   File           scan_mode scan_en                         Clock at the registers
====== ============== ========= =============================== ======================
func   func.sdc       0         0                               rx_clk, cl_clk, reg_clk
shift  shift.sdc      1         1 on scan flops, free elsewhere scan_clk
flow   flow.sdc       free      free                            all four
====== ============== ========= =============================== ======================

Ports
-----

Port delays count from the mean clock arrival at the registers. Each file
sources ``/opt/signoff/sdc.tcl`` and takes the clock of a delay from its
``at_mean_arrival``, which gives the plain clock before the clock tree is
built and adds the register nearest the mean as reference pin after it. So
the 380 ps of the line bus are counted from the moment the average rx_clk
register sees the edge, not from the rx_clk pin.

====================================== ======== ==== ======== ======== ===========
Ports                                  Clock    Dir  Max (ps) Min (ps) Modes
====================================== ======== ==== ======== ======== ===========
line_valid, line_slot, line_data       rx_clk   in   380      0        func, flow
client_valid, client_port, client_data cl_clk   out  400      0        func, flow
csr_req, csr_we, csr_addr, csr_wdata   reg_clk  in   2000     0        func, flow
csr_ack, csr_rdata, csr_irq            reg_clk  out  2000     0        func, flow
line_valid, line_slot, line_data       scan_clk in   2000     0        shift, flow
csr_req, csr_we, csr_addr, csr_wdata   scan_clk in   2000     0        shift, flow
client_*, csr_ack, csr_rdata, csr_irq  scan_clk out  2000     0        shift, flow
scan_in                                scan_clk in   2000     0        shift, flow
scan_out                               scan_clk out  2000     0        shift, flow
scan_en                                scan_clk in   2000     0        flow
====================================== ======== ==== ======== ======== ===========

The 2:1 block's ECO round on its final layout (flow/eco.tcl) times the
register port outputs, for its own repair alone, against 500 ps from
reg_clk's edge at the block's pin, the grade's late clock-to-output (release
history, section Release 1.6: line clock at 1.25 GHz), in place of the 2 ns
above. The sign-off constraints and the views keep the 2 ns, and
``make check_port_timing`` holds the views' figures to the 500 ps.

======================================== ================== =====
Ports                                    Driver             Load
======================================== ================== =====
line_*, client_*, rx_clk, cl_clk         BUFx4_ASAP7_75t_R  4 fF
every other port                         BUFx2_ASAP7_75t_R  10 fF
======================================== ================== =====

The driver applies to inputs and the load to outputs. Sign-off counts a port
without a delay as unconstrained in every mode, so scan_out, which func does
not time, keeps a delay of 0 with a false path on it, and the asynchronous
inputs get a bound instead of a delay.

In shift, scan_clk clocks every register, and the hub and host outputs
change on its edges just as scan_out does. The registers that take them
are in the hub and the host, so the block has no structure from which to
prove their paths false. Where the chip's test clock also reaches the hub
and the host, those registers take the outputs on the next scan_clk edge
of a capture cycle, and the chip can time that only against a bound from
the block. We give the outputs the budget that the locked limits set for
scan_out: 2 ns of output delay and a minimum of 0, from the mean scan_clk
arrival. Of the 10 ns period the chip then keeps 2 ns for its wires, its
skew and the receiving register, as at scan_out. The inputs are the same
case the other way round: in a capture cycle, with scan_en at 0, the port
registers load from D what the hub and the host launched on scan_clk, so
they get the budget of scan_in, 2 ns and a minimum of 0. flow.sdc carries
both budgets, so that the layout's own hold repair meets them at FF.

Exceptions
----------

Every exception has its reason in a comment right above it in the file. The
constraints have no clock groups between the functional clocks and no false
path between them, so every crossing keeps a bound.

========== =========================================== ==================================================== ====================
File       Exception                                   Reason                                               Endpoints
========== =========================================== ==================================================== ====================
func       case analysis 0 on scan_mode and scan_en    test pins are tied low in functional operation       none
shift      case analysis 1 on scan_mode                selects scan_clk at every domain root                none
shift      case analysis 1 on SE of every scan flop    the chains shift (see below for the clock gates)     none
all three  max delay 800, 1000 and 4000 ps from        asynchronous resets that reach only the reset        2, 2, 2, hold cut 6
           rx_rst_n, cl_rst_n and reg_rst_n, hold cut  synchronizers, bounded by one period of their domain
func, flow max delay 800 ps both ways between rx_clk   Gray pointers, row toggles and reset states into     86, 75
           and cl_clk, hold cut                        synchronizers, bounded by the shorter period, and
                                                       the scan chains' lockup hops between the domains
func, flow max delay 800 ps between rx_clk and         handshake data held while its request passes two     122, 89, 18, 69
           reg_clk, 1000 ps between cl_clk and         synchronizer stages, status into synchronizers,
           reg_clk, both ways, hold cut                and the lockup hops into and out of reg_clk
func       false path to scan_out                      proof: its only clock is scan_clk, which reaches     16
                                                       no register in func, and the same paths are timed
                                                       in shift (see below)
func       max delay 4000 ps from scan_in, hold cut    the tester holds scan_in steady, and SI is checked   16
                                                       whatever SE is
shift      max delay 2000 ps from scan_en to the       scan_en does not change during a shift               143
           clock gates' SE pins, hold cut
shift      delays of 2000 ps on the hub and host       timed against budget 2 ns because the hub's and the  none
           ports, both ways, in place of a false path  host's registers can take the outputs, and launch
                                                       the inputs, on scan_clk in a capture cycle (see
                                                       Ports)
flow       scan_clk logically exclusive with rx_clk,   they meet only in the root multiplexers, which pass  none
           cl_clk and reg_clk                          one or the other
flow       false path from scan_mode                   changes only while the clocks are stopped            none
========== =========================================== ==================================================== ====================

The last column gives the endpoints that each exception reaches on the final
netlist of release 1.6 (the flow's 8_final netlist of commit 1c74717), in the
order of the exceptions in the row, and a hold cut reaches the same pins as
its bound. They add up to 978 in func and 298 in shift, 1,276 in all, as
``make exception_endpoints`` lists them and as the sign-off command counts
them. Release 1.5's constraints reached 1,428 on release 1.4's netlist; the
difference is mostly the 180 hub and host inputs, now timed in shift, and 12
more clock gate test inputs on scan_en. A case analysis selects no path, and
neither does the false path from scan_mode, which has no input delay.

The bounds from rx_clk and cl_clk to reg_clk also end at 15 of the scan_out
ports in func, because scan_out has its delay against reg_clk there. The
false path to scan_out outranks them, so they change no check, but the count
follows the domain of the last flop of each chain.

The crossing bounds are set_max_delay with -ignore_clock_latency, so they
count the data path alone. A write pointer, for example, changes at most
once per rx_clk cycle. With every bit at the first synchronizer stage within
800 ps of its launch, cl_clk never samples two changed bits of the Gray code
at once. Held data in the configuration and host access handshakes settles
within one period of the faster clock, well before the request that
qualifies it has passed the two stages of its synchronizer.

False paths inside one clock
----------------------------

One false path lies inside one clock, and it rests on a proof. No
testbench assertion is needed for it.

The false path to scan_out in func cuts scan_out[2] within reg_clk, where
chain 2 ends, and crossings at the other 15 ports. The proof is that in
func no clock edge samples the port. The interface specification (section
Ports) gives scan_out no clock but scan_clk, and func holds scan_mode at 0,
so scan_clk reaches no register and func.sdc does not create it. A check
against a functional clock would therefore have no required time of its
own. Each port is driven by the last flop of its chain and by no other
register (one register in the fan-in of each of the 16 ports on the
netlist of release 1.4), and that flop's path to the port is the same wire
and buffers in both modes. Shift times it against the tester's 2 ns, with
+7,589.3 ps of setup slack at SS and +65.4 ps of hold slack at FF on the
final layout of release 1.4.

Release 1.5 also kept a false path from the hub and host inputs in shift,
proven by structure for the shift itself but not for a capture cycle. On
its frozen layout the budget of scan_in missed hold at FF by 0.41 ps.
Release 1.6 times these inputs against that budget in shift and in the
flow, and the layout's own hold repair meets it; the false path and its
proof are gone.

How shift mode is timed
-----------------------

The kit's clock gate, ICGx1_ASAP7_75t_R, has an unconditional rising arc
from CLK to GCLK and a falling arc that holds when ENA or SE is 1. When case
analysis makes that condition true, the timer drops the unconditional arc,
and only falling edges reach GCLK. Every register behind the gate is then
unclocked, and the timer gives no warning. With scan_en held at 1 on its
port, this would hit every context row in shift mode.

shift.sdc therefore holds scan_en at 1 on the SE pins of the scan flops only
(the edge-triggered registers that have an SE pin) and leaves the port and
the clock gates' test inputs free. A gate with a free test input passes the
clock in the timer, as the real gate does in shift. scan_en then reaches
only the gates' test inputs, where it is bounded like a reset. The bound
names those pins with -to. Without it the bound ends wherever the path
stops, and the timer also takes the last buffers of the scan flops' enable
tree as endpoints, because case analysis holds all their loads. How many
there are depends on the buffer tree of each layout (run record "Exception
endpoints of releases 1.0 and 1.1").

Note that the kit's scan flop has unconditional setup and hold checks on
both D and SI, beside the checks conditioned on SE. Case analysis on SE
removes only the conditioned ones. Functional paths therefore stay timed in
shift against scan_clk, as in a capture cycle, and chain paths stay timed in
func against the functional clocks. Where a chain passes from one domain to
another, the hop from its lockup latch to the next SI is a crossing in func
and takes the bound of that pair of clocks. Hold in shift covers the paths
between domains too, which scan_clk now reaches through trees of different
insertion delay.

func.sdc and shift.sdc end by sourcing ``constraints/clocked_registers.tcl``,
which stops reading with an error that names every register clock pin
without a rising edge. The same trap would catch a gate whose enable is
tied high in func. On a test netlist the check failed as it should for a
copy of shift.sdc that held scan_en on its port (16 registers behind two
gates) and for func.sdc with a row gate's enable tied high (8 registers).

Flow constraints
----------------

flow.sdc times all four clocks with scan_mode and scan_en free, so that
hold repair sees every shift path, through the clock gates too. scan_clk
reaches every register through the root multiplexers, beside the functional
clock of its domain, and the two are declared logically exclusive. This is
the only clock group of the block. scan_en gets the budget of scan_in,
because the tester drives it from scan_clk and the flow must build its tree
to every scan flop. The crossings, resets and port budgets are those of
func.sdc. The timer warns that rx_clk and scan_clk have no common period,
and times no path between them.

Before scan insertion
---------------------

Until the scan flops are swapped in, no register has an SE pin and
shift.sdc skips that case analysis. In func, scan_in then drives nothing and
scan_out is tied low, so the false path on scan_out and the bound on
scan_in match no path. An early sign-off run on the synthesized netlist
fails its exceptions check on these three lines. After the swap, with the
chains unstitched, the same run only notes them, and they match paths once
the chains are stitched.

The timer's own check_setup lists some endpoints as unconstrained that
sign-off accepts, because each is timed or bounded in a mode. In func these
are the SI pins of the first flop of each chain, and in shift the test
inputs of the clock gates.
