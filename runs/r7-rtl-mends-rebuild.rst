R7: both levels rebuilt on the mended RTL and per-corner partition views
=========================================================================

Four RTL defects and one flow defect changed what was laid out, so both levels were built again from an empty
build folder (the machine had been replaced) with ``make signoff``.

Changes
-------

- ``vlsu_regs`` (daf8c39): ``inject_taken`` comes a cycle after the injection, so a taken pulse in the cycle after
  an ECC_INJECT write belonged to the earlier mask and disarmed the new one. Test ``inject_rearm`` sweeps a
  one-lane store over -12 to +12 cycles from the register write; before the mend, offset 0 gave mask 0x38 on the
  first store, ECC_INJECT 0x0000_0031 and no mask on the second. The counter and overflow clears were checked for
  the same race: a clear keeps the events of its own cycle and a lost record wins over an overflow clear.
- ``vlsu_top`` (daf8c39): the partitions register their reset at the pin and reset synchronously, while the top's
  registers took the synchronized reset a cycle earlier. With ``rst_n`` low at one edge, the partitions' pin
  registers handed credits and responses from before the reset to the freshly reset top. The top's registers now
  take the reset through one more flop (``u_core_reset_stage``), so both levels reset at the same edges; the reset
  reaches the ports at the third edge. Test ``short_core_reset``: before the mend the RTL's assertions
  ``head_response_first`` and ``no_overflow`` fired, and with assertions off the vector port took three loads,
  returned none and stopped, or loads returned wrong data.
- ``vlsu_top`` and ``vlsu_regs`` (daf8c39): the control registers on ``clk`` took ``ctl_rst_n`` through a second
  synchronizer on ``clk``. They now take the control domain's one synchronized reset. Test
  ``short_control_reset``: before the mend, a one-edge pulse between ``ctl_clk`` edges left CTRL 0x2, SCRUB_INTERVAL
  0x3FF, ECC_INJECT 0 and the log's record (ERR_STATUS 0x101).
- ``vlsu_error_collect`` (daf8c39, e55a413, 01a543c): double records queue in 16 shared entries in arrival order,
  in place of one slot per bank half. Test ``double_log``: before the mend, a strided load of eight double errors
  in bank 5, half 1 gave ERR_STATUS 0x503 (five records and overflow), and an indexed load lost three as well.
- ``mk/part.mk`` (daf8c39): each corner's partition view reads that corner's parasitics (``final_rc_slow.spef``,
  ``final_rc_fast.spef``, nominal for typ) in place of the nominal ``final.spef`` at every corner.
- Testbench model (ba0bf70): a core reset now leaves every value that an element could hold before each dropped
  write; ``reset_core`` failed at seeds outside the signed-off set (6, 14, 20, 40 of 1 to 40) on a value that
  dropping two writes leaves.

Per-corner views
----------------

On the routed partition, the view's clock-tree arcs from the corner parasitics against the nominal ones (the same
database, ``flow/vlsu_part/abstract.tcl`` with ``SPEF=final.spef`` in a scratch folder)::

    corner  min_clock_tree_path (two arcs)   nominal SPEF
    slow    1.53437, 1.58782 ns               1.50621, 1.55867 ns
    fast    0.68358, 0.70831 ns               0.69706, 0.72420 ns

The input setup arc of ``req_wdata[5]`` at slow moved by 20 ps (-0.557 against -0.537 ns at the lowest slew).

Top placement and the collector
-------------------------------

The first top build on daf8c39 placed at -1.146 ns (TNS -107 ns), the second on e55a413 at -1.658 ns (TNS -496 ns)
and its tree stage read -2.22 ns (TNS -874 ns). R6 had placed at -0.219 ns. As a control, the RTL of 12281ae was
synthesized and placed by the same flow on the same partition views in a scratch folder: +0.228 ns. The failing
paths of the new builds ran from ``u_dma_port.main_beat`` through the vector grant into E1 and the partitions'
write data, through strings of ``rebuffer`` cells, and 130 endpoints failed inside the collector. The collector
first computed each double's rank among those of its cycle behind its event register, and then selected an entry
for each arrival; alone at the slow corner with ideal wires its worst path had 0.53 ns to spare (2.80 ns in the
collector of 12281ae). With the rank and count taken ahead of the event register (01a543c) it has 2.87 ns, and the
top placed at +0.041 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - R6
     - R7
   * - partition, routed (flow's reports, slow and fast)
     - R4's layout
     - setup +0.661 ns, hold +0.045 ns
   * - partition sign-off
     - SIGNOFF PASS, 29 groups
     - SIGNOFF PASS, 29 groups (RTL of 01a543c), 21 min at -j 4
   * - top synthesis
     - 62,537 cells
     - 67,382 cells
   * - top placement, setup at slow (ideal clocks)
     - -0.219 ns
     - +0.041 ns, hold +0.250 ns
   * - tree stage: register skew, slow (estimate)
     - 0.278 ns
     - 0.265 ns (7,710 pins)
   * - tree stage: partitions against the registers' mean
     - -0.045 ns
     - -0.052 ns
   * - after the tree stage
     - +0.01 ns
     - -0.12 ns (TNS -0.50 ns), hold +0.08 ns
   * - global route, end of stage
     - -0.17 ns, TNS -0.84, no overflow, 1 h 56
     - no overflow; 47 min (the final full route 18 min, one trunk net lost its rule there, GRT-0273)
   * - detailed route
     - 0 violations
     - 0 violations, no antenna net, 8,297,956 um, 63 min
   * - routed, before the ECO (extracted, slow and fast)
     - -0.144 ns, TNS -0.409, hold +0.021
     - -0.228 ns, TNS -1.661, hold +0.047

The global-route stage ended at -3.53 ns (TNS -8.75 ns) on its own parasitics after its last full route, where the
placement estimate of the same database read -0.05 ns; the routed extraction read -0.228 ns, so the difference lay
in the global routes that the detailed router did not follow.

The first ECO run (646 cells new or resized, 1,491 nets changed, 11 endpoints repaired to +0.078 ns in its
estimate) stopped in the incremental global route of every net with GRT-0232, and ``make signoff`` ended there,
with every stage of the routed top skipped. The ECO now keeps the guides of that route when it ends congested
(d03fb89), as the global-route stage's repairs do, and ``make signoff`` was started again from the route stage's
database.

The second ECO run routed every net again along the congested guides to no violation (21 iterations), found 40
nets over the antenna ratio, and its first antenna round stopped in ``detailed_route`` with DRT-0352 (input route
guides are congested). Its routed database before the antenna rounds is kept in the build folder
(``6_eco_routed.odb``) and was not signed off. For this session's verdict ``make signoff TOP_ECO=0`` took the route
stage's database as the final one (``flow/vlsu_top/final.tcl``), so the ECO's repairs are not in the layout.

Routed top, flow's final reports (route stage's extraction at each corner's scale)::

    mode func corner slow   worst slack max -0.228  tns max -1.660  worst slack min -0.085
    mode func corner fast   worst slack max  2.573  tns max  0.000  worst slack min -0.070
    setup: u_lane_agen.u_data_gate.u_cell_copy_7/GATE -0.23, u_part1/req_wdata[46] -0.12, u_part1/req_wdata[45] -0.12,
           u_load_buffer.head_need[57] -0.09
    hold:  u_ctl_reset.u_stage1/D -0.07 (ctl_rst_n into the control reset synchronizer)

    registers clk    slow  pins  7710  insertion min 3.639 mean 3.754 max 3.873 ns  skew 0.234 ns
    u_part0..3       -0.007, -0.001, +0.005, -0.006 ns against the top's clk mean
    tree cells 3164, nets on the trunk rule 1575

Sign-off
--------

``make signoff TOP_ECO=0`` (commit d03fb89), stages from ``build/signoff/stages.tsv``: partition sign-off 1,339 s,
top GDS 317 s, top DRC without the extra rules 1,304 s, top sign-off 1,717 s, top scan simulation 2,131 s.

- ``vlsu_part``: SIGNOFF PASS, 29 groups (``runs/reports/r7_signoff_part.txt``). Scan shift, electromigration and
  trunk rule pass; the floorplan check fails at 61.0% utilization, as before.
- ``vlsu_top``: SIGNOFF FAIL (``runs/reports/r7_signoff_top.txt``). 26 groups pass, LVS, IR (0.574%), antenna,
  equivalence, rtl, gate-level runs (24 of 24), bench, coverage (100%, 99.3%) and mutants (28 of 30, 20 of 20)
  among them, and DRC passes in its own run (``runs/reports/r7_signoff_top_drc.txt``). Failed::

    slack       setup -0.2281 ns, u_dma_port.main_beat[18] to u_lane_agen.u_data_gate.u_cell_copy_7/GATE, 39 endpoints
                hold -0.08547 ns at slow, -0.0705 ns at fast, ctl_rst_n to u_ctl_reset.u_stage1/D, 1 endpoint
    electrical  slew 2.794 ns (at most 2.507) on u_xbar_req.credit_in[2]; 607.9 fF (at most 600) on place35574/X
    clocks      slew 191.95 ps (at most 150) at typical on u_dma_port.skid_beat[148]/CLK, 1 of 8,139 pins

  Each of these was in the ECO's reach (its estimate +0.078 ns, 675 slew misses repaired to 0.6 ns, that clock
  buffer upsized), and the ECO stage did not finish. The hold miss on ``ctl_rst_n`` is a port path that the ECO
  session leaves out of hold repair (it cuts hold into the ``ctl_clk`` registers).
- Own checks on the routed top: check-clocks PASS (register skew 0.234 ns, partitions within 0.007 ns); memory BIST
  on the netlists PASS (10,265 cycles) with its fault run; four-state check on the netlist PASS; floorplan check
  PASS; electromigration and the merged grid PASS (VSS Metal1 16.9% at worst); scan shift PASS; trunk rule FAIL on
  one net (``clknet_3_0_0_clkbuf_region2_registers_out``, 3.90 um on Metal2); flat timing FAIL (setup -0.228 ns on
  41 endpoints, into the partitions -0.223 ns; hold -0.022 ns at slow and -0.033 ns at fast on the ``ctl_rst_n``
  path).

The routed top of R7 (``python3 flow/vlsu_top/picture.py build/vlsu_top/final.def``):

.. image:: pictures/vlsu_top_routed_r7.png

Open
----

The ECO stage must finish on this layout: its global route of every net needs room (or a route of the changed nets
only that leaves no net open), and its antenna rounds need guides the detailed router accepts. The
``ctl_rst_n`` hold miss needs hold repair on that port path. Not run on R7: the kit's extra DRC rules.

After the run, CI's four-state check (Icarus) could not elaborate the collector's procedural entry loop, so that
loop became a generate loop with the same function. The bench passes 16 of 16 and ``make xprop`` passes on the new
text; the R7 layout was built from 01a543c and has not been checked against it.
