T4: top from a clean checkout against the P8 partition
======================================================

T4 built the top in the same clone as P8, after the partition's views were written, with ``make top-gds``. Its
RTL is the frozen one of commit 6b6961e, with the load buffer's completion decided bank by bank (design review T2).
Synthesis gave 61,393 cells. Placement with ideal clocks ended at +0.190 ns setup and +0.031 ns hold, and the
floorplan check passed.

Placement trial on P7's views
-----------------------------

Before the partition was rebuilt, the new RTL was placed once in the working build against P7's views. The path
from a partition's ``rsp_valid`` to the load buffer's head registers then took 5.39 ns from the partition's pin
with ideal clocks (+0.490 ns slack), against about 7.2 ns routed in T3 and the 6.1 ns that the port budget leaves.
The tree of that trial ended at -0.05 ns setup against -0.57 ns in T3.

Clock tree
----------

The partition balance now estimates clock wires on Metal4 (commit ab5c5b8). Read again that way, T3's tree had put
each partition within 0.07 ns of its extracted offset from the registers' mean, against 0.2 to 0.6 ns with the
platform's clock wire.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - T3
     - T4
   * - setup and TNS after the tree's repair (ns)
     - -0.57 and -29.1
     - -0.25 and -2.25
   * - hold (ns)
     - +0.08
     - +0.08
   * - register skew (ns)
     - 0.545
     - 0.547
   * - partitions against the registers' mean (ns)
     - -0.15 to +0.25
     - -0.22 to +0.26

Global route
------------

Design rules are now repaired with 50% margins on placement parasitics ahead of global routing (732 buffers on 644
nets). A first attempt repaired them on global-route parasitics after routing and had not finished its first pass
after 30 minutes: every repaired net was routed again at once, and the router's search for congested neighbours
took the time (seen in a stack trace of the running process). The repairs after global routing therefore run on
placement parasitics inside one incremental route (commit 52dffea).

Global routing needed two rounds of 50 extra iterations and ended with no overflow (9,632,325 um, 24 minutes). To
reach that, it took the double rule off one trunk net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_dma_port.g_word\[0\].g_entry\[4\].u_gate.gated_clk_copy_1

With global-route parasitics the stage reported setup -6.08 ns (TNS -126.9 ns) and hold +0.01 ns. On placement
parasitics the same database reads -0.609 ns. Its worst path runs from the scrubber's ``req_word`` through a chain
of 30 ``rebuffer`` cells (``sg13g2_buf_1``, 3.5 ns) to ``u_xbar_req.vec_st_done``. Setup repair at the clock tree
had strung these in series and then given up on the path.

Detailed route
--------------

Detailed routing on eight threads went from 39,488 violations after its first pass to none after 19 iterations
(10,531, 9,332, 455, 72, then down to 0 through the guides and stubborn-tile passes), about 60 minutes, with
8,078,740 um of wire. 66 nets then broke the antenna rule. Two repair rounds, each with a further detailed route,
left none (8,069,178 um), and the GDS was streamed with P8's GDS merged (116 MB).

Routed timing
-------------

With the top's extracted SPEF and P8's views, one corner a session (the flow's own reports):

.. list-table::
   :header-rows: 1

   * - mode
     - T3 setup slow (ns)
     - T3 TNS (ns)
     - T3 hold fast (ns)
     - T4 setup slow (ns)
     - T4 TNS (ns)
     - T4 hold fast (ns)
   * - func
     - -2.002
     - -284.6
     - -0.005
     - -1.737
     - -49.5
     - +0.011
   * - mbist
     - -2.002
     - -284.6
     - -0.005
     - -1.737
     - -49.5
     - +0.011
   * - shift
     - +3.606
     - 0
     - -0.005
     - +3.729
     - 0
     - +0.011

The clock balance held once routed. The partitions' registers now lie 0.15 ns before to 0.36 ns after the top
registers' mean (0.46 to 0.76 ns after it in T3), and the top's register skew is 0.627 ns. The load buffer's
completion path is no longer among the worst. The worst paths now run from the lane address registers through the
request crossbar into a partition's ``req_wdata`` pins, and lose their time on long routed nets behind weak drivers:

::

     2    0.434    1.375    1.122    5.310 ^ u_lane_agen.e1_group[53]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     1    0.136    0.713    1.173   10.657 v _060543_/X (sg13g2_mux4_1)
     1    0.181    2.320    2.114   12.771 ^ _060549_/Y (sg13g2_a21oi_1)
     2    0.038    0.739    1.100   13.872 v _060553_/Y (sg13g2_o21ai_1)
    -1.737   slack (VIOLATED), at u_part2/req_wdata[64]

These nets were repaired with 50% margins on placement parasitics ahead of global routing. The routes that global
routing found around the congested Metal2 under the partitions' pin rows are much longer (-6.08 ns read with
global-route parasitics), so the next run needs design-rule repair on the routed wires and more Metal2 room under
the pin rows.

Partition hold and trial fixes
------------------------------

Two fixes were tried in the working build and are not in the flow yet. A removal of rebuffer chains after the
tree's setup repair took out 3 chains (74 cells) and left -0.19 ns (TNS -0.38 ns) at the tree, but the global route
after it ended with two Metal2 overflows after 50 extra iterations::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With 100 extra iterations it ended the same way. The top's global routing is at the edge of convergence on Metal2,
where T4 itself needed a second round and a trunk net without its double rule.

A hold repair on the routed partition, with every other cell locked and only the touched nets routed again, fixed
the four macro inputs, but its detailed route rewrote 857 of the 862 trunk wires, broke the ``clk`` root's stub at
its port (``RCX-0114``, an empty ``*CONN`` for ``clk`` in the SPEF) and left new hold misses of up to 0.04 ns on
other macro inputs. Both need another attempt before they become stages.

Sign-off
--------

``signoff run signoff/vlsu_top.toml --record`` ran on the routed top with P8's views and GDS, in the same clone.
Compared with T3, the checks that failed on the mismatch between the top and the partition's abstract (macros, LVS),
on configuration (structure, crossings, equiv, rtl), on the SRAM wrappers' assertions (gatesim) and on the one
antenna net now pass. Failures by class:

.. list-table::
   :header-rows: 1

   * - class
     - check
     - count
     - worst
   * - setup timing (func and mbist, slow)
     - slack
     - 551 of 16,973 endpoints
     - -2.569 ns, ``u_lane_agen.e1_group[53]`` to ``u_part2/req_wdata[64]``
   * - design rules (slow corner; fewer at typical and fast)
     - electrical
     - 28 slew, 8 capacitance
     - 5.884 ns against 2.507 ns, 1,085 fF against 600 fF (``place30154/X``)
   * - clock slew (typical corner)
     - clocks
     - 7 of 7,916 clock pins
     - 163.0 ps against 150 ps

Hold passes in every mode and corner. DRC of the merged GDS had not ended when that run was stopped (its extra decks
4 and 5 after more than an hour each), so the run wrote no verdict and ``runs/signoff.csv`` holds no T4 figures. DRC
then ran alone on the same GDS (``signoff run signoff/vlsu_top.toml --only drc``, same clone) and passed: the GDS
holds every shape and cell of the database, and the kit's main and extra decks (862 rules) found nothing, in 9,890 s,
most of it in the latch-up deck (LU.c and LU.c1, 9,243 s on one thread). The partitions are black boxes there,
passed in their own run; the extra deck's nine M4.d markers lie inside them, on a reduced copy of the partition's
layout in which wire ends near the south edge lost their vias, and are not counted.

::

    PASS  drc          3 of 3 items passed, 9890 s
            note: black boxes, not checked inside: vlsu_part (passed in .../signoff/vlsu_part/report.json)
            note: density was not checked The capacitance misses sit on the buffer nets that ran several times their
bounding box in global routing (``place31820``, ``place30154``), which is the same cause as the setup misses.

::

    FAIL  slack        61 of 63 items passed
          fail setup/func/slow_1p08V_125C: -2.5686 ns (at least 0), u_lane_agen.e1_group[53]$_DFF_PN0_/Q to
          u_part2/req_wdata[64]; 551 of 16973 endpoints miss, by 219.9 ns in all
    FAIL  electrical   10 of 28 items passed
          fail capacitance/func/slow_1p08V_125C: 8 pins over; worst place30154/X 1085 fF (at most 600)
    PASS  lvs          10 of 10 items passed

Own checks on the final netlists
--------------------------------

These ran in the same clone with the final netlists of both levels (the targets of ``make signoff-scripts``, started
as three makes side by side):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - memory BIST through the TAP (``make mbist-sim``)
     - pass, all 16 macros in 10,265 cycles
   * - faulty macro (``make mbist-sim-fault``)
     - the BIST reports macro 11 (``u_part2`` bank 6, check macro), as it must
   * - four-state control outputs after reset (``make xprop-netlist``)
     - pass, 27 outputs known in 280 samples; the self-test finds the unknown ``vec_cmd_ready`` behind a cut reset
   * - flat timing, both levels' netlists and SPEFs (``make flat-timing``)
     - fail: setup -2.014 ns on 248 endpoints into the partitions and -1.127 ns out of them (func and mbist, slow);
       hold -0.117 ns (slow) and -0.076 ns (fast) on the partition's macro data inputs; the self-test rejects every
       broken copy
   * - scan shift through the top's eight chains with the partitions' sixteen strung in (``make top-scan-sim``)
     - pass, 2,974 to 2,977 stages a chain, 0 wrong and 0 unknown bits (the reset synchronizers pass their raw pins
       in ``test_mode``, design review R7)
   * - the scan self-test (``make top-scan-sim-selftest``)
     - the cut in chain 5 was found
   * - supply electromigration of the top at 1.25 times the workload's currents (``make em-check-top``, from its own
       ``signoff run --only ir``, IR drop 0.53%)
     - pass, worst 20.1% of the LEF's DC limit on a Metal1 rail beside partition 2, TopMetal2 13.7% at the
       north taps, the partitions' TopMetal1 pins 4.4%
   * - trunk rule (``make check-trunk-rule``)
     - pass at both levels: 862 partition trunk nets, 1,363 top trunk nets (178,635 um on the rule). The check
       finds trunks by their loads, so it also read the net that global routing had routed without the rule
       (GRT-0273), which the detailed router drew on the rule
   * - floorplan on the routed databases (``make check-floorplan-final``)
     - pass at both levels; the top's scan-chain line read "not stitched yet" on the final database, because the
       top's chains leave the database's DFT section empty. The check now traces the chains through the netlist
       (commit d6a3143): eight chains of 981 flops on T4's final database, and a copy with one scan input cut
       fails it (``make check-floorplan-scan-selftest``)
