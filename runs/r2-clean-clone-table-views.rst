R2: make signoff from a clean clone with views over slew (stopped in the top's ECO stage)
==========================================================================================

R2 ran the stages of ``make signoff`` one after another in a clone at commit b8d0825 with an empty build folder.

* Partition: ``make part-gds`` 07:28 to 08:00, views 08:01, then ``signoff run signoff/vlsu_part.toml --record -j 4``::

      SIGNOFF PASS vlsu_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

  with setup +0.473 ns, hold +0.040 ns, 29.32 mW, 1,468,000 um of wire, as P11.
* Top: ``make top-gds`` 08:01 to 10:26 reached the ECO stage. Global route ended with no overflow and setup -0.22 ns,
  hold +0.04 ns on the estimate; detailed routing ended with no antenna violation. The ECO stage read setup -0.376 ns
  on 105 endpoints (worst ``u_part3/req_wdata[123]``), repaired it to -0.195 ns (worst the gate pin of
  ``u_cmd_port.u_main_gate.u_cell_copy_8``), and then stopped in the incremental global route (``flow/vlsu_top/eco.tcl``
  line 160)::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  The top has no final database, GDS or sign-off in R2, and the own checks that need it failed. The cause of
  GRT-0703 was not traced. Against R1 (single-value views), the paths into the partitions now start the ECO 0.13 ns
  worse, as T9 showed at the tree stage.
