P11: partition from a clean checkout with the current flow
==========================================================

P11 builds the partition from an empty build folder with ``make part-views`` (RTL of commit 6b6961e, flow of commit
c867eae, whose partition scripts are those of P10 except that detailed routing runs on 10 threads instead of 6), then
runs ``signoff run signoff/vlsu_part.toml --record`` on four threads. P10 had started from P8's clock tree database,
so P11 is the first run that reaches P10's layout through make alone.

The build took 63 minutes, from 11:42 to 12:45, most of it in detailed routing (iterations 0 to 18 to no violation, six
antenna nets repaired in one round). Sign-off took 1,918 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - P10
     - P11
   * - wire, routed
     - 1,467,971 um
     - 1,467,971 um
   * - routed setup and hold, flow's reports (ns)
     - +0.661 slow; +0.172 slow, +0.045 fast
     - +0.661 slow; +0.172 slow, +0.045 fast
   * - sign-off setup and hold (ns)
     - +0.473, +0.040
     - +0.473, +0.040
   * - IR drop, power
     - 0.098%, 29.3 mW
     - 0.098%, 29.3 mW

The routed layout repeats P10's: the wire length and every timing figure match, and ``runs/signoff.csv`` was rewritten
with the same 22 figures. Detailed routing gives the same result on 10 threads as on 6 here.

::

    PASS  slack        45 of 45 items passed, 816 s
    PASS  electrical   28 of 28 items passed, 815 s
    PASS  drc          3 of 3 items passed, 1918 s
    SIGNOFF PASS vlsu_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Own checks on P11 (same build):

* scan shift through the four chains of the routed netlist (998, 998, 998 and 995 flops) with 0 wrong and 0 unknown
  bits (``make part-scan-sim``), and the self-test's cut chain rejected (``make part-scan-sim-selftest``);
* corner parasitics for flat timing (``make part-corner-spef``): written;
* supply electromigration at 1.25 times the sign-off workload's currents (``make em-check-part`` on the sign-off
  run's currents): worst 17.6% of the LEF's DC limit on a Metal1 rail, vias at most 2.2%, pass;
* trunk rule on the routed partition (``scripts/check_trunk_rule.py``): pass;
* floorplan check on the routed database: utilization 61.0% against the check's band of 50% to 60% fails, as in P10
  (row ``floorplan_part`` in ``signoff/pending``); the rest passes.
