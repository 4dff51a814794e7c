P8: partition from a clean checkout with its own write-back register
====================================================================

P8 built the partition from a fresh clone of commit 6b6961e with an empty build folder (``make part-views``, then
``make signoff-part``), so every stage ran from the sources. The RTL change of commit c43a7c8 (design review T3)
gives each bank a separate register for the E6 write-back word, so ``rsp_rdata`` drives its port alone.

The floorplan is sized from the synthesized area, which the 128 new flops raised, so the core grew from 1,323.00 to
1,338.12 um in height (1,061.28 x 1,338.12 um, 1.261:1) and the die to 1,070.88 x 1,353.24 um. The top's floorplan moved
the partitions down to y = 835.38 um to keep its core's north edge.

The whole partition flow took about 90 minutes on six threads, most of it in detailed routing (12 iterations to no
violation, 1,447,967 um). One net broke the antenna rule after routing and none after the repair round.

.. list-table::
   :header-rows: 1

   * - figure
     - P7
     - P8
   * - cells at synthesis
     - 13,377
     - 13,543
   * - utilization, placed and routed
     - 52% and 59.4%
     - 54% and 59.7%
   * - output setup, func and mbist, slow (ns)
     - -0.358, 2 ports
     - +0.377, every port
   * - pins over 300 fF, slow corner
     - 2, worst 360.4 fF
     - none
   * - hold (ns)
     - +0.020
     - -0.098 fast, -0.066 slow
   * - clock latency and skew, sign-off (ns)
     - 2.052 and 0.273
     - 1.960 and 0.262
   * - trunk nets on the double rule
     - 814 of 815
     - 862 of 862
   * - IR drop and power
     - 0.075%, 28.5 mW
     - 0.095%, 28.5 mW

Sign-off ended SIGNOFF FAIL with 26 checks passing. The electrical check passed all its items and failed only
because ``signoff/pending`` still listed its capacitance miss from P7, and that row is removed. Slack fails on hold:

::

    OPEN  slack        36 of 45 items passed
          fail hold/func/fast_1p32V_m40C: -0.097532 ns (at least 0), u_bank0/writeback_data[7]$_DFF_P_/Q to
          u_bank0/u_data/u_macro/A_DIN[7]; 4 of 8578 endpoints miss, by 0.1848 ns in all

The new write-back registers sit behind their own clock gate, whose branch reaches them about 0.3 ns before the
macros' clock pin, and the macro needs 0.96 ns of hold on ``A_DIN``. Global route estimated these paths at +0.05 ns
after hold repair with a 0.08 ns margin, and the extracted wires took 0.17 ns more. The fix is a hold repair on the
routed database as a scripted stage, which the next partition run adds, and the top is then built again against its
views.

The own checks on P8 (in the same clone, ``make part-scan-sim part-scan-sim-selftest`` and ``make em-check-part``
on the sign-off run's currents):

* scan shift through the four chains of the routed netlist (998, 998, 998 and 995 flops) with 0 wrong and 0 unknown
  bits, and the self-test's cut chain rejected;
* supply electromigration at 1.25 times the sign-off workload's currents, worst 19.1% of the LEF's DC limit on a
  Metal1 rail (3.1% on the vias), against the 60% allowed;
* the trunk-rule check on all 862 trunk nets (91,820 um on the rule, pin stubs at most 3.78 um).
