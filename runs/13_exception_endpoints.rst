Exception endpoints of releases 1.0 and 1.1
===========================================

The block's timing exceptions are the same in both releases: func.sdc and
shift.sdc are equal at commits 63881a1 and 5746356. Yet the exceptions check
of the two release runs counted different totals (runs/11_release_signoff.txt
and runs/12_release_signoff.txt)::

   1.0  figures: ... timed_endpoints=48722 exceptions=30 excepted_endpoints=2388 ...
   1.1  figures: ... timed_endpoints=48759 exceptions=30 excepted_endpoints=2462 ...

The endpoints of every exception were listed on both final layouts,
compared by name, and each difference was traced to the layout. One exception
reached pins it was not written for and is corrected, and the reasons of
the crossing bounds now name every kind of path they cover.

How the endpoints were listed
-----------------------------

``make exception_endpoints`` runs ``scripts/exception_endpoints.py`` for
func and shift. The script loads the final netlist in OpenSTA with the slow
corner's Liberty, sources the mode's SDC while a trace notes each
set_false_path, set_multicycle_path, set_max_delay and set_min_delay with
its line, and then asks the timer for the paths that each exception's
-from, -through and -to select, setup and hold apart. Clocks are propagated,
with OCV and with recovery, removal and clock gating checks on. False paths
are lifted first, or the timer would return none of the paths that they
cut. The script stops when an exception of the file never ran, when the
timer ran one on a line that holds none, or when the timer fails. The
listings go to ``build/exceptions/`` (under 100 kB a mode) and are not
committed.

The layouts are the build folders of the two release runs. With E for
``build/exceptions`` and S for ``$E/sdc_5746356``, which holds func.sdc,
shift.sdc and clocked_registers.tcl as ``git show 5746356:constraints/...``
gives them, the lists and the comparison of the releases came from::

   make exception_endpoints EXCEPTION_NETLIST=<release 1.0 build>/flow/8_final.v \
     EXCEPTION_SDC_DIR=$S EXCEPTION_DIR=$E/r10_before
   make exception_endpoints EXCEPTION_NETLIST=<release 1.1 build>/flow/8_final.v \
     EXCEPTION_SDC_DIR=$S EXCEPTION_DIR=$E/r11_before
   python3 scripts/exception_endpoints.py compare --labels 1.0 1.1 --modes \
     func,$S/func.sdc,$E/r10_before/func.tsv,$S/func.sdc,$E/r11_before/func.tsv \
     shift,$S/shift.sdc,$E/r10_before/shift.tsv,$S/shift.sdc,$E/r11_before/shift.tsv \
     --source "..." --out runs/13_exception_endpoints.txt

The lists after the correction came from the same make calls without
EXCEPTION_SDC_DIR. Every list was made at commit 400f63d, in about 30 s a
mode. runs/13_exception_endpoints.txt holds the comparison of the two
releases under their own constraints, with three endpoint names for every
exception whose list changed.

The count against the sign-off figure
-------------------------------------

Our count of each exception, the union of its setup and hold endpoints,
equals the number in its ``covers`` line of the sign-off run's
``timing/MODE/SS/audit.tsv``, in both releases and for all 27 exceptions,
and the figure is the sum of those lines. An endpoint under two exceptions
is therefore counted twice, such as a synchronizer input under a crossing
bound and its hold cut. The distinct endpoints are fewer: 468 in func for
both releases, and 891 (1.0) and 928 (1.1) in shift.

The figure's 30 exceptions are the 27 path exceptions and the three case
analyses (scan_mode and scan_en in func, and scan_mode and the scan flops'
SE pins in shift), which ``signoff help timing`` counts among the
exceptions that need a written reason. A case analysis selects no paths,
and the script does not list it.

Two more points on what is counted:

- An exception from a port without an input delay (the resets, scan_in in
  func, scan_en in shift) selects setup paths only. Such a port starts no
  clocked path, so its hold cut selects no hold path and counts the
  endpoints of its bound. The pair of a bound and a hold cut is what the
  sign-off asks of an asynchronous input, so the hold cuts stay.
- The counts are taken before one exception outranks another. The false
  path to scan_out (func:82) and the crossing bounds from rx_clk and cl_clk
  to reg_clk (func:70, func:72) select the same 16 scan_out ports, because
  scan_out has its delay against reg_clk. There the false path wins, and the
  bounds only count.

Differences by exception
------------------------

Line numbers are those of the released files. Each kind of endpoint is
explained below the table.

======== ==================================== ===== ===== ===== ======= ====================
Line     Exception                            1.0   1.1   added removed Cause
======== ==================================== ===== ===== ===== ======= ====================
func:53  max delay 941 ps from rx_rst_n       2     2     0     0
func:54  max delay 1000 ps from cl_rst_n      2     2     0     0
func:55  max delay 4000 ps from reg_rst_n     2     2     0     0
func:56  hold cut from the three resets       6     6     0     0
func:61  max delay 941 ps, rx_clk to cl_clk   86    86    0     0
func:62  max delay 941 ps, cl_clk to rx_clk   75    74    0     1       lockup hop
func:63  hold cut, rx_clk to cl_clk           86    86    0     0
func:64  hold cut, cl_clk to rx_clk           75    74    0     1       lockup hop
func:70  max delay 941 ps, rx_clk to reg_clk  110   110   0     0
func:71  max delay 941 ps, reg_clk to rx_clk  88    89    1     0       lockup hop
func:72  max delay 1000 ps, cl_clk to reg_clk 18    19    1     0       lockup hop
func:73  max delay 1000 ps, reg_clk to cl_clk 69    68    0     1       lockup hop
func:74  hold cut, rx_clk to reg_clk          110   110   0     0
func:75  hold cut, reg_clk to rx_clk          88    89    1     0       lockup hop
func:76  hold cut, cl_clk to reg_clk          18    19    1     0       lockup hop
func:77  hold cut, reg_clk to cl_clk          69    68    0     1       lockup hop
func:82  false path to scan_out               16    16    0     0
func:87  max delay 4000 ps from scan_in       16    16    16    16      first flop of chains
func:88  hold cut from scan_in                16    16    16    16      first flop of chains
shift:49 max delay 2000 ps from scan_en       539   576   251   214     enable tree
shift:50 hold cut from scan_en                539   576   251   214     enable tree
shift:54 max delay 941 ps from rx_rst_n       2     2     0     0
shift:55 max delay 1000 ps from cl_rst_n      2     2     0     0
shift:56 max delay 4000 ps from reg_rst_n     2     2     0     0
shift:57 hold cut from the three resets       6     6     0     0
shift:66 false paths from hub and host inputs 179   179   0     0
shift:67 false paths to hub and host outputs  167   167   0     0
total                                         2,388 2,462
======== ==================================== ===== ===== ===== ======= ====================

The unchanged lists hold the same names in both layouts: the SETN pins of
the two flops of each reset synchronizer, the D pins of the synchronizers'
first stages and of the registers that take held data
(``u_cfg_rx.config_value``, ``u_host_rx.access_wdata``, ``u_csr.rdata_reg``
and the like), the scan_out ports, and the registers and ports of the hub
and the host. No register under an exception was merged, split or renamed
by synthesis, and no cell of the rewritten shifters appears in any list.

**Enable tree (shift:49 and shift:50), the whole difference of 74.** The
bound and its hold cut have no -to, so they end wherever the path from
scan_en stops. Besides the 112 test inputs of the clock gates
(``u_align.g_row[0].u_offset_gate.u_icg/SE`` and so on), the path stops at
every last buffer of the enable tree to the scan flops, whose SE pins case
analysis holds at 1. OpenSTA makes each of those buffer outputs an endpoint
of its own (release 1.1)::

   Startpoint: scan_en (input port)
   Endpoint: rebuffer1151/Y (internal path endpoint)
   Path Group: path delay
         72.34  341.57 v rebuffer1151/Y (BUFx6f_ASAP7_75t_R)
       2000.00 2000.00   max_delay
                1658.43   slack (MET)

rebuffer1151 drives 32 SE pins, in ``u_egress`` and ``u_cfg_cl``. The tree
is the layout's own, and it differs between the releases:

=================================== =========== ===========
scan_en fan-out                     Release 1.0 Release 1.1
=================================== =========== ===========
scan flop SE pins                   11,723      11,723
clock gate SE pins                  112         112
buffers and inverters in the tree   618         680
last buffers driving scan flops     427         464
  only, the bound's extra endpoints
scan flops per last buffer          2 to 32     8 to 47
=================================== =========== ===========

So 37 more last buffers give 37 more endpoints to each of the two
exceptions. Few names are shared (251 added and 214 removed), because the
tree's buffers are built and numbered anew in every layout. The same 37 are
the difference in timed endpoints between the release runs (48,722 and
48,759).

**Lockup hops (func:62 to func:77).** The chains are cut from one walk over
the scan flops, domain after domain, from west to east by the mean x of each
domain's flops (``scripts/scan_chains.py``). The two small domains lie
close together, and their order swapped:

========= ====== ==================== ====================
Domain    Flops  Mean x, release 1.0  Mean x, release 1.1
========= ====== ==================== ====================
reg_clk   605    34.22 um             41.18 um
cl_clk    2,219  37.63 um             36.60 um
rx_clk    8,899  117.05 um            116.64 um
========= ====== ==================== ====================

The walk changes domain twice in both releases, through a lockup latch. In
func the latch's output reaches the next domain's first flop at SI, which
the kit's scan flop checks whatever SE is, so the hop is a path between two
functional clocks and falls under that pair's bound and hold cut. Release
1.0 went from reg_clk to cl_clk (``scan_lockup_0_1`` into
``u_egress.client_port[1]``) and from cl_clk to rx_clk (``scan_lockup_3_1``
into ``u_line_in.pin_data[113]``). Release 1.1 goes from cl_clk to reg_clk
and from reg_clk to rx_clk::

   Startpoint: scan_lockup_3_2 (negative level-sensitive latch clocked by reg_clk)
   Endpoint: u_line_in.pin_data[98]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by rx_clk)
      68.03   68.03 v scan_lockup_3_2/Q (DLLx1_ASAP7_75t_R)
       0.00   68.03 v u_line_in.pin_data[98]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
     941.00  941.00   max_delay

The other hop ends at ``u_csr.u_sync_cl.meta[7]$_SDFF_PP0_/SI``. Each of
the four pairs touched gains or loses exactly that one SI pin.

**First flop of chains (func:87 and func:88).** scan_in reaches the SI of
the first flop of each of the 16 chains, which is what the reason names.
The walk starts elsewhere in release 1.1, so all 16 names changed and the
count did not.

What the exceptions were written for
------------------------------------

The reason above each exception was read and compared with the kinds of
endpoint above.

The scan_en bound was written to keep the net to the clock gates short, and
the documents say that scan_en reaches only the gates' test inputs. It also
ended at the 427 or 464 last buffers toward the scan flops, which are no
check at all in shift: case analysis holds their loads, and the flow's
constraints time scan_en to every scan flop against scan_clk. Its count
follows each new buffer tree, which made it the source of the whole
difference. Commit 400f63d gives the bound and its hold cut ``-to`` the SE
pins of the clock gates, and the reason says why. The gates are found by
the instance name that synthesis keeps (``get_cells -hierarchical
*.u_icg``), since the layout resizes them (``ICGx3_ASAP7_75t_SL`` in
release 1.1). No value changed. Before the
change these bounds were met with at least the +708 ps of shift's worst
setup check at SS.

The crossing bounds reach the lockup hops, which their reasons did not
name, and in release 1.1 two pairs (reg_clk to rx_clk and cl_clk to
reg_clk) reach a hop for the first time. A bound between the two clocks is
right for such a hop: SI carries nothing in func, and every path between
clocks must keep a bound. So the commands stay, and their reasons in
func.sdc and flow.sdc now name the hops. The scan_in, reset, scan_out and
hub and host exceptions reach what their reasons name.

After the correction
--------------------

The listings on both layouts with the constraints of commit 400f63d:

================================ ======== ======== ======== ========
Mode                             1.0      1.0      1.1      1.1
                                 before   after    before   after
================================ ======== ======== ======== ========
func                             952      952      952      952
shift (scan_en bound, hold cut)  539, 539 112, 112 576, 576 112, 112
shift (all eight)                1,436    582      1,510    582
total                            2,388    1,534    2,462    1,534
================================ ======== ======== ======== ========

Only the scan_en pair changed, by losing every last buffer of the tree and
nothing else. The two releases now reach 1,534 endpoints each, with the
same names in shift and the lockup and chain-start swaps in func.

The sign-off command judged the new constraints on release 1.1's layout
(``signoff run signoff/caracal_frm.toml --only sdc,constrained,exceptions
-j 2 --record``, with the build folder's DEF, GDS and synthesized netlist
those of the release run, at commit 400f63d's constraints, 26 min)::

   PASS  exceptions   3 of 3 items passed, 1577 s
           pass reasons: 0 of 30 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
           pass paths: 0 of 30 exceptions match no path in any mode
   PASS  constrained  19 of 19 items passed, 1578 s
   PASS  sdc          22 of 22 items passed, 1578 s
   figures: timed_endpoints=48295 exceptions=30 excepted_endpoints=1534 max_delays_ns=7.941

Its ``covers`` lines give the same count as the script for each of the 27
exceptions. Timed endpoints fell by 464, the last buffers of release 1.1's
tree. The run wrote its four figures to runs/signoff.csv, and
excepted_endpoints and timed_endpoints changed there. The early sign-off
that CI runs passed with the new constraints on release 1.1's placed DEF
too (``--early`` on its ``6_detail_place.def``, 10 min), where lock, sdc,
constrained and exceptions passed with the same two figures. The layout
tool read the new shift.sdc on release 1.1's final database and found the
112 test inputs (that session then stopped at a report of its own, for
want of parasitics).

Not run
-------

No whole sign-off has run with the new constraints, so slack, the hold
report and the views' read-back were not repeated. The bounds that were
dropped checked nothing but wire and buffer delay to pins held constant,
and no other bound changed. flow.sdc changed in comments only, but its
content is among every layout stage's inputs, so an existing build folder
lays the block out again on its next make. CI was not run.
