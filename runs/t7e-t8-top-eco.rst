T7E, T7E2 and T8: the ECO on the routed top, and wire values fitted to the extraction
======================================================================================

T7's sign-off groups left setup 0.242 ns short on 93 endpoints of the response network (run T7). Two remedies were
tried side by side in build folders of their own: T7E runs the ECO stage on T7's route-stage database, and T8 builds
the top again with wire values fitted to T7's extraction in every stage. T8 was stopped at global route. T7E2, the
ECO run again without ``sg13g2_buf_1`` after T7E's sign-off, is the top's final database now.

Why the estimate missed
-----------------------

The worst path of T7, ``u_part3/rsp_tag[22]`` into ``u_load_buffer.count[3]``, was timed three ways at the slow
corner in sessions of their own (scripts under the build folder, not in the repository): on T7's global-route
database with the platform's wire values, the same with values fitted to T7's extraction, and on T7's final database
with its extraction at the slow corner's scale.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - platform values
     - fitted values
     - extraction
   * - launch clock at ``u_part3/clk``
     - 2.064
     - 2.030
     - 1.913
   * - data path from ``u_part3/rsp_tag[22]``
     - 6.401
     - 6.905
     - 7.224
   * - capture clock at ``u_load_buffer.count[3]``
     - 3.690
     - 3.616
     - 3.381
   * - slack of the path
     - +0.721
     - +0.171
     - -0.242
   * - worst slack, whole top (func)
     - +0.103
     - -0.245
     - -0.242

The platform's values for IHP SG13G2 come from small designs. A least-squares fit of each layer's capacitance and
resistance per micron to T7's routed DEF and nominal extraction (``scripts/fit_layer_rc.py``, 22,342 signal nets of
50 um or more, clock and trunk-rule nets left out; median error 9.1% for capacitance and 13.0% for resistance)
gives Metal5, which holds 37% of the signal wire, 0.205 fF/um where the platform has 0.086 fF/um. Metal2 to Metal4
come out within 15% of the platform's capacitance. The fit is committed as ``flow/vlsu_top/layer_rc.tcl`` with its
generator, and ``make top-fit-rc`` fits a built top again into its build folder.

The clock's share comes from the same source: the estimate gives the clock nets the signal wires' capacitance,
although the trunks are double-spaced, and each stage of the tree into ``u_load_buffer.count[3]`` read 5 to 13 ps
slower than extracted (0.235 ns in all, against 0.117 ns into the partition's clock pin). No remedy for this was
tried.

T8: fitted values in every stage (stopped)
------------------------------------------

T8 ran ``make top-gds`` in its own build folder with commit 42a562a's flow (fitted values read after the platform's
in every stage, late setup margin 0.3 ns), from T7's synthesis. After the tree, setup read +0.03 ns and the top's
``clk`` skew 0.511 ns (T7: -0.64 ns and 0.666 ns on its own estimate). The first global route stopped with 5
overflows after 50 iterations, all of them in Metal2 tiles without vertical capacity on nets of two or three gates
within 15 um; commit 7e3fc3a allows congestion in that pass and stops the stage only on overflow in a tile that has
capacity. In the second attempt, the global-route estimate before repair read setup -2.18 ns (T7: -0.85 ns), and the
first setup repair had reached -1.21 ns on ``u_part3/req_row[3]`` when T8 was stopped, about 20 minutes in, for T7E's
result below. Commit e7da444 returns the stages before routing to the platform's values and to T7's late margin of
0.2 ns, so that they are those of T6 and T7. What the fitted values would give before the ECO is not known.

T7E: the ECO on T7's routed database
-------------------------------------

``flow/vlsu_top/eco.tcl`` as at commit e7da444, run by hand on a copy of T7's ``5_route.odb`` and its corner SPEFs
(22:49 to 00:48 on 21 and 22 December; in that session rc.tcl read the fitted values in every stage, which for the
ECO is what ``::rc_fitted`` now selects). Three changes against T6's trial made it work:

* The resizer had no parasitics source for the nets it changes, and estimated them by wire-load models with no wire
  (EST-0027 in T6's trial). The stage now makes a placement estimate, with the fitted values, and reads the
  extraction again over it. The estimate has to follow the clock buffers' resizing: made before it, the resizer
  stopped on EST-0104 (inconsistent parasitics state), as the first attempt of T7E did.
* The setup margin is 0.1 ns, as a resized driver's net loses its extraction for the placement estimate, which does
  not see the route's detour.
* Every signal and clock net loses its wires, and the detailed route routes all 58,046 of them again along their
  guides; the 57 changed nets get new guides from the incremental global route. T6's trial rerouted only the changed
  nets, and the router left 577 untouched nets open.

::

    ECO before
    worst slack max -0.242
    worst slack min 0.039
    tns max -9.433
    ECO clock buffers upsized: 2
    [INFO RSZ-0038] Inserted 22 buffers in 16 nets.          (14 fanout, 2 capacitance violations)
    [INFO RSZ-0094] Found 131 endpoints with setup violations.   (against the 0.1 ns margin)
    [INFO RSZ-0059] Removed 1 buffers.
    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO cells new or resized: 30
    ECO nets changed: 57
    ECO nets unrouted: 58046
    ...
    [INFO DRT-0199]   Number of violations = 0.               (after 19 passes, 00:12)
    [INFO GRT-0015] Inserted 64 diodes.                       (one antenna round, 26 nets)
    Design area 7042604 um^2 74% utilization.
    point_wires: 0 of 58105 nets hold a point wire

The setup repair spent about 20 minutes on 131 endpoints that its estimate already read as met; the detailed route
took 56 minutes, and the antenna round, fill and extraction 36 minutes.

Routed timing, the flow's report script on the ECO's extraction at each corner's scale (``reports/routed_*.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - T7
     - T7E
   * - setup, func and mbist, slow (ns)
     - -0.242 (TNS -9.43, 93 endpoints)
     - -0.036 (TNS -0.036, 1 endpoint)
   * - setup, shift, slow (ns)
     - met
     - +4.144
   * - hold, every mode, fast (ns)
     - +0.051
     - +0.054
   * - top ``clk`` registers, slow: insertion mean, skew (ns)
     - 3.766, 0.522
     - 3.766, 0.519
   * - wire, detailed-route violations, open nets
     - 8,121,754 um, 0, 0
     - 8,122,309 um, 0, 0

The one endpoint left is ``u_part3/req_wdata[91]``, from ``u_lane_agen.e1_st_strb[7]``: a fanout buffer that the
ECO's design-rule repair split off, ``fanout46266`` (``sg13g2_buf_1``), drives 0.164 pF with 1.03 ns of slew and
takes 0.867 ns.

Sign-off on T7E
---------------

``signoff run signoff/vlsu_top.toml --record -j 4`` on T7E's final database and GDS (the GDS streamed with the final
stage's commands of ``mk/top.mk``), every group, 01:05 to 03:28 on 22 December at commit e7da444, beside R1 and
T7E2. Verdict **SIGNOFF FAIL**: 28 groups pass, electrical fails and slack is open. The electrical miss was not yet
on ``signoff/pending`` when the run started.

::

    PASS  lock, design, size, structure, placement, crossings, equiv, antenna, parasitics, corners, grid, coverage,
          macros, routing, bench, power, exceptions, constrained, clocks, sdc, rtl, levels, goals
    PASS  lvs          10 of 10 items passed, 3706 s
    PASS  ir           2 of 2 items passed, 4056 s        (0.55% VDD, 0.56% VSS)
    PASS  gatesim      24 of 24 items passed, 6789 s
    PASS  mutants      2 of 2 items passed, 7173 s
    PASS  drc          3 of 3 items passed, 8576 s        (the kit's main and extra decks)
    FAIL  electrical   25 of 28 items passed, 645 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout46257/X 302.7 fF (at most 300)
          (the same in shift and mbist)
    OPEN  slack        61 of 63 items passed, 650 s
          fail setup/func/slow_1p08V_125C: -0.03619 ns (at least 0), u_lane_agen.e1_st_strb[7]$_DFF_P_/Q to
          u_part3/req_wdata[91]; 1 of 16974 endpoints miss, by 0.03619 ns in all   (the same in mbist)
    N/A   frozen, rebuilt, faults, record (23 figures written to runs/signoff.csv)
    SIGNOFF FAIL vlsu_top (not signed off): 28 passed; failed: electrical; open: slack

Own checks on T7E's final netlist and databases (the targets of ``make signoff-scripts`` with T7E's files):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - memory BIST through the TAP (``make mbist-sim``)
     - pass, all 16 macros in 10,265 cycles
   * - four-state control outputs after reset (``make xprop-netlist``)
     - pass, 27 control outputs known in 280 samples
   * - scan shift through the 8 top chains (``make top-scan-sim``)
     - pass, 0 wrong and 0 unknown bits (1,756 s)
   * - trunk rule, both levels (``make check-trunk-rule``)
     - pass
   * - floorplan of the routed top (``scripts/check_floorplan.py top``)
     - pass: aspect 2.000, strip utilization 34.9%, 8 chains of 981 top flops
   * - floorplan of the routed partition
     - fail, utilization 61.0% against 50 to 60% (listed since P10)
   * - supply electromigration, top (``make em-check-top`` on the run's ir currents)
     - pass, 25.8% of the LEF limit at worst (Metal1), 14.3% on TopMetal2, the partitions' TopMetal1 pins 4.9%
   * - flat timing across both levels (``make flat-timing``)
     - fail: setup -0.142 ns on 2 endpoints into ``u_part3`` (func and mbist, slow), through ``fanout46266``; out of
       the partitions +0.064 ns (T7: -0.349 ns); hold met, +0.024 ns at fast

T7E2: the ECO without sg13g2_buf_1
----------------------------------

Commit bdbd84e leaves ``sg13g2_buf_1`` out of the ECO's repairs. The stage ran again, by hand, on another copy of
T7's route-stage database (01:32 to 03:01 on 22 December, at the same time as T7E's sign-off and R1). Its
design-rule repair again split 14 nets for fanout and 2 for capacitance, now with 22 ``sg13g2_buf_2``; its setup
repair found 108 endpoints under the 0.1 ns margin and sized 3 cells up, removed one buffer and inserted one; one
hold buffer. 29 cells new or resized, 56 nets changed, all 58,046 routed nets routed again: 0 violations after 19
passes, one antenna round (23 nets, 38 diodes) ending with none, 8,122,951 um of wire, and no point wire in the DEF.

.. list-table::
   :header-rows: 1

   * - figure, flow's report script on the stage's extraction
     - T7E
     - T7E2
   * - setup, func, slow (ns)
     - -0.036 (1 endpoint)
     - +0.108
   * - hold, func, fast (ns)
     - +0.054
     - +0.047
   * - slew, capacitance and fanout violators, func, slow
     - 1 capacitance pin (timer's view)
     - none
   * - setup, shift, slow; hold, every mode, fast (ns)
     - +4.144; +0.054
     - +4.141; +0.047
   * - top ``clk`` registers, slow: insertion mean, skew (ns)
     - 3.766, 0.519
     - 3.764, 0.515

T7E2's database is the top's final one (``build/vlsu_top/final.odb``, with its GDS streamed by the final stage's
commands). Sign-off ran five groups on it, from a copy of ``signoff/vlsu_top.toml`` that names T7E2's database and
GDS (kept in the build folder, not in the repository), ``--only slack,electrical,clocks,routing,antenna -j 3``,
03:13 to 03:46:

::

    PASS  antenna      1 of 1 items passed, 121 s
    PASS  electrical   28 of 28 items passed, 761 s
    PASS  slack        63 of 63 items passed, 762 s
    PASS  routing      6 of 6 items passed, 872 s
    PASS  clocks       33 of 33 items passed, 1981 s
    figures: wire_length_um=8.123e+06 period_ns=8.68 setup_slack_ns=0.10831 hold_slack_ns=0.046892
    SIGNOFF PARTIAL vlsu_top_e2 (not signed off): 5 passed; not run: lock, design, bench, ...

The other groups (DRC, LVS, IR, gate-level simulation, equivalence and the rest) have not run on T7E2. Its ECO
changed 29 cells and routed every net again, so T7E's passes of those groups do not carry over to it. Own checks
on T7E2's netlist and databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - memory BIST through the TAP
     - pass, all 16 macros in 10,265 cycles
   * - four-state control outputs after reset
     - pass, 27 control outputs known in 280 samples
   * - trunk rule of the routed top
     - pass, 1,246 trunk nets
   * - floorplan of the routed top
     - pass
   * - scan shift through the 8 top chains
     - pass, 8 chains, 0 wrong and 0 unknown bits (1,581 s)
   * - flat timing across both levels
     - fail: setup -0.0024 ns on 1 endpoint, ``u_mbist.bist_hold`` into ``u_part2/e2_valid[0]`` (func and mbist,
       slow); out of the partitions +0.009 ns; hold met, +0.021 ns at fast
   * - supply electromigration
     - not run: it takes its currents from sign-off's ir group, which has not run on T7E2

T7E2's flat-timing miss
-----------------------

The one path that flat timing fails on T7E2 passes in the top's own timing by 0.297 ns. Both were timed at the slow
corner on T7E2's database in sessions of their own (scripts under the build folder, not in the repository): once with
the partition's Liberty view, as the flow and sign-off time it, and once flat, as ``make flat-timing`` does. Up to
the partition pin both agree to the picosecond (arrival 11.239 ns at ``u_part2/req_valid[0]``). They differ inside
the partition:

.. list-table::
   :header-rows: 1

   * - from ``u_part2/req_valid[0]`` to ``e2_valid[0]``
     - view
     - flat
   * - slew at the pin (ns)
     - 0.933
     - 0.933
   * - pin to register input (ns)
     - 0.280, from the view's setup of -0.992 ns
     - 0.579 (input buffer 0.874 ns with the top's wire, then 0.093 and 0.091)
   * - slack (ns)
     - +0.297
     - -0.002

The view's setup checks on the partition's inputs are scalars (``write_timing_model``), taken with the partition's
own input drive (``sg13g2_buf_4``), so they do not grow with the slew that the top delivers. The top's repairs hold
data slews to 0.6 ns at global route and to 1.5 ns after that, and the ECO keeps the library's limits. Of the 1,056
input pins of the four partitions on T7E2 other than their clocks, 975 see less than 0.4 ns, 68 see 0.4 to 0.6 ns
and 13 see 0.6 to 0.97 ns. The worst, 0.963 ns on the rising edge, is the failing pin, driven by ``wire41790`` (``sg13g2_buf_8``) through 0.467 pF of
top wire.

A slew limit at the partition inputs was tried at estimate level on a copy of T7's route-stage database: the ECO
stage's repairs (not its route) with one more design-rule repair, at 0.3 ns, on the 149 nets into the partitions
that read more than that while every other net was held (``set_dont_touch``). It inserted 84 buffers in 145 nets,
setup read +0.079 ns on its estimate, and 18 pins still read over 0.3 ns, among them the failing pin at 0.929 ns.
That net is routed over 2,292 um between pins 830 um apart, along the crowded strip under the partitions, and the
repair, which sees a new net's wire from placement, does not see the detour. The change was not committed. Views
whose input checks are tables over the arriving slew would put this cost in the top's own timing at every stage;
they are not built yet.

What is open
------------

* Sign-off of the final database T7E2 in full: DRC, LVS, IR and the other groups, and the electromigration check on
  its currents. Run R1 rebuilds the same flow from a clean clone and signs it off.
* Views with input checks over slew, or repeaters on detoured nets into the partitions, for the flat-timing miss
  above.
* The estimate's clock capacitance on the double-spaced trunks (0.235 ns of the worst path's clock at slow).
* The ECO's setup repair visits every endpoint under its margin, 131 in T7E and 108 in T7E2, and spent about 20
  minutes on them in T7E with nothing to change.
