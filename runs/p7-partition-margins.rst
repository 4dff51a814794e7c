P7: partition with design-rule margins at global route
======================================================

P6 failed sign-off on bank 1's ``rsp_rdata`` registers, whose routed nets came out at 400 to 450 fF against the
300 fF limit although global-route repair had estimated them below it. P7 (commit 61de787) reran the partition from
its clock tree with ``repair_design -cap_margin 30 -slew_margin 30`` and a hold margin of 0.08 ns at global route.
Repair added 48 buffers on 53 nets and 282 hold buffers. Global routing again ended with no overflow, at -0.21 ns
setup (one endpoint) and +0.08 ns hold, and detailed routing reached no violation, with no antenna net after its
repair rounds (1,450,726 um).

Sign-off (``signoff run signoff/vlsu_part.toml --record``) ended SIGNOFF OPEN: 26 checks pass, and slack and
electrical fail only on items that ``signoff/pending`` lists.

.. list-table::
   :header-rows: 1

   * - figure
     - P6
     - P7
   * - output setup, func and mbist, slow (ns)
     - -0.859, 4 ports
     - -0.358, 2 ports
   * - hold, fast (ns)
     - -0.0019, 1 macro pin
     - +0.020
   * - pins over 300 fF (slow corner)
     - 4, worst 452.4 fF
     - 2, worst 360.4 fF
   * - pins over the slew limit (slow corner)
     - 15
     - 0
   * - utilization
     - 59.3%
     - 59.4%
   * - clock latency and skew (ns)
     - 2.041 and 0.273
     - 2.052 and 0.273
   * - IR drop
     - 0.096%
     - 0.075%
   * - supply electromigration, worst of the LEF limit
     - 20.8%
     - 23.8%

::

    OPEN  slack        43 of 45 items passed
          fail output_setup/func/slow_1p08V_125C: -0.35765 ns (at least 0), u_bank1/rsp_rdata[3]$_DFF_P_/Q to
          rsp_rdata[67]; 2 of 211 endpoints miss, by 0.5538 ns in all
    SIGNOFF OPEN vlsu_part (not signed off): 26 passed; open: slack, electrical

The remaining misses are the same two registers, which drive the write-back multiplexer of bank 1 as well as their
port. A margin at global route moved them only part of the way, so the next change is structural: a separate
register for the write-back word, or the register placed between its two loads.

The own checks on P7: the four chains shift clean (``make part-scan-sim``), electromigration passes at 23.8%, and the
trunk-rule check fails on one net, ``clknet_5_19_0_clk_regs``, which runs 4.10 um on Metal2 without the double rule
(the allowance for a pin stub is one row, 3.78 um). The other 814 trunk nets pass.
