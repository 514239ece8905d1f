Hub and host ports in shift
===========================

Release 1.4's constraints had three false paths inside one clock: to
scan_out in func, and from the hub and host inputs and to the hub and host
outputs in shift. Only the one from the inputs had a proof. These runs
timed the hub and host ports in shift against the budget of the scan ports
(2 ns, minimum 0, from the mean scan_clk arrival) on release 1.4's final
layout, which is frozen, and kept a false path only where the layout missed
that budget and a proof stands. The timing constraints document gives the
budget and both proofs (sections Ports and False paths inside one clock).

Every run copied release 1.4's final DEF (SHA-256 f57f9d6b..., as in
releases.tsv) to ``$B/in`` and ran
``signoff run signoff/caracal_frm.toml -j 2 -D final=$B/in`` with the checks
listed below, each in its own output folder. Each run with parasitics took
about 5 minutes for the parasitics and slack, and 12 with the audits of the
constraints.

Runs
----

==== ============================================= ============================================ ===========================================
Run  Constraints                                   Checks                                       Result
==== ============================================= ============================================ ===========================================
base release 1.4's                                 parasitics, slack                            pass; setup +106.6 ps, hold +5.6 ps
A    hub and host inputs and outputs timed, no     parasitics, slack                            hold/shift/FF fails at two csr inputs
     false path on either
B    outputs timed, the inputs keep their false    parasitics, slack, clocks, sdc, constrained, sdc fails, the rest pass
     path                                          exceptions
C    B, with a shift entry for the outputs in the  sdc                                          pass
     sign-off configuration
D    as committed (C)                              crossings, constrained, exceptions           pass
==== ============================================= ============================================ ===========================================

Run A failed on hold in shift at FF::

   fail hold/shift/FF: -0.000411 ns (at least 0), csr_addr[3] to u_csr.access_addr[3]$_SDFF_PP0_/D;
     2 of 24521 endpoints miss, by 0.000751 ns in all

The second endpoint is ``u_csr.access_wdata[5]`` at -0.34 ps. The reference
register of the mean scan_clk arrival is an aligner flop, which scan_clk
reaches through rx_clk's tree at 175.2 ps at FF. ``u_csr.access_addr[3]``
sees it at 196.1 ps through reg_clk's tree and the access gate, so a
minimum input delay of 0 leaves 0.41 ps too little. The inputs' setup slack
was +7,739.0 ps at SS. The layout can't change in this release, and no
reason of its own gives the inputs a minimum above 0, so they keep their
false path, whose proof by structure holds for shift.

Run B failed only on the port budgets of the sign-off configuration::

   fail output_delay/shift: client_data[0], client_data[100], client_data[101] and 164 more:
     no [[timing.port]] gives output_ns (the SDC has [0, 2] ns against the mean clock arrival at SS)

The locked limits give the hub and host ports budgets in func alone. Run C
added a ``[[timing.port]]`` entry in signoff/caracal_frm.toml for
``client_*``, ``csr_ack``, ``csr_rdata*`` and ``csr_irq`` in shift, with
``output_ns = [0.0, 2.000]``, and the sdc check passed with 22 of 22 items.

Results
-------

The figures of run B against the base run and against release 1.4's release
run (runs/17_release_signoff.txt):

=================================== ===================== =====================
Figure                              Release 1.4           Runs B and C
=================================== ===================== =====================
setup_slack_ns, hold_slack_ns       0.10659, 0.005575     0.10659, 0.005575
timed_endpoints                     49,368                49,535
exceptions                          30                    29
excepted_endpoints                  1,595                 1,428
hub and host outputs, shift         false path            timed
=================================== ===================== =====================

The 167 newly timed endpoints are the hub and host outputs. Their worst
slacks in shift, from ``timing/shift/CORNER/sta.tsv`` of run B:

====== ============ ============ ===========================================
Corner Check        Slack (ps)   Path
====== ============ ============ ===========================================
SS     setup        +7,659.5     ``u_rst_reg.reset`` to csr_rdata[11]
SS     hold         +108.2       ``u_egress.client_data[6]`` to client_data[6]
FF     setup        +7,821.9     ``u_rst_reg.reset`` to csr_rdata[11]
FF     hold         +45.0        ``u_egress.client_data[6]`` to client_data[6]
====== ============ ============ ===========================================

The worst setup path starts at the register port's reset synchronizer,
because the resets are held asserted in shift. The scan ports are unchanged
at +7,589.3 ps (scan_out[5], SS) and +65.4 ps (scan_out[0], FF), and every
other slack of run B equals the base run's.

``make exception_endpoints`` on release 1.4's final netlist, with
``BUILD=$B EXCEPTION_THREADS=2``, took 32 s and lists 974 endpoints for the
19 exceptions of func and 454 for the 7 of shift, 1,428 as the sign-off
command counts. The false paths moved from func:88 to func:89 and from
shift:70 to shift:77, and shift:71 is gone. The same listing with release
1.4's constraints gives 974 and 621. The script's compare command stops on
these two listings, because it pairs exceptions in the order of the file
and shift has one fewer. flow.sdc, listed the same way, still has 17
exceptions reaching 896 endpoints.

Not run
-------

No whole sign-off run was made, and the checks that runs B to D left out
(electrical among them) were not run on the new constraints. The hand-off
views were not built and read back with them, and CI was not run with the
changed flow.sdc. Run D's crossings check notes that it searched func
alone, since shift only shifts the chains.
