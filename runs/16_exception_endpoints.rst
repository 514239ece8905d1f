Excepted endpoints of release 1.3
=================================

Release 1.3 (commit fd54574) has the timing exceptions of release 1.2
(commit 4534dfe): func.sdc, shift.sdc and clocked_registers.tcl are equal at
both commits, and so are their line numbers. Yet the exceptions check of the
two release runs counted different totals (runs/14_release_signoff.txt and
runs/15_release_signoff.txt)::

   1.2  figures: ... timed_endpoints=49311 exceptions=30 excepted_endpoints=1558 ...
   1.3  excepted_endpoints 1595 (runs/signoff.csv)

The endpoints of every exception were listed on both final netlists and
compared by name, and every endpoint that was added or removed was traced to
the RTL change of release 1.3 or to its new layout. Every exception reaches
what its reason names, so no constraint was changed. The rise is 37: the
test inputs of the 19 new clock gates count twice (38), once under the
scan_en bound and once under its hold cut, one gate's enable joins the
false path from the host inputs in shift (+1), and one scan_out port left
the cl_clk to reg_clk crossing with the new scan chains (-2).

How the endpoints were listed
-----------------------------

``make exception_endpoints`` runs ``scripts/exception_endpoints.py`` for
func and shift, as described in the run record "Exception endpoints of
releases 1.0 and 1.1". It reads the netlist in OpenSTA with the slow
corner's Liberty and no parasitics, lifts the false paths, and lists the
endpoints of the paths that each exception selects, setup and hold apart.
With B for the build folder (``BUILD``) and S for ``$B/sdc_4534dfe``, which
holds func.sdc, shift.sdc and clocked_registers.tcl as ``git show
4534dfe:constraints/...`` gives them, the lists and the comparison came
from::

   make exception_endpoints BUILD=$B EXCEPTION_THREADS=2 \
     EXCEPTION_NETLIST=<release 1.3 build>/flow/8_final.v EXCEPTION_DIR=$B/r13
   make exception_endpoints BUILD=$B EXCEPTION_THREADS=2 \
     EXCEPTION_NETLIST=<release 1.2 rebuild>/flow/9_2_eco_hold.v \
     EXCEPTION_SDC_DIR=$S EXCEPTION_DIR=$B/r12
   python3 scripts/exception_endpoints.py compare --labels 1.2 1.3 --modes \
     func,$S/func.sdc,$B/r12/func.tsv,constraints/func.sdc,$B/r13/func.tsv \
     shift,$S/shift.sdc,$B/r12/shift.tsv,constraints/shift.sdc,$B/r13/shift.tsv \
     --source "..." --out runs/16_exception_endpoints.txt --details $B/details.tsv

The release 1.3 build is the build folder of its release run, and the
release 1.2 rebuild is the one that ``make footprint`` made from commit
4534dfe in that run. Each make call took under a minute at two threads, at
commit 7001b4e. runs/16_exception_endpoints.txt holds the comparison with
three names for every exception whose list changed, and the details file
(not committed) every added and removed name. The path reports quoted below
are OpenSTA's ``report_checks`` on the same netlists and constraints,
without parasitics, so their delays show the path and not its sign-off
slack.

The script's count of each exception equals the ``covers`` line of the
release run's ``timing/MODE/SS/audit.tsv`` for all 27 path exceptions of
release 1.3, and the release 1.2 total equals that release run's
excepted_endpoints. The distinct endpoints are 480 in func in both
releases, and 464 (1.2) and 484 (1.3) in shift.

Differences by exception
------------------------

======== ==================================== ===== ===== ===== ======= =============================
Line     Exception                            1.2   1.3   added removed Cause
======== ==================================== ===== ===== ===== ======= =============================
func:77  max delay 941 ps, reg_clk to rx_clk  89    89    71    71      70 renamed, lockup hop moved
func:78  max delay 1000 ps, cl_clk to reg_clk 19    18    1     2       lockup hop moved, scan_out[2]
func:79  max delay 1000 ps, reg_clk to cl_clk 68    68    51    51      51 renamed
func:81  hold cut, reg_clk to rx_clk          89    89    71    71      as func:77
func:82  hold cut, cl_clk to reg_clk          19    18    1     2       as func:78
func:83  hold cut, reg_clk to cl_clk          68    68    51    51      as func:79
func:93  max delay 4000 ps from scan_in       16    16    16    16      first flop of chains
func:94  hold cut from scan_in                16    16    16    16      first flop of chains
shift:53 max delay 2000 ps, scan_en to gates  112   131   19    0       19 new clock gates
shift:54 hold cut, scan_en to gates           112   131   19    0       19 new clock gates
shift:70 false paths from hub and host inputs 179   180   46    45      45 renamed, one gate enable
others   16 exceptions                        771   771   0     0
total                                         1,558 1,595 362   325
======== ==================================== ===== ===== ===== ======= =============================

The unchanged lists hold the same names in both releases. No difference
comes from a buffer or hold cell, because no exception has a -through list
and the only -to list (shift:53 and shift:54) names clock gate pins. The
layout enters the lists only through the scan stitch, which sets the
lockup hops, the chain starts and the last flop before each scan_out.

**New clock gates (shift:53 and shift:54, +38).** Commit 0dab2e3 put 836
register bits behind 19 new instances of the clock gate wrapper, each with
scan_en on its test input. shift.sdc finds the gates by their instance name
(``get_cells -hierarchical *.u_icg``), which matches exactly the 131 ICG
cells of the netlist (112 in release 1.2), and the bound and its hold cut
each gain the 19 SE pins: ``u_hunt.u_match_gate``, the request, read,
clear and host gates of ``u_tti_ram`` and ``u_pm_ram``, the access and read
data gates of ``u_host_rx``, the config and clear gates of ``u_cfg_rx`` and
``u_cfg_cl``, and the access, config, held and host gates of ``u_csr``. The
bound is what their reason asks, and the paths are short::

   Startpoint: scan_en (input port)
   Endpoint: u_hunt.u_match_gate.u_icg (rising edge-triggered flip-flop clocked by scan_clk)
     240.2 ^ u_hunt.u_match_gate.u_icg/SE (ICGx8DC_ASAP7_75t_SL)
    2000.0   max_delay
    1687.8   slack (MET)

So the 19 gates give 38 to the figure, not 19, because the hold cut counts
the endpoints of its bound. The README's open item counted one of the two.

**A gate enable from the host port (shift:70, +1).** ``u_csr.u_access_gate``
opens for reset and for ``access_start``, which is decoded from
``csr_req``. In release 1.2 the same decode chose the load of the access
registers at their D pins, which were already endpoints here. Now it also
ends at the gate's ENA::

   Startpoint: csr_req (input port clocked by scan_clk)
      1.9 ^ csr_req (in)
     54.6 ^ u_csr.u_access_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL)

In shift the gate's test input is high and the gate passes every edge
whatever ENA is, and the host is ignored, which is the exception's reason.

**scan_out[2] (func:78 and func:82, -2).** func.sdc gives scan_out its delay
against reg_clk, so a chain that ends on an rx_clk or cl_clk flop makes a
crossing to reg_clk at its scan_out, where the false path to scan_out
(func:88) wins and the bound only counts. Release 1.2 kept release 1.1's
chains for the cl_clk and reg_clk flops, in which cl_clk filled chains 0 to
2 (733 flops each) and 20 flops of chain 3, so chain 2 ended on
``u_egress.g_row[3].phase[9]`` (cl_clk). Release 1.3 stitches 748 or 749
flops a chain, so the 2,219 cl_clk flops end 721 flops into chain 2, and the
chain ends on ``u_csr.cfg_held[3]`` (reg_clk). Its path to scan_out[2] is
now within reg_clk and under func:88 alone. The 16 scan_out ports stay under
func:88.

**Lockup hops (func:77, 78, 81, 82).** The chains still visit cl_clk,
reg_clk and rx_clk in that order, through two lockup latches, but the hops
fall in other chains:

========================= ================================== ======================================
Hop                       Release 1.2                        Release 1.3
========================= ================================== ======================================
cl_clk to reg_clk         ``scan_lockup_3_1`` into           ``scan_lockup_2_1`` into
                          ``u_csr.u_sync_cl.meta[7]`` SI     ``u_csr.cfg_held[69]`` SI
reg_clk to rx_clk         ``scan_lockup_3_2`` into           ``scan_lockup_3_1`` into
                          ``u_line_in.pin_data[98]`` SI      ``u_host_rx.access_wdata[24]`` SI
========================= ================================== ======================================

Each is the hop that the reasons of the crossing bounds name, for example::

   Startpoint: scan_lockup_2_1 (negative level-sensitive latch clocked by cl_clk)
   Endpoint: u_csr.cfg_held[69]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by reg_clk)
     71.6 v u_csr.cfg_held[69]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
   1000.0   max_delay

**Renamed registers (func:77, 79, 81, 83 and shift:70, 166 names).**
Synthesis names a register with a load enable ``$_SDFFE_PP0P_`` (or
``PP1P`` for a reset value of 1) and one without ``$_SDFF_PP0_``. Behind the
new gates the registers load on every gated edge, so they lost their enable
and their suffix, and kept their RTL name and their source:

================================== ===== ============================ ==================
Registers                          Bits  Gate (commit 0dab2e3)        Exceptions
================================== ===== ============================ ==================
``u_cfg_rx.config_value``          28    ``u_cfg_rx.u_config_gate``   func:77, func:81
``u_host_rx.access_addr``,         42    ``u_host_rx.u_access_gate``  func:77, func:81
``access_wdata``, ``access_we``,
``access_tti``
``u_cfg_cl.config_value``          51    ``u_cfg_cl.u_config_gate``   func:79, func:83
``u_csr.access_addr``,             45    ``u_csr.u_access_gate``      shift:70
``access_wdata``, ``access_we``
================================== ===== ============================ ==================

The configuration copies still take the held data of ``u_csr.cfg_held``
(reg_clk), and the host access registers the held request of ``u_csr``, so
they are the handshake data of the crossing bounds' reason::

   Startpoint: u_csr.cfg_held[0]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by reg_clk)
   Endpoint: u_cfg_rx.config_value[0]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by rx_clk)
    149.4 ^ u_cfg_rx.config_value[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    941.0   max_delay

``u_csr``'s access registers take csr_addr, csr_wdata and csr_we, which
shift ignores. The port clears and clear counts of both sinks, behind the
new clear gates, kept their names and stay in func:77 and func:79.

**First flop of chains (func:93 and func:94).** scan_in reaches the SI of
the first flop of each of the 16 chains. Release 1.3 stitches each domain
branch by branch, so all 16 names changed and the count did not. Chain 3 now
starts in reg_clk, on ``u_csr.cfg_held[0]``.

Endpoints of release 1.3
------------------------

All counts are on release 1.3's final netlist. Setup and hold are the
endpoints of the max and min paths that the exception selects. An exception
from a port without an input delay (the resets, scan_in in func, scan_en in
shift) selects setup paths only, and its hold cut counts the endpoints of
its bound.

======== ==================================== ===== ==== ============================ ==========================================
Line     Exception                            Setup Hold Kind                         Why it is right
======== ==================================== ===== ==== ============================ ==========================================
func:53  max delay 941 ps from rx_rst_n       2     0    register set pin             SETN of the two flops of u_rst_rx, the
                                                                                      only loads of the asynchronous reset
func:54  max delay 1000 ps from cl_rst_n      2     0    register set pin             SETN of the two flops of u_rst_cl
func:55  max delay 4000 ps from reg_rst_n     2     0    register set pin             SETN of the two flops of u_rst_reg
func:56  hold cut from the three resets       6     0    register set pin             the same six pins, with no hold check on
                                                                                      an asynchronous input
func:65  max delay 941 ps, rx_clk to cl_clk   86    86   register data                first stages of the write pointer, row
                                                                                      toggle and handshake synchronizers
func:66  max delay 941 ps, cl_clk to rx_clk   74    74   register data                first stages of the read pointer and
                                                                                      handshake synchronizers
func:67  hold cut, rx_clk to cl_clk           86    86   register data                as func:65
func:68  hold cut, cl_clk to rx_clk           74    74   register data                as func:66
func:76  max delay 941 ps, rx_clk to reg_clk  122   122  register data 109, port 13   status into u_csr's synchronizers, held
                                                                                      read data into u_csr.rdata_reg, and 13
                                                                                      scan_out ports where func:88 wins
func:77  max delay 941 ps, reg_clk to rx_clk  89    89   register data 88, scan SI 1  held configuration and host access data,
                                                                                      port clears, request synchronizers and
                                                                                      one lockup hop
func:78  max delay 1000 ps, cl_clk to reg_clk 18    18   register data 15, scan SI 1, status into u_csr's synchronizers, one
                                                         port 2                       lockup hop, and 2 scan_out ports where
                                                                                      func:88 wins
func:79  max delay 1000 ps, reg_clk to cl_clk 68    68   register data                held configuration data, port clears and
                                                                                      the request synchronizer of u_cfg_cl
func:80  hold cut, rx_clk to reg_clk          122   122  as func:76                   as func:76
func:81  hold cut, reg_clk to rx_clk          89    89   as func:77                   as func:77
func:82  hold cut, cl_clk to reg_clk          18    18   as func:78                   as func:78
func:83  hold cut, reg_clk to cl_clk          68    68   register data                as func:79
func:88  false path to scan_out               16    16   port                         the tester reads scan_out only in shift
func:93  max delay 4000 ps from scan_in       16    0    scan SI                      the first flop of each chain
func:94  hold cut from scan_in                16    0    scan SI                      as func:93
shift:53 max delay 2000 ps, scan_en to the    131   0    clock gate test input        SE of all 131 clock gates and nothing
         clock gates' SE                                                              else
shift:54 hold cut, scan_en to the clock       131   0    clock gate test input        as shift:53
         gates' SE
shift:58 max delay 941 ps from rx_rst_n       2     0    register set pin             as func:53
shift:59 max delay 1000 ps from cl_rst_n      2     0    register set pin             as func:54
shift:60 max delay 4000 ps from reg_rst_n     2     0    register set pin             as func:55
shift:61 hold cut from the three resets       6     0    register set pin             as func:56
shift:70 false paths from hub and host        180   180  register data 179, clock     the line and register port input
         inputs                                          gate enable 1                registers and the register port's gate,
                                                                                      all ignored while the chains shift
shift:71 false paths to hub and host outputs  167   167  port                         client_*, csr_ack, csr_rdata and csr_irq,
                                                                                      ignored while the chains shift
======== ==================================== ===== ==== ============================ ==========================================

No exception reaches an SRAM pin. The func total is 974 and the shift
total 621, 1,595 in all. The case analyses (scan_mode and scan_en in func,
scan_mode and the SE pins of the 11,977 scan flops in shift) are among the
figure's 30 exceptions but select no path.

The crossing bounds from rx_clk and cl_clk to reg_clk reach 15 scan_out
ports only because scan_out has its delay against reg_clk in func. The false
path to scan_out outranks them there, so they change no check, and the
count follows the domain of the last flop of each chain. The bounds stay as
they are. A virtual clock for scan_out's delay would take these 15 out of
the count, but it would add a clock to func and no check would gain.

Three false paths lie inside one clock. func:88 cuts scan_out[2] within
reg_clk (the other 15 ports are crossings), and shift:70 and shift:71 cut
paths within scan_clk. The timing constraints document gave each its
reason but named no proof or testbench assertion for them. For shift:70 the
structure is the proof, and the document now says so: every register endpoint is a D pin of a scan flop
whose SE is held at 1 by case analysis, and the gate enable is that of a
gate whose test input is high in shift. func:88 rests on how the chip uses
scan_out, which the integration notes give as not read in func (section
Scan). shift:71 rests on the hub and the host ignoring the block's outputs
while the chains shift, which only the reason in shift.sdc states. No
testbench asserts either.

Flow constraints
----------------

flow.sdc is not in the sign-off figure. Its 17 path exceptions, listed on
the same netlist with ``scripts/exception_endpoints.py list --sdc
constraints/flow.sdc``, reach 896 endpoints. The crossing bounds reach what
they reach in func, less the scan_out ports, since scan_out is timed against
scan_clk there (109 and 16 in place of 122 and 18). The false path from
scan_mode (flow.sdc:70) selects no path on this netlist, because scan_mode
has no input delay and reaches only the root multiplexers' select inputs,
from which the timer finds unconstrained paths alone. It cuts nothing and
was left as it is, since flow.sdc is an input of every layout stage.

Not run
-------

No constraint changed, so no sign-off or layout was run. The counts rest on
the netlists alone, as do the sign-off's covers lines, and the path reports
above carry no parasitics. Release 1.2's sign-off audit was not at hand,
so its count was checked against its total only.
