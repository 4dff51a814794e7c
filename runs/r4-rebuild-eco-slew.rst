R4: rebuild of both levels, the ECO stage holding data slew to 0.6 ns
=====================================================================

The build folder was empty again at the start of R4, so R3's top DRC never ended and both levels were built again
with make in the working checkout. Two changes of the top's flow went in before the top's make started (commit
ac1ca28), both from R3's reports:

- The ECO stage (``flow/vlsu_top/eco.tcl``) holds data nets to 0.6 ns of slew in its design-rule repair, as the
  global-route stage's first repair does. R3's ECO held them only to the library's limits, and its worst path before
  the repair (-0.948 ns into ``u_part1/req_wdata[106]``) ran through a ``sg13g2_buf_1`` that drove 0.293 pF with
  1.84 ns of slew.
- Each round of antenna repair after detailed routing (``flow/vlsu_top/finish.tcl``) repairs with a margin of 20%
  on the ratio. R3's ECO left one net after its three rounds (ratio 291.94 against 200 at sign-off).

Every stage ran at its fixed thread count.

Partition
---------

``make part-views`` took 49 minutes (22:04 to 22:53, beside a mutant run of the top), and the partition's sign-off
(``signoff run signoff/vlsu_part.toml --record --out build/signoff/vlsu_part -j 4``, commit aece3bc) 26 minutes::

    SIGNOFF PASS vlsu_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +0.472612 ns, hold +0.040047 ns, 29.32 mW and 13,543 cells at synthesis are again the figures of P10, P11, R2
and R3. The mutants group passes with six survivors, all in the memory BIST's path (the check collar's compare, the
BIST write and read enables at the partition's pin registers, one bank's macro enable); a test for them needs a
faulty macro (see below). The partition's own checks on this database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make part-scan-sim`` and its self-test
     - pass: 4 chains of 995 to 998 flops hold all 3,989 scan flops; the cut chain is rejected
   * - ``make em-check-part EM_PART_IR_RUN=build/signoff/vlsu_part``
     - pass, worst Metal1 rail at 17.6% of the LEF limit at 1.25 times the current
   * - ``make em-check-selftest``, ``make flat-timing-selftest``, ``make check-trunk-rule-selftest``
     - pass; every broken copy is rejected
   * - ``scripts/check_trunk_rule.py`` on the partition
     - pass, 862 trunk nets on the rule (91,928 um)
   * - ``scripts/check_floorplan.py part``
     - fail: utilization 61.0% outside 50% to 60%, as in P10 (``signoff/pending``, floorplan_part)

A test for the memory BIST over a faulty cell (tried and taken out)
-------------------------------------------------------------------

R3's top sign-off left two mutant survivors. One holds ``u_mbist.op_write`` at 1 in the logic of ``bist_ren``
(``rtl/vlsu_mbist.sv`` line 236): the march then never reads, no collar compares, and the test ends done with no
fail bit, which a march over sound macros also does. A testbench test ``bist_fault`` (commits 652b186 to 39b0cf0)
held three cells at 0 in the kit's SRAM model, by a module bound into the model's core, and expected exactly their
fail bits (0241). On the top's RTL the mutant run caught that mutant (``signoff run signoff/vlsu_top.toml --only
mutants``: "memory bist 0 fail bits 0000, expected 0241"). The partition's full sign-off then failed twice on it:

::

    FAIL  design       fail bench/inside: 1 places where the bench reaches inside the design: tb/vlsu_tb.sv:233 bind
                       SRAM_1P_behavioral_bm_bist
    FAIL  gatesim      fail synth/test=reset_core,seed=2,then=bist_fault: fails from seed1, seed2, seed3, ones
                       fail final/test=reset_core,seed=2,then=bist_fault: the same

Sign-off's testbench may not reach inside the design, and on the partition's netlists the bound cells did not reach
the macros. The test was taken out (commit aece3bc), the partition's sign-off above ran without it, and the survivor
stays open. The project's ``make mbist-sim-fault`` runs the march on the final netlists with a faulty macro model
and is the test that shows a faulty cell reported; it is not one of sign-off's benches.

The other survivor inverts bit 7 of ``A_BM`` at the check macro of ``u_part2.u_bank0`` (sign-off names it
``bm[0]``; in its mutated netlist the changed net is the ninth of the sixteen, bit 7). Bits 7 and 15 of a check
macro hold no check bit: functional writes write them as 0, functional reads leave them out of the decoder, and
only the BIST collar reads them, after the march has written every word. No output can show this mutant; this
follows from the RTL and was not proved by a tool.

Top
---

``make top-gds`` ran from 22:53 to 03:01. Synthesis, floorplan, placement and the tree took about an hour beside the
partition's sign-off; global route (to 00:48) repeated R3's figures to the digit: -1.20 ns after the first route,
-0.15 ns after the setup repairs, -0.57 ns (TNS -33.61 ns) and hold -0.20 ns after the closing full route, with no
overflow. Detailed routing (to 01:52) ended with no violation; its check found 3 antenna nets, and one round of
repair with the new margin left none (15 violations after the round's route, 0 after its repair passes).

The ECO stage (01:52 to 02:54)::

    ECO before
    worst slack max -0.948
    worst slack min -0.020
    tns max -55.336
    [INFO RSZ-0034] Found 800 slew violations.
    [INFO RSZ-0039] Resized 475 instances.
    [INFO RSZ-0038] Inserted 291 buffers in 827 nets.
    final |  0 |  52 |  28 |  0 |  28 | +0.0% | -0.466 | -344.1 | -7.8 | 34 | u_cmd_port.u_main_gate.u_cell_copy_8/GA
    [INFO RSZ-0032] Inserted 11 hold buffers.
    ECO cells new or resized: 841
    [INFO ANT-0002] Found 40 net violations.      (after the ECO's route; 2 after the first round, 0 after the second)
    [INFO DRT-0199]   Number of violations = 0.
    point_wires: 0 of 58504 nets hold a point wire

The 800 nets over 0.6 ns were repaired, but the setup repair ended where R3's did (-0.466 ns on the same clock
gate's enable), so the slew limit moved the other paths and not the worst one. The flow's routed reports on the
final database (one corner a session, extraction scaled to the corner):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - TNS, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - func
     - -0.497 (R3: -0.539)
     - -35.258 (R3: -31.157)
     - +0.147
     - +0.037 (R3: -0.010)
   * - mbist
     - -0.497
     - -35.258
     - +0.147
     - +0.037
   * - shift
     - +3.668
     - 0
     - +0.147
     - +0.037

The worst setup path still ends at the enable of ``u_cmd_port.u_main_gate.u_cell_copy_8``. The partitions' clock
pins against the mean of the top's registers at the slow corner: ``u_part0`` +0.309 ns, ``u_part1`` -0.096 ns,
``u_part2`` +0.187 ns, ``u_part3`` -0.230 ns (``reports/clock_routed_slow.txt``; skew of the top's own ``clk``
registers 0.847 ns over 7,488 pins). The top routed 8,066,187 um of wire with 506,194 vias, at 74% utilization of
its core.

.. image:: pictures/vlsu_top_routed.png
   :width: 800

The picture shows the four partitions as frames along the north edge and the crossbar strip below them, its middle
crowded on Metal5 (red) between the partitions' pin rows.

Top sign-off
------------

The kit's DRC decks take over two hours on a die of this size (8,576 s on T7E at ``-j 4``), so DRC ran as a run of
its own beside all the other groups, each with its own folder, from 03:01:

- ``signoff run signoff/vlsu_top.toml --only drc --out build/signoff/vlsu_top_drc -j 10``
- ``signoff run signoff/vlsu_top.toml --only`` (every other group) ``--record --out build/signoff/vlsu_top -j 5``,
  which ended at 03:33::

    PASS  lock, design, size, bench, placement, structure, grid, crossings, coverage, macros, equiv, parasitics,
          corners, routing, power, gatesim, exceptions, constrained, sdc, rtl, ir, mutants, lvs, levels, goals
    FAIL  antenna      fail pending/*: nothing fails under the pending row vlsu_top:antenna: remove the row
    FAIL  electrical   fail pending/*: nothing fails under the pending row vlsu_top:electrical: remove the row
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.49703 ns (at least 0), u_scrubber.pending$_DFF_PN0_/Q to
                       u_cmd_port.u_main_gate.u_cell_copy_8/GATE; 156 of 16978 endpoints miss, by 35.26 ns in all
                       (the same in mbist)
    OPEN  clocks       fail port_skew/func/slow_1p08V_125C/clk: 0.56429 ns (at most 0.5),
                       u_dma_port.word_issued[1]$_DFF_PN0_/CLK at 4.156, mean 3.591; 1 of 1890 port registers over
                       (the same in mbist)
    SIGNOFF FAIL vlsu_top (not signed off): 25 passed; failed: antenna, electrical; open: slack, clocks;
                 not applicable: frozen, rebuilt, faults, record; not run: drc

Antenna and electrical failed only on their stale pending rows: the layout now meets the antenna rule and every
slew and capacitance limit, and both rows are removed (commit after this run). Hold is met at every corner (+0.037
ns at fast, ``dma_req_wdata[16]`` into ``u_dma_port.skid_beat[35]``). Power is 181.87 mW, 117.28 mW of it the four
partitions' macros and logic at their own run's figure; static IR drop 0.558% (6.7 mV) on each rail. The mutants
group passes with the two survivors described above.

The DRC run (``build/signoff/vlsu_top_drc``, the kit's main and extra decks) ended at 05:10::

    PASS  drc          3 of 3 items passed, 7731 s
          note: black boxes, not checked inside: vlsu_part (passed in build/signoff/vlsu_part/report.json)
          note: density was not checked
    SIGNOFF PARTIAL vlsu_top (not signed off): 1 passed; not run: (every other group)

With the two runs together, and the stale antenna and electrical rows removed, the top's open items are setup and
the one register's port skew, both in ``signoff/pending``.

Failures by class
-----------------

.. list-table::
   :header-rows: 1

   * - class
     - level
     - count
     - figure
   * - setup timing
     - top
     - 156 endpoints (func and mbist, slow)
     - -0.497 ns, TNS -35.26 ns; worst into the command port's clock gate
   * - clock port skew
     - top
     - 1 of 1,890 port registers (func and mbist, slow)
     - 0.564 ns against 0.5 ns
   * - floorplan utilization (own check)
     - partition
     - 1
     - 61.0% against 50% to 60%
   * - DRC
     - top
     - 0
     - main and extra decks pass (7,731 s)
   * - mutant survivors (within the bars)
     - top 2, partition 6
     - 8
     - all in the memory BIST's read, write and compare path, or equivalent (one)

Own checks on the top
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make em-check-top EM_TOP_IR_RUN=build/signoff/vlsu_top``
     - pass: worst VSS Metal1 rail at 27.4% of the LEF limit at 1.25 times the current, TopMetal2 14.3%, the
       partitions' TopMetal1 pins 4.9%
   * - ``scripts/check_trunk_rule.py`` on the top
     - pass: 1,314 trunk nets on the rule (175,614 um)
   * - ``scripts/check_floorplan.py top``
     - pass: aspect 2.000, strip utilization 35.2%
   * - ``make flat-timing``
     - fail: setup -0.5269 ns at slow in func and mbist (172 endpoints, TNS -49.28 ns); worst out of the partitions
       (-0.527 ns), into them -0.335 ns; hold met everywhere (+0.0169 ns at fast); shift met. Flat timing reads
       0.03 ns worse than sign-off's -0.497 ns on the partitions' views
   * - ``make top-scan-sim``
     - pass: 8 chains of 2,974 to 2,977 flops shifted with 0 wrong and 0 unknown bits (3,376 s of simulation);
       its self-test passes: the cut in chain 5 is found
   * - ``make mbist-sim`` and ``make mbist-sim-fault``
     - pass: all 16 macros in 10,265 cycles; the stuck cell in macro 11 is reported (fail bits 0800)
   * - ``make xprop-netlist`` and its self-test
     - pass: 27 control outputs known in 280 samples; the unknown ``vec_cmd_ready`` behind the cut reset is found
   * - ``make check-floorplan-scan-selftest`` and ``make check-floorplan-selftest``
     - pass: the cut scan chain and the rotated partition are rejected

The first ``make flat-timing`` stopped on missing inputs (``flat_timing: missing build/vlsu_part/final_rc_slow.spef``),
since the partition's corner SPEFs are written by ``make part-corner-spef``, which ``make signoff-scripts`` runs first
and this session's own sequence had left out; it ran again after that target.


Layout pictures
---------------

``scripts/layout_picture.py`` now rasterises the top cell's wires on Metal2 to Metal5 itself (commit 5977601):
KLayout's image export drew every shape's frame and gave R3's routed top as a black area. ``make routed-pictures``
writes both pictures from the GDS.

.. image:: pictures/vlsu_part_routed.png
   :width: 400
