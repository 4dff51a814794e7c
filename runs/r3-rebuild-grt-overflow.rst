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

Top sign-off
------------

``signoff run signoff/vlsu_top.toml --record --out build/signoff/vlsu_top -j 8`` on the final database and GDS,
started at 20:33::

    PASS  lock, design, size, bench, placement, structure, crossings, grid, equiv, coverage, macros, parasitics,
          corners, exceptions, constrained, power, sdc, rtl
    PASS  gatesim      24 of 24 items passed, 594 s
    PASS  routing      6 of 6 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 715 s
    PASS  ir           2 of 2 items passed, 802 s        (0.55% on VDD and on VSS)
    PASS  lvs          10 of 10 items passed, 1028 s
    FAIL  antenna      0 of 1 items passed, 94 s
          fail nets: 1 nets break an antenna rule: net36752 on Metal2 at u_dma_port.dma_rsp_rdata[120]$_DFF_P_/SCD
          (ratio 291.94, at most 200.00)
    FAIL  electrical   25 of 28 items passed, 254 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _066358_/X 309.3 fF (at most 300)
          (the same in shift and mbist)
    FAIL  slack        58 of 63 items passed, 265 s
          fail setup/func/slow_1p08V_125C: -0.53938 ns (at least 0), u_scrubber.waiting$_DFF_PN0_/Q to
          u_cmd_port.u_main_gate.u_cell_copy_8/GATE; 148 of 16978 endpoints miss, by 31.16 ns in all
          fail hold/func/fast_1p32V_m40C: -0.010182 ns (at least 0), u_xbar_req.dma_age[0]$_DFFE_PN0P_/Q to
          u_xbar_req.credit_avail[4]$_DFF_PN1_/SCD; 1 of 16972 endpoints miss
          (setup the same in mbist, hold the same in shift and mbist)
    FAIL  clocks       31 of 33 items passed, 594 s
          fail port_skew/func/slow_1p08V_125C/clk: 0.57095 ns (at most 0.5), u_dma_port.word_issued[1]$_DFF_PN0_/CLK
          at 4.16, mean 3.589; 1 of 1890 port registers over   (the same in mbist)

The mutants group passes with two survivors on the netlist: ``u_mbist.op_write`` stuck at 1 in the logic of
``u_mbist.bist_ren`` (``rtl/vlsu_mbist.sv`` line 236) and the bit mask pin ``A_BM`` of one check macro inverted
(``rtl/vlsu_sram_check.sv`` line 22). Both still need a test that kills them.

Own checks on the top
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make top-scan-sim`` and its self-test
     - pass: 8 chains of 2,974 to 2,977 shift stages hold all 7,848 top scan flops and all 16 partition chains; the
       cut in chain 5 is found
   * - ``make mbist-sim`` and ``make mbist-sim-fault``
     - pass: all 16 macros in 10,265 cycles; the stuck cell in macro 11 is reported
   * - ``make xprop-netlist`` and its self-test
     - pass: 27 control outputs known in 280 samples; the unknown ``vec_cmd_ready`` behind the cut reset is found
   * - ``make flat-timing``
     - fail: setup -0.5394 ns at slow in func and mbist (199 endpoints, TNS -46.02 ns; into the partitions -0.373 ns,
       out of them -0.472 ns), hold -0.0102 ns at fast on one endpoint in every mode
   * - ``scripts/check_floorplan.py top``
     - pass: aspect 2.000, strip utilization 35.0%, five taps per rail, 8 chains of 981 flops
   * - ``scripts/check_trunk_rule.py`` on the top
     - pass: 1,315 trunk nets on the rule
   * - ``make check-floorplan-selftest`` and ``make check-floorplan-scan-selftest``
     - pass: the rotated partition and the cut scan chain are rejected
   * - ``make check-floorplan-final``
     - fail, on the partition's 61.0% alone; the top passes

Hand-off
--------

``make handoff`` (21:36 to 21:41) wrote both levels' GDS, LEF, Liberty at the three corners, netlist, SPEF at the
three corners and SDC of the three modes into ``build/handoff``, the top's part for the first time. The top's models
carry no arcs for the ``axi_*`` ports and ``err_irq``, which are timed on the internal control clock; on the placed
top the slew tables had first stopped on the TAP's falling-edge checks and on ``trst_n``, whose checks have a rise
constraint alone (commit 1729203).
