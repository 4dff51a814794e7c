P10: partition with long nets buffered at global route
=======================================================

P10 takes P8's clock tree database (RTL of commit 6b6961e; floorplan, placement and tree unchanged) through global
routing again with the flow of commit d12ecd8, then detailed routing, GDS, the views and sign-off, in a fresh clone
whose partition build was a copy of P9's (``make part-views``, then ``signoff run signoff/vlsu_part.toml --record``).

Change
------

P9's two slew and capacitance misses were port-to-bank nets of about 700 um that global routing had estimated inside
the 30% design-rule margin and detailed routing made longer. ``repair_design`` at global route now also takes
``-max_wire_length 400``, so that no driver sees more than 400 um of estimated wire. It inserted 878 buffers in 621
nets (the resizer warns that wires under 1,471 um gain delay from repeaters; setup at global route stayed at +0.54
ns). The SRAM inputs got 318 delay cells, as in P9.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - P9
     - P10
   * - cells without fill, routed
     - 22,390
     - 23,153
   * - utilization, routed
     - 60%
     - 61%
   * - global route
     - no overflow
     - no overflow, Metal2 at 46.7%, Metal3 at 35.8%
   * - detailed route
     - 0 violations, 1,454,386 um
     - 0 violations, 1,467,971 um; 6 antenna nets after routing, none after one repair round
   * - routed setup and hold, flow's reports (ns)
     - +0.720 slow; +0.164 slow, +0.038 fast
     - +0.661 slow; +0.172 slow, +0.045 fast
   * - worst slew and capacitance slack, slow, flow's extraction
     - two nets over
     - met; the tightest pins are macro pins (A_DIN[35] slew 0.40 of 0.60 ns)
   * - clock latency and skew, slow (ns)
     - 1.990 and 0.249
     - 1.989 and 0.269
   * - trunk nets on the double rule
     - 862 of 862
     - 862 of 862 (91,928 um on the rule, pin stubs at most 3.78 um)

Sign-off ended **SIGNOFF PASS** with 28 checks passing and nothing pending for the partition: setup +0.473 ns
(``u_bank1/u_queue/read_index[0]`` to the check macro's ``A_DIN[11]``, slow), hold +0.040 ns (``req_wdata[41]`` to
``e2_wdata[41]``, fast), slew and capacitance within the kit's limits at every corner, clock latency 1.946 ns and skew
0.273 ns, clock slew 95 ps at the typical corner, IR drop 0.098% at 29.3 mW, DRC with the main and extra decks, LVS,
gatesim (24 runs), equiv, rtl, coverage (100% of lines and branches) and mutants (27 of 30, 17 of 20). Its figures
are in ``runs/signoff.csv``.

::

    PASS  slack        46 of 46 items passed
    PASS  electrical   28 of 28 items passed
    PASS  drc          3 of 3 items passed, 1995 s
    SIGNOFF PASS vlsu_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's run T5 was built against P9's views, before P10 existed, so the top is to be built again against P10's.

Own checks on P10 (same clone):

* scan shift through the four chains of the routed netlist (998, 998, 998 and 995 flops, all 3,989 scan flops) with 0
  wrong and 0 unknown bits (``make part-scan-sim``), and the self-test's cut chain rejected;
* supply electromigration at 1.25 times the sign-off workload's currents (``make em-check-part`` on the sign-off
  run's currents): worst 17.6% of the LEF's DC limit on a Metal1 rail, vias at most 2.2%, against the 60% allowed;
* trunk rule on all 862 trunk nets (91,928 um on the rule, pin stubs at most 3.78 um): pass;
* floorplan check on the routed database: outline, aspect 1.261, macros, pins, layers and four scan chains pass, and
  utilization reads 61.0% against the check's band of 50% to 60%, so the check fails (row ``floorplan_part`` in
  ``signoff/pending``).

.. image:: pictures/vlsu_part_routed.png

The picture shows P10's routing on Metal2 to TopMetal2 (``scripts/layout_picture.py``, top-cell wires only): two
SRAMs along the north edge, one along the south edge and one on the west edge, the TopMetal1 straps (violet) over
the empty north-west area, and the logic in the east and middle. The ports lie on the south edge's east part.
