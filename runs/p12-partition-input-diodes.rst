P12: diodes at the partition's SRAM inputs
==========================================

The kit's antenna deck, made stricter so that a diode protects a gate only from the metal that joins it
(``scripts/antenna_strict.sh``), found on the partition's own GDS of commit 33aff44 one gate over the ratio of 220:
``u_bank1/u_check/u_macro/A_BIST_ADDR[7]``, 221 on Metal4. The gate and the metal behind the pin lie inside the SRAM,
where ``check_antennas`` and ``repair_antennas`` see only the LEF's values. The project ran the stricter deck on the
top's GDS alone (``make check-antenna-strict-top``), where the partition's cells are judged with the top's wires, and
not on the partition's own GDS.

Changes
-------

- ``flow/vlsu_part/diodes.tcl`` and ``flow/vlsu_part/grt.tcl``: a diode beside every macro input, before the first
  global route; after the repairs, which put delay cells ahead of 218 macro inputs, each macro input whose net has no
  diode within 80 um gets one more, inside the incremental global route.
- ``make check-antenna-strict-part``: the stricter deck on ``build/vlsu_part/final.gds``, in the partition's check
  lane of ``make signoff``.
- ``scripts/check_trunk_rule.py``: a diode on a clock net is neither a buffer nor a leaf, so a trunk with a diode
  stays a trunk and is still checked for the double rule.

Trials on the gates behind the input pins
-----------------------------------------

A diode beside each gate that an input pin drives was tried too, and was left out. Each trial routed the tree
stage's database globally (10 congestion iterations, congestion allowed) in a scratch folder; the first run of
``make part-grt`` with diodes at both kinds of input, after the repairs and inside the incremental route, took
``clk`` and four trunks off their rule (GRT-0273) and was stopped.

.. list-table::
   :header-rows: 1

   * - diodes
     - overflow (Metal2 / Metal4 / all)
     - trunks off the rule
     - wire, um
   * - none (tree stage of this flow before the change)
     - 0 / 0 / 0
     - 0
     - 1,846,634
   * - macro inputs only
     - 0 / 0 / 1
     - 0
     - 1,862,056
   * - macro inputs, input pins and their gates
     - 153 / 247 / 412
     - 6 warnings
     - 1,916,107
   * - macro inputs and the gates behind the input pins
     - 86 / 218 / 314
     - 5
     - 1,907,949
   * - gates behind the input pins, placed in the placement stage
     - 83 / 206 / 302
     - 5
     - 1,904,313
   * - the same with the corridor band held to 35% in global placement, and macro inputs
     - 30 / 111 / 143
     - 2
     - 1,888,934

All overflow lay in the rows by the pin corridor (x 750 to 1,070 um, y below 60 um). There the rows are 96% to 98%
full of port buffers and hold delay cells, and the partition's 530 pins on Metal4 along 300 um take the vertical
tracks. A diode for a gate there is legalized 20 to 40 um above it (the gate behind ``req_wdata[110]`` at y 21 um,
its diode at y 51 um), and each such hop crosses the corridor vertically. The 35% band also cost the placement
0.25 ns of setup (+0.159 ns against +0.407 ns at the placement stage). The gates behind the input pins therefore
rely on the diode that the top puts beside each partition input in its strip, which protects them only where the
top's route joins that diode to the pin at or below the layer judged.

Results
-------

The machine had been replaced, so the partition was built from an empty build folder: ``make part-grt`` up to the
tree stage on 33aff44's flow, then the global route of this change (``make part-grt``, ``make part-route``), and
``make signoff`` on commit f46c55f for the rest (its stage table: part-build 183 s, partition sign-off and checks
beside the top's build).

.. list-table::
   :header-rows: 1

   * - stage
     - R7 (as signed off in R10)
     - P12
   * - diodes
     - 28 antenna cells from repair_antennas
     - 514 beside macro inputs before the global route, 253 after the repairs, 36 from repair_antennas; every macro
       input has a diode on its net, 18 of 752 at 80 to 101 um, median 34 um
   * - global route
     - no overflow; setup +0.54 ns after the repairs (P10)
     - no overflow (Metal2 47.3%, Metal3 35.9%), no trunk off its rule; setup +0.04 ns, hold +0.07 ns after the
       second repair
   * - detailed route
     - 0 violations
     - 0 violations, 1,485,796 um, no antenna net
   * - routed, flow's reports (func)
     - setup +0.661 ns slow, hold +0.045 ns fast
     - setup +0.195 ns slow, hold +0.037 ns fast
   * - sign-off (``signoff run signoff/vlsu_part.toml --record``, -j 4, 1,699 s)
     - SIGNOFF PASS, 29 groups; setup +0.473 ns, hold +0.040 ns
     - SIGNOFF PASS, 29 groups; setup +0.075 ns, hold +0.033 ns, IR 0.078%, power 29.9 mW, mutants 90% and 85%
   * - stricter antenna deck on the partition's GDS (``make check-antenna-strict-part``, 3 threads, 445 s)
     - 221 on Metal4 at ``u_bank1/u_check/u_macro/A_BIST_ADDR[7]`` (measured on 33aff44's GDS outside this project)
     - PASS: no gate polygon over 200
   * - trunk rule, floorplan check
     - pass; 61.0% utilization (fails the 50% to 60% band)
     - pass (862 trunks); 61.0% utilization (fails, as before)

The setup margin inside the partition fell from +0.473 ns to +0.075 ns at sign-off. The global route's own report
had read -0.05 ns (TNS -0.37 ns) before the second setup repair, on bank 1's mask inputs after a chain of
fanout buffers from ``u_bank1/u_queue/read_index[0]``. Sign-off's worst setup path (func, slow) runs from the input
port ``scan_in[3]`` to the scan input of ``e2_wdata[77]``, the endpoint that the second repair also ended on; it
ends at a register, not at a macro input. Whether R7 had the same path was not checked (its reports were not kept).
The R7 figure in the antenna row was not measured by this project: R7's partition GDS was not kept on this machine.

The partition's sign-off report is ``runs/reports/p12_signoff_part.txt``.

.. image:: pictures/vlsu_part_routed_p12.png

The routed partition of P12 from its GDS (``scripts/layout_picture.py``, 600 px): the four SRAMs, bank 0's along
the north edge and bank 1's at the west and south, the logic between them and the pin corridor at the south-east.
