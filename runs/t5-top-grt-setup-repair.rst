T5: top with setup repaired on global-route parasitics
======================================================

T5 builds the top from synthesis (RTL of commit 6b6961e, flow of commit 4d98f05) against the views of partition run
P9, with ``make top-gds`` in the working checkout. It is the first top run with setup repair on global-route
parasitics.

Why
---

In T4 the repair after global routing ran on placement parasitics. It found 35 violating endpoints and repaired 3,
while global-route parasitics read -6.08 ns and the routed top -1.737 ns (-2.569 ns at sign-off). The worst path
(``u_lane_agen.e1_group[53]`` to ``u_part2/req_wdata[64]``) crossed the strip four times between x = 1,208 and
3,066 um, with a flop driving 434 fF, a ``mux4_1`` 136 fF over 540 um and an ``a21oi_1`` 181 fF over 933 um of
routed wire (508 um of bounding box). On T4's routed database the placement estimate read this path at +0.38 ns.
Over 12,615 sampled nets, routed wire capacitance was 1.04 times the placement estimate on nets under 50 um and 1.31
times on nets over 1 mm (90th percentile 1.62), so long nets are where placement parasitics fall short. Scaling the
placement estimate uniformly by 1.3 still read the path at -1.06 ns and put the design's TNS at -553 ns against the
routed -49.5 ns, and ``repair_design -max_wire_length`` below the resizer's optimal repeater spacing (1,471 um) made
timing worse (-0.68 ns at 400 um); neither was taken.

A trial on T4's clock tree database (E2, not committed as a run of its own) repaired setup on global-route
parasitics after the first global route: the estimate went from -6.30 to -1.09 ns in 36 minutes (116 cells sized
up, 56 buffers), and hold repair on the same parasitics took 20 more minutes. Its detailed routing was stopped
once T5 carried the change.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T4 (on P8)
     - T5 (on P9)
   * - placed setup and hold, ideal clocks (ns)
     - +0.190, +0.031
     - +0.081, +0.076
   * - clock tree setup (TNS) and hold (ns)
     - -0.25 (-2.25), +0.08
     - -0.38 (-1.15), +0.08
   * - partitions' clock pins against the top registers' mean, slow (ns)
     - -0.22 to +0.26
     - -0.20 to +0.28
   * - first global route
     - no overflow, 23:53 of router time
     - no overflow, 8:04 of router time
   * - global-route parasitics, before and after repair (ns)
     - -6.08 (TNS -126.9) after placement-parasitic repair
     - -1.30 before, -0.63 (TNS -10.6) after; hold -0.01
   * - detailed route
     - 0 violations after 19 iterations, 8,069,178 um, 66 antenna nets
     - 0 violations after 18 iterations, 7,986,570 um, 61 antenna nets

After detailed routing, antenna repair took three rounds (61 nets, then 4, then 1) and left none. Routed timing from
the flow's reports (own extraction, P9's views, one corner a session), against T4's:

.. list-table::
   :header-rows: 1

   * - figure
     - T4 (on P8)
     - T5 (on P9)
   * - setup, func and mbist, slow (ns)
     - -1.737 (TNS -49.5)
     - -0.621 (TNS -60.2)
   * - hold, fast (ns)
     - +0.011
     - -0.005 (one endpoint, every mode)
   * - worst endpoints
     - ``u_part2/req_wdata[64]`` and other crossbar paths into the partitions
     - ``u_xbar_req.vec_st_done``, the load buffer's ``head_need`` and ``gathered`` registers
   * - wire, utilization
     - 8,069,178 um, 73%
     - 7,986,570 um, 73%

The worst slack improved by 1.1 ns and the crossbar paths into the partitions left the top of the list, while more
endpoints miss by a little (TNS -60.2 against -49.5). In T4 sign-off read setup 0.83 ns worse than the flow's reports
on the same path, so T5's sign-off figure is not known from these. The GDS was being streamed at the end of the
session; T5 has no sign-off run, and the top is next to be built on P10's views.
