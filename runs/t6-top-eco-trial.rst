T6: top with corner parasitics and slew repair at global route, and an ECO trial
================================================================================

T6 builds the top from synthesis against the views of partition run P11 (identical to P10's), with ``make top-gds``
in the working checkout (RTL of commit 6b6961e, flow of commit c867eae), from an empty build folder. The ECO stage
that followed routing made timing worse and left nets whose extracted wires do not reach their pins, so the final
database of T6 is the route stage's (``make top-gds`` with the flow of commit 153bdc2, which leaves the ECO out
unless ``TOP_ECO=1``).

Changes
-------

T5's routed top missed setup by 0.621 ns in the flow's own reports. Three causes were found in its reports.

* The flow timed every stage at the kit's nominal capacitance, while sign-off scales the extracted capacitance by
  1.12 at the slow corner and by 0.88 at the fast one. The flow now applies the same factors to its estimates from
  placement on (``flow/vlsu_top/rc.tcl``) and writes the routed parasitics at each corner's scale.
* T5's worst endpoint (``u_xbar_req.vec_st_done``) sat behind a chain of 32 ``sg13g2_buf_1`` that setup repair had
  left on the path. Chains of four or more such rebuffer cells are removed after the tree's setup repair and again
  at global route (``flow/vlsu_top/chains.tcl``).
* The request crossbar's paths into the partitions lost their time in slews of 0.5 to 0.9 ns on long nets. The
  repair at global route holds data slews to 0.6 ns.

A new ECO stage (``flow/vlsu_top/eco.tcl``) was to repair the routed database on its own extraction. It sizes up the
buffer of every clock net that reaches 200 ps at the slow corner, repairs slew, capacitance, fanout, setup and hold
on the scaled route parasitics, places only the new and resized cells, and routes again only the nets that changed.
A first trial of this stage on T5's routed database left 130 nets unrouted, because it had cleared the guides of
nets that the incremental global route did not reroute. The guides are now kept, and the stage stops with the
database written if any net stays unrouted.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T5 (on P9)
     - T6 (on P11)
   * - clock tree setup (TNS) and hold (ns)
     - -0.38 (-1.15), +0.08
     - -0.64 (-54.7), +0.08, at the slow corner's scaled parasitics
   * - rebuffer chains removed
     - none
     - 3 chains (82 buffers) after the tree, none left at global route
   * - clock skew of the top's registers, slow (ns)
     -
     - 0.666; the partitions' clock pins -0.374 to +0.222 against the registers' mean
   * - global route
     - no overflow
     - no overflow, 9,615,650 um
   * - repair at global route
     - -1.30 before, -0.63 (TNS -10.6) after
     - -0.82 before; 4,086 buffers and 2,272 cells resized for slew, then -0.11 (TNS -0.28) after setup repair
   * - detailed route
     - 0 violations after 18 iterations, 7,986,570 um, 61 antenna nets
     - 0 violations after 22 iterations, 8,126,939 um, 49 antenna nets repaired in one round
   * - routed setup and hold, flow's reports (ns)
     - -0.621 (TNS -60.2), -0.005
     - -0.314 (TNS -0.95), +0.027

T6's routed figures come from the flow's report script on the route stage's database and its parasitics at the slow and fast corners' scale (1.12 and 0.88), so they are harsher than T5's, which were read at
nominal capacitance.

ECO trial
---------

The ECO stage started from setup -0.314 ns (TNS -0.95 ns, 28 endpoints) and hold +0.012 ns in its own session. It
sized up three clock buffers (``clkbuf_5_25_1_clk_regs`` and two of the load buffer's entry clocks, ``sg13g2_buf_8``
to ``sg13g2_buf_16``), inserted 146 buffers in 80 nets for fanout and slew, resized one cell for setup (the
resizer's estimate then read +0.068 ns) and inserted 8 hold buffers. 158 cells were placed and 261 nets routed again.
Detailed routing reached no violation after six iterations, every net had wires, and one antenna round left no
antenna violation. The stage took 34 minutes (15:53 to 16:27 by its files).

::

    ECO before
    worst slack max -0.314
    worst slack min 0.012
    tns max -0.951
    ...
    [INFO RSZ-0038] Inserted 146 buffers in 80 nets.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO cells new or resized: 158
    ECO nets routed again: 261
    Design area 7042398 um^2 74% utilization.

Its database timed worse than the route stage's:

.. list-table::
   :header-rows: 1

   * - figure
     - route stage
     - after the ECO
   * - setup, func and mbist, slow (ns), flow's reports
     - -0.314 (TNS -0.95)
     - -0.612 (TNS -19.1); sign-off's slack group read the same -0.612 ns on 133 endpoints
   * - hold, fast (ns), flow's reports
     - +0.027
     - -0.043 (TNS -0.34)
   * - clock arrival at ``u_core_reset.u_stage2/CLK``, slow (ns)
     - 3.719
     - 3.128
   * - drivers whose parasitics do not reach every pin (``report_parasitic_annotation``)
     - 0
     - 577

The data paths read the same cell delays before and after, while the top's clock tree read about 0.6 ns faster
after the ECO, because several trunk nets were timed on pin capacitance alone (``clknet_1_1_2_clk_regs``: wire
0.029 pF before, 0.000 pF after; the clock input ``clk``: 0.189 pF before, 0.037 pF after). Both databases hold wires
on the trunk rule for these nets, the cells did not move or flip, and a fresh extraction of the ECO's database in a
session of its own gave the same 577 drivers, so the wires that the ECO's router left on these nets do not reach all
their pins as the extractor sees them. An LVS run on that database was stopped when the final database was
replaced. The ECO stage therefore stays out of the default flow (``TOP_ECO=0``); its database and reports were kept
outside the repository.

Cause, found afterwards by reading both databases' DEF: the ECO's detailed route rewrote nets that the ECO did not
touch, and on 577 nets it left a wire of zero length where a segment had been, so these nets are open. On
``clknet_1_1_2_clk_regs`` the route stage's wiring runs from the driver's pin up to Metal3 at (2987.52, 471.66) and
along Metal3 to the via up to Metal4 at x = 3031.2; after the ECO the pin access moved to x = 2988.00, the Metal3
segment is gone and a Metal3 point remains at (2988.00, 471.66), so nothing joins the pin to the rest of the net
(191.05 um of wire before, 147.37 um after). A count of the DEF's point wires (``scripts/point_wires.py``, written then) gives 0 of
57,938 nets on the route stage's database and 577 of 58,092 on the ECO's, 568 of them on the trunk rule, which equals
the 577 drivers that the extractor reports. The final stage (``flow/vlsu_top/final.tcl``) now runs that count on
final.def before it writes final.odb: run on a copy of the ECO's database in place of the route stage's, it stopped
with "open nets" and wrote no final.odb; on T6's route-stage database it passed. These are opens the router left, not an extraction
fault. The router's own check reported no violation. The stage stays out of the default flow.

On the ECO's database the own checks that had started gave: memory BIST pass in 10,265 cycles, the faulty macro
found, the four-state check pass, the trunk-rule check fail on one net
(``clknet_0_u_dma_port.g_word[1].g_entry[0].u_gate.gated_clk_copy_1`` runs 3.99 um on Metal2 without the rule), and
flat timing -0.742 ns setup and -0.127 ns hold.

Sign-off groups on T6
---------------------

``signoff run signoff/vlsu_top.toml --only slack,electrical,clocks,ir`` ran on T6's final database (the route
stage's). DRC, LVS, gate-level simulation and the other groups were not run on T6; their last run is T4's, where
they passed. The setup figure equals the flow's report.

::

    OPEN  slack        61 of 63 items passed, 459 s
          fail setup/func/slow_1p08V_125C: -0.31436 ns (at least 0), u_scrubber.pending$_DFF_PN0_/Q to
          u_part3/req_wstrb[13]; 14 of 16974 endpoints miss, by 0.9505 ns in all
    OPEN  electrical   13 of 28 items passed, 458 s
          fail slew/func/slow_1p08V_125C: 8 pins over; worst antenna_517/A 3.42 ns (at most 2.507), antenna_523/A
          3.272 ns (at most 2.507)
          fail fanout/func/slow_1p08V_125C: 3 pins over; worst wire45361/X 9 (at most 8), wire45363/X 9 (at most 8)
    PASS  ir           2 of 2 items passed, 794 s
    OPEN  clocks       30 of 33 items passed, 1222 s
          fail slew/func/typ_1p20V_25C: 366.62 ps (at most 150), u_error_collect.event_double[8]$_DFF_PN0_/CLK; 1 of
          7917 pins over

.. list-table::
   :header-rows: 1

   * - class
     - T4 sign-off (on P8)
     - T6 sign-off groups (on P11)
   * - setup, slow (func and mbist)
     - -2.569 ns, 551 endpoints
     - -0.314 ns, 14 endpoints (TNS -0.95 ns)
   * - hold, every mode and corner
     - met
     - met
   * - slew, slow
     - 28 pins, worst 5.884 ns
     - 8 pins, worst 3.420 ns on an antenna diode of ``test_mode``
   * - capacitance
     - 8 pins
     - none
   * - fanout
     - none
     - 3 pins at 9 against 8 (``wire45361/X``, ``wire45363/X``)
   * - clock slew, typical
     - 7 pins, worst 163.0 ps
     - 1 pin, 366.6 ps (``u_error_collect.event_double[8]``)
   * - static IR drop
     - 0.53%
     - 0.56% (VSS), 0.55% (VDD), against the top's share of 1.0%

The slew misses at the slow corner sit on the ``test_mode`` net and the crossbar nets behind ``wire43139``, and the
fanout misses on buffers that global-route repair inserted. The setup misses are the request crossbar's paths into
``u_part3``, by 0.31 ns at most.

Full sign-off on T6
-------------------

``signoff run signoff/vlsu_top.toml --record -j 4`` then ran every group on the same final database and GDS (checkout at
commit c981c6b, whose sign-off configuration and constraints are those of the T6 build), from 17:41 to
20:41 while run T7 used the other cores. The verdict is SIGNOFF OPEN: 27 groups pass, and the three that fail
(slack, electrical, clocks) fail only on the items that ``signoff/pending`` lists, with the same figures as the
groups' run above. DRC with the kit's main and extra decks took 10,202 s and passed; LVS, gate-level simulation,
equivalence, coverage and mutants passed. ``runs/signoff.csv`` holds its 23 figures.

::

    PASS  lock, design, size, structure, placement, antenna, crossings, grid, equiv, macros, coverage,
          parasitics, corners, power, lvs (2036 s), routing (2867 s), ir, bench, exceptions, constrained, sdc,
          rtl, gatesim (6414 s), mutants (7446 s), drc (10202 s), levels, goals
    OPEN  electrical   13 of 28 items passed
    OPEN  slack        61 of 63 items passed
    OPEN  clocks       30 of 33 items passed
    N/A   frozen, rebuilt, faults, record
    SIGNOFF OPEN vlsu_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen,
    rebuilt, faults, record

Notes that the run printed and that leave something out: DRC did not check density; the partitions are black boxes
in DRC and LVS (passed in their own run, P11); the antenna check could not look into the partitions' inputs, whose
abstract has no ANTENNAGATEAREA; the equivalence check compared only with scan_en, test_mode and the partitions'
scan inputs at 0, and not the eight scan outputs; coverage left out 3 of 579 points with their reasons; two mutants
survived (``u_mbist.op_write`` stuck at 1 in the logic of ``bist_ren``, and ``u_part2.u_bank0.u_check.bm[0]``
inverted at the macro's mask pin) within the group's bar.

Own checks on T6 and P11
------------------------

These ran on the final netlists and databases of both levels (``make -k`` of the targets that ``make
signoff-scripts`` names, with the final netlists given):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - memory BIST through the TAP (``make mbist-sim``)
     - pass, all 16 macros in 10,265 cycles
   * - four-state control outputs after reset (``make xprop-netlist``)
     - pass, 27 outputs known in 280 samples
   * - flat timing, both levels' netlists and corner SPEFs (``make flat-timing``)
     - fail: setup -0.460 ns on 58 endpoints into the partitions (func and mbist, slow, TNS -3.62 ns) and
       -0.127 ns out of them; hold met in every mode and corner (+0.018 ns at fast)
   * - trunk rule (``make check-trunk-rule``)
     - pass at both levels
   * - floorplan on the routed databases (``make check-floorplan-final``)
     - the partition fails on utilization (61.0%), as in P10
   * - supply electromigration of the top at 1.25 times the workload's currents (``make em-check-top`` on the
       ir group's currents)
     - pass, worst 25.1% of the LEF's DC limit on a Metal1 rail (VSS, in the strip), TopMetal2 14.3% at the north
       taps, the partitions' TopMetal1 pins 4.9%, vias at most 4.3%

The faulty-macro run, the four-state self-test and the flat-timing self-test ran on the ECO trial's netlists of the
same session and gave their expected failures (macro 11 reported, the unknown ``vec_cmd_ready`` found, every broken
copy rejected). The scan shift simulations through the top's eight chains (``make top-scan-sim`` and its self-test)
ran on the ECO trial's netlist, whose chains are those of the route stage. Both passed: eight chains of 2,974 to 2,977
stages with 0 wrong and 0 unknown bits, and the self-test found its cut in chain 5.

.. image:: pictures/vlsu_top_routed_t6.png

The picture shows T6's routed top on Metal2 to TopMetal2 (``scripts/layout_picture.py``, top-cell wires only): the
four partitions along the north edge under the top's TopMetal2 straps, and the crossbar strip below them, where the
routing is dense enough to draw as a solid area.
