P6: partition routed, GDS and full sign-off
===========================================

P6 took ``vlsu_part`` from the synthesized netlist to GDS on commit 9ed7760 (four threads up to the clock tree, six
for global and detailed routing), with the port buffers and pin spread of P5. It is the first partition with a full
sign-off run, and the partition's views for the top are written from it (``make part-views``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - setup +0.505 ns (func, slow, ideal clocks), hold -0.096 ns at macro pins before the tree
   * - clock tree
     - 1,735 tree cells, 817 trunk nets on the double rule, skew 0.232 ns slow and 0.154 ns fast
   * - global route
     - 0 overflow after 50 extra iterations, setup -0.17 ns (TNS -0.38), hold +0.05 ns after repair
   * - detailed route
     - 0 violations after 10 iterations, 1,445,599 um; 35 antenna nets, 0 after two repair rounds
   * - routed
     - 59% utilization (``report_design_area``), 59.2% in the floorplan check

Repair on the routed wires
--------------------------

A repair stage on the routed database was tried after routing. It read the routed SPEF, repaired design rules,
setup and hold, legalized, took the wires off the 32 nets whose pins changed and routed again. Timing came out at
-0.013 ns on one endpoint, but sign-off found 372 clock nets open, all of them on the trunk rule:

::

    FAIL  routing      4 of 10 items passed
          fail opens: 372 of 22078 signal nets open: clk (port clk on Metal4 at 919.680 0.300 um does not reach
          clkbuf_0_clk/A), ...
    FAIL  lvs          10 of 11 items passed
          fail opens: 372 opens: clknet_1_1_1_clk is in 3 pieces, ...
    [WARNING RCX-0114] Net 69 clk does not start from an iterm or a bterm.

The routed database before that stage passes sign-off's routing and LVS checks, so the stage was taken out, and the
final database is the routed one as it is. The repair also ran on wire-load models (EST-0027), because the SPEF that
it read does not feed the resizer's estimates. Why the router broke the trunks is not known yet.

Sign-off
--------

``signoff run signoff/vlsu_part.toml --record`` on the routed database. The failures by class:

.. list-table::
   :header-rows: 1

   * - class
     - items
     - cause
   * - output setup (func, mbist, slow)
     - 4 of 211 ports, worst -0.859 ns (``rsp_rdata[67]``), 2.318 ns in all
     - bank 1's ``rsp_rdata`` registers drive their port buffer and bank 1's write-back multiplexer 400 to 450 fF
       away on a single-strength flop
   * - capacitance (every mode, all corners)
     - 4 pins, worst 452.4 fF against 300 fF (``u_bank1/rsp_rdata[3]$_DFF_P_/Q``)
     - the same registers
   * - slew (every mode, slow)
     - 15 pins, worst 2.875 ns against 2.507 ns (``output8696/A``)
     - the loads of the same nets
   * - hold (func, shift, mbist, fast)
     - 1 endpoint, -0.0019 ns (``u_bank0/rsp_rdata[0]`` to the data macro's ``A_DIN[0]``)
     - hold margin 0.05 ns at global route, eaten by routing

In ``mbist`` mode the collars' compare paths close with +4.14 ns at the slow corner (``e4_data`` to the data
collar's fail register, extracted parasitics, one corner in an sta session). Every other check of the run passed or
had nothing to judge (see the table in ``runs/README.rst`` and
``signoff/pending``). Global-route repair estimated these nets below 300 fF; routed, they grew by half. A design-rule
repair at global route with a capacitance and slew margin is the next change, and it needs the flow from global
routing on.

Own checks on the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through the four chains (``make part-scan-sim``)
     - PASS, 966/966/966/963 flops, 0 wrong, 0 unknown
   * - trunk rule on routed nets (``scripts/check_trunk_rule.py``)
     - PASS, 815 trunk nets, 92,244 um on the rule, 3,622 um of pin stubs of at most 3.78 um
   * - floorplan targets (``scripts/check_floorplan.py part``)
     - PASS, core 1,061.28 x 1,323.00 um (1.247:1), 59.2%
