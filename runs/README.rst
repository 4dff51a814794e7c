Runs
====

Each row is one run of the flow or the testbench that decided something. Slack is in ns at the slow corner for setup
and at the fast corner for hold, with ideal clocks until the clock tree is built. Overflow and DRC stay empty until a
run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - P1
     - 9acb45e
     - vlsu_part
     - placement
     - +0.181
     - 0
     - -0.148
     -
     -
     - core 1,061 x 1,221 um, 59% placed
   * - T1
     - 3fa6e09, ABC_AREA = 1
     - vlsu_top
     - placement
     - +0.244
     - 0
     - +0.020
     -
     -
     - 45,231 logic cells at synthesis
   * - P2
     - 3fa6e09
     - vlsu_part
     - placement
     - +0.423
     - 0
     - -0.090
     -
     -
     - core 1,061 x 1,323 um, 54.2% placed
   * - T2
     - 3fa6e09
     - vlsu_top
     - placement
     - +0.311
     - 0
     - +0.017
     -
     -
     - die 4,414 x 2,208 um, 27,255 logic cells
   * - P3
     - e3fedae
     - vlsu_part
     - global route
     - -0.08
     - -0.08
     - +0.03
     - 0
     -
     - 1,722 clock tree cells, skew 0.204 ns
   * - P4
     - e3fedae
     - vlsu_part
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 1,448,635 um of wire, 38 antenna nets open
   * - P5
     - 9ed7760, registers pulled
     - vlsu_part
     - global route (trial)
     - +0.482
     - 0
     -
     - 225
     -
     - 303 port registers moved to the pins, corridor at 69 to 95%
   * - P6
     - 9ed7760
     - vlsu_part
     - GDS, sign-off
     - -0.859
     - -2.318
     - -0.002
     - 0
     - 0
     - core 1,061.28 x 1,323.00 um, 59.2%; SIGNOFF FAIL (slack, electrical)
   * - P7
     - 61de787
     - vlsu_part
     - GDS, sign-off
     - -0.358
     - -0.554
     - +0.020
     - 0
     - 0
     - 59.4%; SIGNOFF OPEN (slack, electrical pending)
   * - T3
     - c3e7e97, grt.tcl of 303c0ff
     - vlsu_top
     - detailed route, antenna repair open; slack at global route
     - -0.89
     - -89.49
     - +0.05
     - 0
     - 0
     - 60,307 cells at synthesis, 2,728 clock tree cells, 7,894,510 um of wire
   * - P8
     - 6b6961e, clean checkout
     - vlsu_part
     - GDS, sign-off
     - +0.377
     - 0
     - -0.098
     - 0
     - 0
     - core 1,061.28 x 1,338.12 um, 59.7%; SIGNOFF FAIL (hold on 4 macro inputs, a stale pending row)
   * - T4
     - 6b6961e, flow of 52dffea, clean checkout
     - vlsu_top
     - GDS; routed slack from the flow's reports
     - -1.737
     - -49.5
     - +0.011
     - 0
     - 0
     - 61,393 cells at synthesis, 8,069,178 um of wire, 73% utilization; sign-off fails on slack, electrical and
       clocks; DRC of the merged GDS passes (main and extra decks, run alone)
   * - P9
     - 6b6961e, flow of 4e05616, from P8's clock tree
     - vlsu_part
     - GDS, sign-off
     - +0.389
     - 0
     - +0.034
     - 0
     - 0
     - 319 delay cells on SRAM inputs, 60% routed; SIGNOFF FAIL (electrical: 4 slew and 3 capacitance pins on two
       nets; a stale pending row)
   * - P10
     - 6b6961e, flow of d12ecd8, from P8's clock tree
     - vlsu_part
     - GDS, sign-off
     - +0.473
     - 0
     - +0.040
     - 0
     - 0
     - 878 buffers on nets over 400 um, 61% routed; SIGNOFF PASS (28 checks)
   * - P11
     - 6b6961e, flow of c867eae, clean checkout
     - vlsu_part
     - GDS, sign-off
     - +0.473
     - 0
     - +0.040
     - 0
     - 0
     - repeats P10 through make alone (1,467,971 um); SIGNOFF PASS (28 checks)
   * - T5
     - 6b6961e, flow of 4d98f05, on P9's views
     - vlsu_top
     - routed; slack from the flow's reports
     - -0.621
     - -60.2
     - -0.005
     - 0
     - 0
     - 7,986,570 um of wire, 73%; setup repaired on global-route parasitics (estimate -0.63 ns there)
   * - T6
     - 6b6961e, flow of c867eae and 153bdc2, on P11's views
     - vlsu_top
     - GDS; sign-off groups slack, electrical, clocks and ir
     - -0.314
     - -0.95
     - +0.027
     - 0
     - 0
     - 8,126,939 um of wire; setup misses on 14 endpoints at sign-off; full sign-off SIGNOFF OPEN (27 groups pass, DRC 10,202 s); the ECO trial's database was not taken
   * - T7
     - 6b6961e, flow of e8d3b24 and d9b9191, on P11's views
     - vlsu_top
     - GDS; every sign-off group but drc, mutants, bench, coverage and rtl
     - -0.242
     - -9.43
     - +0.051
     - 0
     - 0
     - 8,121,754 um of wire; slew, fanout and clock slew met; setup misses on 93 endpoints of the response network
   * - T8
     - 6b6961e, flow of 42a562a and 7e3fc3a, on P11's views
     - vlsu_top
     - global route, first setup repair; stopped
     - -1.21
     -
     -
     - 5 tiles without capacity
     -
     - wire values fitted to T7's extraction in every stage; after the tree +0.03 ns and skew 0.511 ns on the estimate; global-route estimate -2.18 ns before repair
   * - T7E
     - 6b6961e, T7's route stage, ECO stage of e7da444
     - vlsu_top
     - GDS; full sign-off
     - -0.036
     - -0.036
     - +0.054
     - 0
     - 0
     - 8,122,309 um of wire; every net routed again along its guides; setup misses on 1 endpoint, one fanout buffer at 302.7 fF against 300
   * - T7E2
     - 6b6961e, T7's route stage, ECO stage of bdbd84e
     - vlsu_top
     - GDS; sign-off groups slack, electrical, clocks, routing and antenna
     - +0.108
     - 0
     - +0.047
     - 0
     - 0
     - 8,122,951 um of wire; the ECO without sg13g2_buf_1; flow's reports met
   * - R1
     - 7d80571 to cf6256f, clean clone
     - both levels
     - partition signed off; top to GDS, sign-off ended but for DRC
     - +0.108
     - 0
     - +0.047
     - 0
     - 0
     - ``make signoff`` across sessions; the partition repeats P11 and the top repeats T7E2 byte for byte; every top sign-off group that ended passed, DRC had not ended when the machine was replaced and the build was lost
   * - T9
     - b8d0825, on P11's routed partition
     - vlsu_top
     - global route, setup repair; lost
     - -1.27
     - -62.0
     -
     -
     -
     - partition views with input setup and hold over slew; figures at the end of the tree stage; build lost with the machine
   * - R2
     - b8d0825, clean clone
     - both levels
     - partition signed off; top stopped in the ECO stage (GRT-0703)
     - -0.376
     - -343.8
     - +0.04
     - 0
     -
     - views over slew; partition as P11; ECO repair reached -0.195 ns before the incremental global route stopped
   * - R3
     - 7e3cfd3 to 68949a3, empty build folder
     - both levels
     - partition signed off; top to GDS with the ECO stage, full sign-off
     - -0.539
     - -31.16
     - -0.010
     - 0
     - 0
     - rebuild after the machine was replaced; partition as P11; the top's global route now ends with a full route, the ECO repairs without buffer removal; 8,092,154 um, 74% of the top's core
   * - R4
     - ac1ca28 to aece3bc, empty build folder
     - both levels
     - partition signed off; top to GDS, sign-off with DRC in a run of its own
     - -0.497
     - -35.26
     - +0.037
     - 0
     - 0
     - ECO holds data slew to 0.6 ns (291 buffers, 475 cells resized); antenna, slew and capacitance now met; setup and one port register's skew open; 8,066,187 um
   * - B1
     - 8345487
     - testbench
     - RTL, ten runs
     - 
     - 
     - 
     -
     -
     - workload stalled once in 512 commands
   * - B2
     - c54ede0
     - testbench
     - RTL, ten runs
     - 
     - 
     - 
     -
     -
     - all pass, 8 elements per cycle, load-to-use 7
   * - R5
     - a933d56
     - vlsu_top
     - routed, ECO, GDS; sign-off partly (r5-top-clock-distribution.rst)
     - -0.275
     - -0.68
     - +0.049
     - none
     - 0 (flow)
     - 8,012,593 um of wire, register skew 0.246 ns
   * - R6
     - 4a59c12 to 94f1fef
     - vlsu_top
     - routed, ECO, GDS; sign-off running (r6-top-scrub-slots.rst)
     - +0.101
     - 0
     - +0.045
     - none
     - 0 (flow)
     - 62,537 cells at synthesis; partition sign-off PASS again on R4's layout
   * - R7
     - 01a543c
     - vlsu_part
     - rebuilt from an empty build folder by make signoff, signed off
     - +0.661
     - 0
     - +0.045
     - none
     - 0 (sign-off DRC passes)
     - 61.0% utilization; views from each corner's parasitics; SIGNOFF PASS, 29 groups
   * - R7
     - 01a543c to d03fb89
     - vlsu_top
     - routed; the ECO stage stopped twice, the route stage's database taken as final (TOP_ECO=0), GDS
     - -0.228
     - -1.660
     - -0.070
     - none
     - 0 (flow)
     - 67,382 cells at synthesis; register skew 0.234 ns routed
   * - R8
     - cff0e05 to c1a2f93
     - vlsu_top
     - routed, ECO finished, GDS; sign-off FAIL on slack alone
     - -0.573
     - -88.16
     - +0.065
     - none
     - 0 (sign-off DRC passes)
     - 66,977 cells at synthesis; placement -0.40 ns; register skew 0.175 ns routed
   * - R9
     - b303663 (route), e9698db (sign-off)
     - vlsu_top
     - routed, ECO finished, GDS; sign-off FAIL on one antenna net, slack open at -0.000364 ns on one endpoint
     - -0.0004
     - -0.0004
     - +0.062
     - none
     - 0 (sign-off DRC passes)
     - 67,284 cells at synthesis; placement +0.125 ns; register skew 0.280 ns routed
   * - R10
     - c9ef8cf
     - vlsu_top
     - R9's route, ECO with the last repair on its own extraction, GDS; SIGNOFF PASS at both levels
     - +0.230
     - 0
     - +0.062
     - none
     - 0
     - 3 cells and 8 nets changed by the last repair; antenna net split; stricter antenna deck 2 gates over 220
   * - M4
     - a96e6ad
     - vlsu_top
     - testbench: response-channel monitor and axi_backpressure; two vlsu_regs mutants
     -
     -
     -
     -
     -
     - bench 16 of 16 as committed; 0 of 12 runs pass with either mutant
   * - P12
     - f46c55f
     - vlsu_part
     - diodes beside the SRAM inputs; from an empty build folder to sign-off; SIGNOFF PASS
     - +0.075
     - 0
     - +0.033
     - none
     - 0
     - 767 pin diodes; stricter antenna deck on the partition's GDS: no gate over 200
   * - R11
     - f46c55f
     - vlsu_top
     - rebuilt on P12's partition by make signoff; sign-off stage 29 groups pass (drc in its own stage, PASS)
     - +0.203
     - 0
     - +0.053
     - none
     - 0
     - 8,219,948 um; SIGNOFF PASS in one run of every group (30); trunk rule fails on 5 nets; stricter antenna deck: none over 220
   * - R12
     - 0c19678
     - vlsu_top
     - R11 from global route with the trunk rule on the nets into the partitions' clk pins; trial, not kept
     - -0.138
     - -0.211
     - +0.065
     - none
     - 0
     - 8,189,428 um; sign-off slack FAIL (5 endpoints); trunk rule fails on the one stub only

Records: `P1 and P2, partition placement <p1-p2-partition-placement.rst>`_,
`T1 and T2, top synthesis and placement <t1-t2-top-placement.rst>`_,
`B1 and B2, aligned stream stall <b1-b2-stream-stall.rst>`_,
`M1 to M3, mutants <m1-m3-mutants.rst>`_,
`P3, partition clock tree and global route <p3-partition-clock-tree.rst>`_,
`P4, partition detailed routing <p4-partition-detailed-route.rst>`_,
`P5, partition port registers <p5-partition-port-registers.rst>`_,
`P6, partition routed and signed off <p6-partition-signoff.rst>`_,
`P7, partition with design-rule margins <p7-partition-margins.rst>`_,
`T3, top clock tree and routing <t3-top-clock-tree.rst>`_,
`P8, partition from a clean checkout <p8-partition-clean-build.rst>`_,
`T4, top from a clean checkout <t4-top-clean-build.rst>`_,
`P9, partition with delay cells on the SRAM inputs <p9-partition-macro-hold.rst>`_,
`P10, partition with long nets buffered <p10-partition-long-nets.rst>`_,
`T5, top with setup repaired on global-route parasitics <t5-top-grt-setup-repair.rst>`_,
`P11, partition from a clean checkout with the current flow <p11-partition-clean-checkout.rst>`_,
`T6, top with corner parasitics and an ECO trial <t6-top-eco-trial.rst>`_,
`T7, top with late design-rule and setup repairs at global route <t7-top-late-repairs.rst>`_,
`T7E, T7E2 and T8, the ECO on the routed top and fitted wire values <t7e-t8-top-eco.rst>`_,
`R1, make signoff from a clean clone <r1-clean-clone-signoff.rst>`_,
`T9, the top on views over slew <t9-top-slew-views.rst>`_,
`R2, make signoff with views over slew <r2-clean-clone-table-views.rst>`_,
`R3, rebuild after the machine was replaced <r3-rebuild-grt-overflow.rst>`_,
`R4, rebuild with the ECO's slew limit <r4-rebuild-eco-slew.rst>`_,
`R5, the designed clock distribution <r5-top-clock-distribution.rst>`_,
`R6, scrub slots and the partitions' tree off the pin rows <r6-top-scrub-slots.rst>`_,
`R7, both levels rebuilt on the mended RTL <r7-rtl-mends-rebuild.rst>`_,
`R8, the top rebuilt with an ECO that finishes <r8-top-rebuild-eco.rst>`_,
`R9, the top rebuilt on the registered aged-DMA term <r9-top-retime-rebuild.rst>`_,
`R10, the top's ECO with a last repair on its own extraction <r10-top-eco-last-repair.rst>`_,
`M4, AXI4-Lite response mutants <m4-axi-response-mutants.rst>`_,
`P12, diodes at the partition's SRAM inputs <p12-partition-input-diodes.rst>`_,
`R11, the top rebuilt on P12's partition <r11-top-on-p12-partition.rst>`_,
`R12, the trunk rule on the nets into the partitions' clk pins <r12-top-trunk-rule-trial.rst>`_.
