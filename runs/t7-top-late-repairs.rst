T7: top with late design-rule and setup repairs at global route
===============================================================

T7 builds the top from T6's clock-tree database (``4_cts.odb``: the same synthesis, floorplan, placement and tree,
on the views of partition run P11) with the global-route stage of commit e8d3b24, by ``make top-gds`` in a build
folder of its own. Its final database is the route stage's (``TOP_ECO=0``), written by the final stage of commit
d9b9191, which first checks the DEF for open nets. T7's final database is now the top's final one.

Changes
-------

T6's sign-off groups listed four classes of misses. The causes were read from T6's route-stage database.

* Slew (8 pins): ``test_mode`` ran unbuffered from its port over 3.6 mm to the four partitions (4,979 um routed,
  1.02 pF). The functional constraints hold it at 0, and the resizer leaves a constant net alone. It is now released
  from its case analysis for the design-rule repairs. The other slew pins sat on ``net41229`` (``bist_addr[5]``
  into ``u_part1``): 502 um between its pins, routed over 5,539 um round the crowded strip under the partitions
  after the repair at global route had buffered it. Of T6's 57,903 routed nets, 278 ran more than 500 um beyond
  their pins' half perimeter, most of them in that strip.
* Fanout (3 pins): ``wire45361`` and ``wire45363``, inserted by the repair at global route, drove 9 gates each and
  9 partition pin diodes. The flow's timer counts the diodes as loads, sign-off does not.
* Clock slew (1 pin): the tree builder had hung ``u_error_collect.event_double[8]`` on ``clknet_5_25_1_clk_regs``,
  a level-5 net 1.9 mm long that also feeds four leaf buffers, 540 um from its driver.
* Setup (14 endpoints): the worst path, ``u_scrubber.pending`` into ``u_part3/req_wstrb[13]``, lost 0.59 ns on a
  2,312 um route of a 1,082 um net. The stage had read -0.11 ns on its own parasitics, sign-off -0.314 ns.

So the global-route stage (``flow/vlsu_top/grt.tcl``) now:

* moves each register further than 250 um from the driver of a clock net that also feeds clock buffers to the
  nearest leaf net of the same tree with fewer than eight loads (T7: ``event_double[8]``, now 419 um from its leaf
  buffer, and ``u_xbar_req.dma_wr_done``, 254 um);
* repairs design rules with ``test_mode`` released;
* after the first setup repair, repairs design rules again on global-route parasitics with slew held to 1.5 ns, so
  that only the detoured nets and the nets over the fanout limit are taken (4 slew and 61 fanout violations, 119
  buffers in 65 nets, 13 minutes), and then setup again with a margin of 0.2 ns (126 endpoints below it, 12
  repaired: 16 cells sized up and 11 buffers).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T6
     - T7
   * - global route, before repair (setup, hold, ns)
     - -0.82, -0.11
     - -0.85, -0.27
   * - end of the global-route stage, its own parasitics (setup, hold, ns)
     - -0.11, +0.05
     - +0.10, +0.08 (212 hold buffers)
   * - stage time, global route
     - 60 min
     - 79 min (17:49 to 19:08)
   * - detailed route
     - 0 violations, 8,126,939 um, 49 antenna nets in one round
     - 0 violations, 8,121,754 um; antenna rounds of 56 nets (90 diodes) and 3 nets (3 diodes); 105 min with
       extraction
   * - open nets in the final DEF (``scripts/point_wires.py``)
     - 0
     - 0 of 58,082
   * - routed setup and hold, flow's reports (ns)
     - -0.314 (TNS -0.95), +0.027
     - -0.242 (TNS -9.43), +0.051
   * - clock skew of the top's ``clk`` registers, slow (ns)
     - 0.666
     - 0.522; the partitions' clock pins -0.218 to +0.307 against the registers' mean

The setup misses moved from the request crossbar to the response network. T7's worst path, ``u_part3/rsp_tag[22]``
into ``u_load_buffer.count[3]``, runs through the same cells as in T6, where it had -0.019 ns. The largest difference is
on ``net29485``, from ``place29485`` to ``place29484`` (both ``sg13g2_buf_16``), 961 um between its pins: routed over
1,541 um in T7 and 969 um in T6, which puts 0.601 ns on the ``place29484`` line of the path against 0.321 ns. The
detour came with the final routes, after the stage's last timing estimate (+0.10 ns). Long nets of the response and
request networks need a margin at global route that covers such detours, or their layers and routes held; neither
was tried.

Sign-off groups on T7
---------------------

``signoff run signoff/vlsu_top.toml --only`` with every group except drc, gatesim, mutants, bench, coverage and rtl,
at commit b55203c's sign-off configuration, ``-j 6``. The groups left out judge the RTL and the bench, unchanged
since T6's full run, or took hours in T6's full run (DRC 10,202 s, gate-level simulation 6,414 s); T6's full run
passed them all. Gate-level simulation then ran on T7's netlist in a run of its own (``--only gatesim``, 212 s) and
passed. A run with ``--only`` ends SIGNOFF PARTIAL at best; this one printed SIGNOFF FAIL because two rows of
``signoff/pending`` had nothing left to hold, as below.

::

    PASS  design, size, placement, structure, antenna, grid, crossings, macros, equiv, parasitics, corners,
          power, routing, ir (1163 s), exceptions, constrained, sdc, lvs (1624 s)
    FAIL  electrical   28 of 29 items passed
          fail pending/*: nothing fails under the pending row vlsu_top:electrical: remove the row
    OPEN  slack        61 of 63 items passed
          fail setup/func/slow_1p08V_125C: -0.24188 ns (at least 0), u_part3/rsp_tag[22] to
          u_load_buffer.count[3]$_DFF_PN0_/D; 93 of 16974 endpoints miss, by 9.433 ns in all
    FAIL  clocks       33 of 34 items passed
          fail pending/*: nothing fails under the pending row vlsu_top:clocks: remove the row
    SIGNOFF FAIL vlsu_top (not signed off): 18 passed; failed: clocks, electrical; open: slack; not run: lock,
    bench, coverage, mutants, gatesim, rtl, frozen, drc, rebuilt, levels, goals, faults, record

Electrical and clocks fail only because their pending rows had nothing left to hold: every slew, capacitance and
fanout item passes (worst slew 1.682 ns on ``_082035_/A1`` against 2.507 ns at slow; worst fanout 8), and the worst
clock pin reads 133.9 ps at typical against 150 ps. The two rows are removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - class
     - T6 full sign-off
     - T7 sign-off groups
   * - setup, slow (func and mbist)
     - -0.314 ns, 14 endpoints (TNS -0.95 ns), request crossbar into ``u_part3``
     - -0.242 ns, 93 endpoints (TNS -9.43 ns), response network into the load buffer
   * - hold, every mode and corner
     - met
     - met (+0.051 ns at fast)
   * - slew, capacitance, fanout
     - 8 slew and 3 fanout pins
     - none
   * - clock slew, typical
     - 1 pin, 366.6 ps
     - none (worst 133.9 ps)
   * - port skew, slow, ``clk``
     - met
     - 0.284 ns against 0.5 ns
   * - static IR drop
     - 0.56%
     - 0.56% (VSS), 0.55% (VDD)
   * - LVS, routing, antennas, equivalence
     - pass
     - pass
   * - gate-level simulation (``--only gatesim``, a run of its own, 212 s)
     - pass
     - pass, 24 of 24 items
   * - DRC, mutants, bench, coverage
     - pass
     - not run on T7

Own checks on T7
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - memory BIST through the TAP (``make mbist-sim``)
     - pass, all 16 macros in 10,265 cycles
   * - four-state control outputs after reset (``make xprop-netlist``)
     - pass, 27 outputs known in 280 samples
   * - scan shift through the top's eight chains (``make top-scan-sim``)
     - pass: chains of 2,974 to 2,977 stages, 0 wrong and 0 unknown bits
   * - flat timing, both levels' netlists and corner SPEFs (``make flat-timing``)
     - fail: setup -0.349 ns on 109 endpoints (func and mbist, slow, TNS -20.43 ns); -0.349 ns out of the partitions
       and -0.117 ns into them (T6: -0.127 and -0.460); hold met in every mode and corner (+0.023 ns at fast)
   * - trunk rule (``make check-trunk-rule``)
     - pass at both levels; 1,246 trunk nets routed at the top
   * - supply electromigration of the top at 1.25 times the workload's currents (``make em-check-top`` on the
       ir group's currents)
     - pass, worst 25.3% of the LEF's DC limit on a Metal1 rail (VSS), TopMetal2 14.3%, the partitions' TopMetal1 pins
       4.9%, vias at most 1.0%

Two self-tests ran again on T7's netlists: ``make top-scan-sim-selftest`` found its cut in chain 5 (``top scan shift:
FAIL on 1 chains``, then ``selftest: PASS``), and ``make flat-timing-selftest`` rejected every broken copy (tight,
hold, missing SPEF, unmatched, unlinked, unannotated, lost) and passed the clean one. The faulty-macro BIST run and
the four-state self-test were not run again on T7; they gave their expected failures in T6's session.

.. image:: pictures/vlsu_top_routed.png

The picture shows T7's routed top on Metal2 to TopMetal2 (``scripts/layout_picture.py``, top-cell wires only).

CI (``bash .ci/run``) ran in a fresh clone at commit 3e630cb with an empty HOME while these checks ran: 10 of 10
steps pass.

Open after T7
-------------

* Setup: 93 endpoints at -0.242 ns worst, on long nets of the response network whose routed layers give more delay
  than the global-route estimate. Not tried: layer ranges for long nets, a larger setup margin at global route, or
  an ECO on the routed database. The ECO stage itself leaves untouched nets open (T6 record), so it cannot serve
  until its detailed route keeps other nets' wires.
* DRC (10,202 s on T6) and mutants were not run on T7's GDS and netlist.
