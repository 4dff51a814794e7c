R3: rebuild of both levels after the machine was replaced
=========================================================

The build folder was empty at the start of R3, so both levels were built again with make in the working checkout,
from commit 7e3cfd3 on. Every stage ran at its fixed thread count.

Partition
---------

``make part-views`` took 26 minutes (15:40 to 16:06), and ``signoff run signoff/vlsu_part.toml --record --out
build/signoff/vlsu_part -j 4`` 20 minutes beside the top's flow::

    SIGNOFF PASS vlsu_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +0.47261 ns, hold +0.040047 ns, 29.32 mW, 1,468,000 um of wire and 13,543 cells at synthesis are the figures
of P10, P11 and R2, and ``runs/signoff.csv`` was written with the same values. The partition's own checks on this
database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make part-scan-sim`` and its self-test
     - pass; the cut chain is rejected
   * - ``make em-check-part`` on the sign-off run's ir currents
     - pass, worst Metal1 rail at 17.6% of the LEF limit at 1.25 times the power
   * - ``make em-check-selftest``, ``make flat-timing-selftest``, ``make check-trunk-rule-selftest``
     - pass; every broken copy is rejected
   * - ``scripts/check_trunk_rule.py`` on the partition
     - pass, 862 trunk nets on the rule
   * - ``scripts/check_floorplan.py part``
     - fail: utilization 61.0% outside 50% to 60%, as in P10 (``signoff/pending``, floorplan_part)

Top: global route
-----------------

Synthesis, floorplan, placement and the tree took 15 minutes. The global-route stage then stopped twice.

The first stop came in the incremental route after the first setup repair (``flow/vlsu_top/grt.tcl``)::

    [INFO RSZ-0040] Inserted 113 buffers.
    [INFO RSZ-0051] Resized 102 instances: 102 up, 0 up match, 0 down, 0 VT
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 12%
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The report listed 56 tiles in the strip under the partitions, each one to three tracks over capacity, most of them
shared with clock nets on the double-width rule. R2 had passed the same step at the same commit of the flow, so the
incremental route is not repeatable to the track here. The incremental routes now allow congestion, and the stage
ends with a full route of every net. That route ran 17 extra iterations and its final table read no overflow on any
layer, but its report file listed 343 tiles, because it also keeps the tiles that were over capacity before the
extra iterations. The stage stopped on that file (the second stop), and it now takes the router's own verdict: the
closing route runs without ``-allow_congestion``, and only tiles without capacity may remain. The incremental
route also writes its report into the file of the last full route, not into the one that it is given, so the
earlier per-step reports were never written.

Commits 7e3cfd3 (the ECO's setup repair without buffer removal, see below), a7df39b and 68949a3 (global route).

The third global route (18:18 to 18:58) passed. Its closing full route moved the estimate a long way, because it
routes every net again at once where the repairs had seen incremental routes:

.. list-table::
   :header-rows: 1

   * - point in the stage
     - setup (ns)
     - hold (ns)
   * - after the first global route
     - -1.20
     - -0.05
   * - after the setup repairs
     - -0.15
     - -0.24
   * - after the hold repair (207 buffers)
     - 
     - +0.080
   * - after the closing full route
     - -0.57 (TNS -33.6)
     - -0.20

The route stage (19:00 to 19:40) ended with no violation and no antenna net.

ECO stage
---------

R2 stopped in the ECO stage with GRT-0703 inside ``repair_timing``. The router raises it only when it joins the
routes of two nets whose buffer is removed, and it finds no segment at the buffer's pin. Removing buffers inside the
incremental route had stopped the ECO the same way before, when it still removed rebuffer chains. The ECO's setup
repair therefore runs with ``-skip_buffer_removal``, and in R3 the stage ran to its end (19:44 to 20:33)::

    ECO before
    worst slack max -0.948
    worst slack min -0.020
    tns max -55.336
    [INFO RSZ-0038] Inserted 40 buffers in 31 nets.
    final |  0 |  58 |  29 |  0 |  28 | +0.0% | -0.466 | -344.1 | -7.8 | 36 | u_cmd_port.u_main_gate.u_cell_copy_8/GATE
    [INFO RSZ-0032] Inserted 10 hold buffers.
    ECO cells new or resized: 124
    [INFO DRT-0199]   Number of violations = 0.
    point_wires: 0 of 58253 nets hold a point wire

Before the repair the worst path ended at ``u_part1/req_wdata[106]``, driven by a ``sg13g2_buf_1`` placement buffer
through 0.293 pF with 1.84 ns of slew, which the partition's input setup over slew then charges. The ECO holds
data nets only to the library's slew limits, so it did not buffer that net, although the global-route stage holds
them to 0.6 ns. The flow's routed reports on the final database (one corner a session, extraction scaled to the
corner):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - TNS, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - func
     - -0.539
     - -31.157
     - +0.158
     - -0.010
   * - mbist
     - -0.539
     - -31.157
     - +0.158
     - -0.010
   * - shift
     - +3.670
     - 0
     - +0.158
     - -0.010

The worst setup path runs from ``u_scrubber.waiting`` through about 40 cells, 20 of them buffers, to the enable of
``u_cmd_port.u_main_gate.u_cell_copy_8``, the command port's main clock gate. Its clock pin sits 3.84 ns into the
clock and the gate's check takes the early clock. The routed tree also leaves the partitions' clock pins spread: at
the slow corner ``u_part0`` is 0.308 ns later and ``u_part3`` 0.229 ns earlier than the mean of the top's
registers (``reports/clock_routed_slow.txt``), close to T7's spread of -0.218 to +0.307 ns. The top routed 8,092,154 um of wire
with 506,375 vias, at 74% utilization of its core.
