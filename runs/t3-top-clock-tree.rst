T3: top clock tree and routing against the partition's views
=============================================================

T3 took ``vlsu_top`` from synthesis through global routing, first against views of the partition written after its
clock tree (``CLOCK_TREE=1 VIEWS=build/vlsu_part/views_cts``), then, from the clock tree on, against the routed
partition's views of P6. Those stages were run with the committed scripts by hand (``PART_VIEWS`` set to each folder),
so the run is not one ``make`` invocation; ``make signoff`` repeats it in order from a clean checkout.

Partition views
---------------

The placed partition's views put 0.776 ns of clock latency inside the block (slow corner), the post-tree views
1.767 ns and the routed views 1.478 ns. Balanced against the placed views, the top would have clocked each partition
about 0.7 ns late. Synthesis of the top gave the same netlist with the placed and the post-tree views (equal SHA-256),
so the top's synthesis and floorplan stages now count only the partition's LEF as an input, and the later stages
its Liberty views too.

Clock gating found in the load buffer
-------------------------------------

With the post-tree views, the first tree missed setup by 3.88 ns on the gating checks of the load buffer's lane and
landing-entry clock gates, whose enables came from ``rsp_valid`` of a partition through about 25 levels:

::

    3.142 ^ u_part3/clk (vlsu_part)
    6.513 ^ u_part3/rsp_valid[0] (vlsu_part)
    ...
   15.286 ^ u_load_buffer.g_lane[6].u_gate.u_cell/GATE (sg13g2_slgcp_1)
   11.404   data required time
   -3.882   slack (VIOLATED)

The RTL change of commit c3e7e97 (design review T1) enables those gates from registers and ``vec_ld_ready``. The same
commit gives ``vec_ld_fault`` and ``dma_rsp_fault`` their reset, which a four-state simulation of the placed netlists
had found unknown after reset.

.. list-table::
   :header-rows: 1

   * - figure
     - before c3e7e97, post-tree views
     - c3e7e97, post-tree views
     - c3e7e97, routed views
   * - setup WNS after the tree's repair, slow (ns)
     - -3.94 (repair stalled)
     - -0.55
     - -0.57
   * - setup TNS (ns)
     - -224.8
     - -24.5
     - -29.1
   * - hold WNS, both corners (ns)
     - +0.08
     - +0.08
     - +0.08
   * - register skew, slow (ns)
     - 0.683
     - 0.552
     - 0.545
   * - partitions against the registers' mean, slow (ns)
     - -0.07 to +0.24
     - -0.26 to +0.07
     - -0.15 to +0.25

The tree has 2,728 cells (buffers, delay cells and clock gates). Placed timing with ideal clocks was +0.249 ns
(func, slow) and +0.077 ns hold (fast).

Global route
------------

A region adjustment of 0.1 on Metal2 under each partition's pin row, with 0.65 elsewhere, underflowed the capacity of
some tiles (``GRT-0114 Underflow in reduce: cap, reducedCap: 0, 65524``) and reported Metal2 at -124% reduction,
so the router saw 65,000 free tracks in those tiles. The run was stopped. With 0.45 on Metal2 and Metal3 and no
region, global routing ended with no overflow after extra iterations (13 minutes, 9,535,960 um). 1,239 clock nets
carry the trunk rule, and 2,906 antenna diodes stand beside the partitions' pins.

Setup repair at global route then ran for 50 minutes on the worst tenth of 516 violating endpoints and ended at
-0.793 ns on ``u_load_buffer.head_expected[2]``, the load buffer's completion path from the partitions' responses.
After hold repair and the incremental route, the stage reported setup -0.89 ns (TNS -89.5 ns) and hold +0.05 ns, with
global-route parasitics.

Detailed route
--------------

Detailed routing started from 35,319 violations, mostly shorts in the first pass, and reached none after 23
iterations (about 60 minutes on eight threads, beside the partition's own route). Its last stubborn violations were
signal vias on Metal2 and Metal3 that touched the power grid. Routed wire is 7,894,510 um (Metal2 1,393,839,
Metal3 2,415,601, Metal4 1,140,777, Metal5 2,934,652, TopMetal1 9,639). 55 nets then broke the antenna rule. Three repair rounds,
each with a further detailed route, left one net (``ANT-0002 Found 1 net violations``) and no routing violation.
The GDS was streamed with the partition's GDS of run P7 merged (113 MB).

Routed timing
-------------

With the top's extracted SPEF and the routed partition's views (P7), one corner a session:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - TNS slow (ns)
     - hold fast (ns)
   * - func
     - -2.002
     - -284.6
     - -0.005
   * - mbist
     - -2.002
     - -284.6
     - -0.005
   * - shift
     - +3.606
     - 0
     - -0.005

The worst paths run from a partition's ``rsp_valid`` to the load buffer's head and lane-select registers:

::

    2.277 ^ u_part2/clk (vlsu_part)
    5.923 ^ u_part2/rsp_valid[0] (vlsu_part)
   13.16    data arrival at u_load_buffer.head_expected[2]$_DFFE_PN0P_/D
   11.16    data required (its clock at 3.086 ns)
   -2.002   slack (VIOLATED)

Two causes add up. Routed, the top's registers are clocked 3.50 ns after the clock pin on average, against 4.12 ns
estimated at the tree, while each partition's clock pin plus the 1.687 ns inside its routed view (1.478 ns in the
views the tree was balanced to) lands 0.46 to 0.76 ns after that mean, so about 0.9 ns is lost on this path. The
remaining 1.1 ns is logic: from the partition's pin to the head register the path takes about 7.2 ns, against the
6.1 ns that the port budget leaves the top. The clock part can be recovered by balancing the partitions' taps
again on the routed database; the logic part needs a change in the load buffer's completion path, so the RTL is not
frozen.

::

    [INFO DRT-0195] Start 22nd stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 7894510 um.
    [INFO ANT-0002] Found 55 net violations.


Sign-off
--------

``signoff run signoff/vlsu_top.toml --record`` was started on the routed top with the partition's views and GDS of
P7. At the last record, these had finished (DRC of the merged GDS was still running):

.. list-table::
   :header-rows: 1

   * - class
     - check
     - items
   * - timing
     - slack
     - setup -2.359 ns on 881 of 16,840 endpoints (func and mbist, slow), hold -0.013 ns on 2 endpoints (fast)
   * - design rules
     - electrical
     - 274 slew and 127 capacitance misses at the slow corner (worst 3.814 ns and 788.3 fF)
   * - layout
     - antenna
     - one net at a ratio of 233.66 against 200
   * - views
     - macros
     - the partition's LEF differs on its Metal2 to Metal5 obstructions from the one the top was routed with
   * - configuration
     - structure, crossings
     - 2 constant outputs and 31 unread inputs without an [[allow]] entry; 22 clk-to-tck crossings without a
       [[crossing]] entry
   * - equivalence
     - equiv, rtl
     - the partitions' 16 scan_in pins, stitched in the layout and tied in the synthesized netlist; 34 registers of
       the error counters undecided
   * - layout versus schematic
     - lvs
     - 1,807 top wires touch the partitions' inner Metal2 at their edges, and 61 shorts; the top was routed against
       the partition's abstract of the repaired P6 database and merged with P7's GDS
   * - simulation
     - gatesim
     - every run of the synthesized netlist stops on the SRAM wrapper's ``bist_switch_before`` assertion at the first
       clock edge when registers power up as ones

Passed: lock, design, size, bench, placement, grid, coverage, parasitics, corners, power, exceptions, clocks, constrained,
sdc, mutants, IR drop (5 supply points a rail on TopMetal2) and routing. Each failure stands in ``signoff/pending``.
