R9: top rebuilt on the registered aged-DMA term and the ECC_INJECT armed state
==============================================================================

Commit b303663 changed two units of the top, ``vlsu_regs`` and ``vlsu_xbar_req`` (specification, RTL freeze):
the armed state of ECC_INJECT that the request path sees is the register's state after an injection, and each
bank's aged-DMA term is a flop loaded one cycle ahead, which takes ``u_dma_port.main_beat`` off the path through
the vector grant and ``cmd_take`` that failed R8 by 0.573 ns. The top was synthesized and laid out again with
``make top-route`` on b303663 (its flow files are those of c1a2f93) and then ``make signoff`` on e9698db, which adds
the stricter antenna check as a stage, in the build folder of R8. The partition's sources did not change and its
stages were taken as built. Its corner SPEFs and views were written again, because their rule in ``mk/part.mk``
follows the dates of ``flow/vlsu_top/finish.tcl`` and two scripts, which the new checkout changed; the inputs were
the same.

Bench, coverage and mutants before layout
-----------------------------------------

On b303663: ``signoff run --only design,bench`` passed 16 of 16 items (stream 8, load-to-use 7, unaligned and
stride-2 6.825, DMA write wait 10, read wait 15: the figures of R8); ``--only coverage,mutants`` read 100% of lines
(935 of 935) and 99.35% of branches (459 of 462), and the mutants left the two survivors of R8 (28 of 30, 20 of
20); ``make xprop`` passed.

- The new sweep in ``inject_rearm`` (two one-lane stores taken at consecutive edges, -6 to +12 cycles from the
  ECC_INJECT write) failed on the RTL before b303663: the first store took 0x38 and the second 0x31 at no offset.
  On b303663 this happens at exactly one offset (0).
- The new case in ``latency`` (a one-lane load of bank 5 behind an eight-lane store of bank 7, a DMA word of
  bank 7 offered -2 to +14 cycles from the store) reads 5 cycles from the store's done pulse to the load's data at
  every offset, and the DMA word waits its 8 cycles at one offset. A copy of b303663 with bank 5's new aged term
  comparing ``dma_addr[4]`` as 0, the mutant that had survived the first trial of the change, fails it at offset 0
  (6 cycles).
- CI in a clean clone of e9698db with an empty HOME (``THREADS=3``): 11 passed, 0 failed.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - R8 (cff0e05)
     - R9 (b303663)
   * - top synthesis
     - 66,977 cells
     - 67,284 cells
   * - placement, setup at slow (ideal clocks)
     - -0.40 ns (TNS -19.4 ns)
     - +0.125 ns, hold +0.157 ns at slow and +0.030 ns at fast
   * - end of the tree stage
     - -1.61 ns (TNS -462 ns), hold +0.08 ns
     - +0.10 ns, hold +0.08 ns, 4 min
   * - global route
     - no overflow, 68 min
     - no overflow, 33 min; -0.27 ns (TNS -3.01 ns) on its own parasitics at the end of the stage
   * - detailed route
     - 0 violations, 8,156,229 um, 61 min
     - 0 violations, 8,211,149 um, antenna rounds of 520, 19 and 2 diodes, no antenna net, 60 min
   * - routed, before the ECO (slow and fast)
     - -0.599 ns, TNS -72.7, hold -0.031
     - -0.360 ns, TNS -7.09 (128 endpoints under the 0.3 ns margin), hold +0.012
   * - ECO
     - finished in 67 min, 844 cells new or resized
     - finished in 71 min: 674 cells new or resized, one control-domain delay cell (``u_ctl_reset.u_stage1``,
       -0.157 ns at slow), every net rerouted to 0 violations, antenna rounds of 94, 7 and 2 diodes, one antenna
       net left, no point wire
   * - routed, final (flow's reports)
     - setup -0.573 ns (TNS -88.2 ns), hold +0.065 ns
     - setup -0.000 ns at slow (one endpoint), hold +0.062 ns at fast and +0.234 ns at slow
   * - register skew (routed, slow)
     - 0.175 ns
     - 0.280 ns (limit 0.3); partitions -0.009 to -0.049 ns against the registers' mean

The R8 path class is gone: no endpoint in the load buffer, E1 or the clock-gate enables fails. The ECO's setup
repair (margin 0.3 ns) reached +0.274 ns in its estimate, with 128 endpoints in the margin. What is left is the
write data into the partitions: ``u_lane_agen.e1_group[57]`` through the byte merge of ``vlsu_xbar_req`` and 2.1 ns
of buffered wire to ``u_part3/req_wdata[88]``, at 10.864 ns against 10.864 ns required.

Sign-off
--------

``make signoff`` (e9698db) after ``make top-route``, stages from ``build/signoff/stages.tsv``: partition sign-off
1,115 s, top ECO and GDS 4,573 s, top DRC 1,070 s, top sign-off 1,402 s, top scan simulation 1,715 s and its
self-test 2,359 s, flat timing 995 s, stricter antenna deck 2,628 s.

- ``vlsu_part``: SIGNOFF PASS, 29 groups (setup +0.473 ns, hold +0.040 ns), ``runs/reports/r9_signoff_part.txt``.
  Scan shift, electromigration and the trunk rule pass; the floorplan check fails at 61.0% utilization, as in R7.
- ``vlsu_top``: SIGNOFF FAIL, 27 groups passed (``runs/reports/r9_signoff_top.txt``). Antenna fails on one net,
  ``net38426`` on Metal2 at ``u_cmd_port.skid_cmd[74]/D`` (ratio 234.86 against 200). Slack is open under its
  pending row: setup -0.000364 ns at slow on the one endpoint ``u_part3/req_wdata[88]`` (func and mbist), hold
  +0.062 ns. DRC passes in its own run (``runs/reports/r9_signoff_top_drc.txt``, without the kit's extra rules).
  LVS, equivalence, gate-level runs 24 of 24, electrical, clocks (skew 0.267 ns), IR drop 0.575% (6.89 mV), power
  185.6 mW, coverage 100% and 99.35%, mutants 28 of 30 and 20 of 20 pass. With the pending rows brought up to
  R9 (a row for the antenna net among them), antenna and slack were run again on the same layout
  (``--only antenna,slack --out build/signoff/vlsu_top_r9b``): see the end of this record.
- Own checks on the routed top: check-clocks PASS (register skew 0.280 ns, partitions -0.009 to -0.049 ns against
  the registers' mean); memory BIST on the netlists PASS (10,265 cycles) with its fault run; four-state check on
  the netlist PASS; floorplan check PASS; electromigration and the merged grid PASS; scan shift PASS with its
  self-test; trunk rule FAIL on one net (``clkdelay_179_out``, 4.20 um on Metal2 between a clock buffer and the
  clock gate in the row above, drawn without the rule); flat timing FAIL on setup: -0.104 ns at slow on 2
  endpoints into ``u_part3`` (TNS -0.133 ns), where the views read -0.000364 ns; hold passes at both corners
  (+0.248 ns slow, +0.065 ns fast).
- The stricter antenna stage failed inside ``make signoff`` on a path: klayout's ``report()`` reads a relative
  report path against the deck's folder, so the report was written elsewhere and the reader found none. The
  script now passes absolute paths and fails when klayout writes no report. It was run again by hand on R9's GDS
  (``scripts/antenna_strict.sh build/vlsu_top/final.gds vlsu_top build/vlsu_top/antenna_strict 14``): see the end
  of this record.

A last-repair stage was tried on R9's database outside the build: it read the ECO's database and extraction,
resized one cell on the failing path (``_068080_``, ``sg13g2_a21o_1`` to ``_2``: -0.0004 ns to +0.076 ns in its
estimate), removed the wires of the four nets it changed and routed them again, then ran an antenna round (one
diode). The router reached 0 violations and no antenna net, but 595 nets it had not been given held point wires
(open nets) in the DEF, the failure that T6's trial showed, and the stage stopped on the open-net check. It is not
in the flow. A first attempt, which extracted the database in the same session, stopped in the router on
non-orthogonal wires at pins (DRT-1010).

The routed top of R9 (``PART_VIEWS=build/vlsu_part/views python3 flow/vlsu_top/picture.py build/vlsu_top/final.def``):

.. image:: pictures/vlsu_top_routed_r9.png

Open
----

- One antenna net and one setup endpoint (-0.000364 ns) at the top. Both need a change that the ECO stage makes
  before its full reroute; an ECO that reroutes only the nets it changes leaves others open. The write data into
  the partitions (byte merge and its wire to each partition's pins) is now the top's critical path.
- Flat timing reads that path 0.104 ns short, against 0.000364 ns through the views.
- Trunk rule: one net. Partition floorplan: 61.0%. The kit's extra DRC rules were not run on R9.

Runs after the sign-off
-----------------------

- Sign-off with the pending rows of R9 (``signoff run signoff/vlsu_top.toml --only antenna,slack --out
  build/signoff/vlsu_top_r9b``): antenna OPEN (the same net, 234.86) and slack OPEN (-0.000364 ns), so with every
  other group as in the full run the top stands open, not signed off.
- Stricter antenna deck on R9's GDS (by hand, 14 threads, about 35 min): FAIL, 12 gate polygons over 200 and 4 over
  220: 281.6 on Metal4 at x 4159.6, y 864.8 um, inside ``u_part3``'s outline just above its pin row, as R7's worst
  were, and 235.8 on Metal2 at x 501.0, y 285.3 um in the strip, which is likely the gate of sign-off's antenna net
  (234.86). The others lie at 200.2 to 219.2, the two at 201.9 and 219.2 inside the partition's own cell as in R8.
