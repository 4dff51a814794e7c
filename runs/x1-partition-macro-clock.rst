X1: the partition's SRAMs clocked ahead of their registers
=========================================================

The routed partition of run R4 fills 61.0% of its core, against the floorplan check's band of 50% to 60%, and 52% at
floorplan. Part of the growth is 833 delay cells, 318 of them put ahead of SRAM inputs by ``pad_macro_inputs`` for
the macros' 0.96 ns input hold. The tree builder holds the macros level with the registers (2.11 to 2.14 ns at the
slow corner) by a chain of ten ``sg13g2_buf_16`` ahead of each bank's macro leaf buffer. X1 tried to meet the hold
with an earlier macro clock instead. Each run started from a copy of R4's placed database and ran copies of the
partition's tree and global-route stages at 4 threads, in ``build/exp_part_macroclk``; the committed flow was not
changed.

Each nanosecond of earlier macro clock at the slow corner gains about 0.41 ns of hold at the fast corner, where
hold binds, and costs a full nanosecond of setup on the paths into the macros. Three attempts:

- A1: after the tree, each macro leaf buffer moves ahead of its chain and the 20 delay buffers go. The macros are
  clocked 0.93 ns earlier. Global route ends at -0.005 ns, on write paths that start at the queues' read pointers,
  which already start R4's worst sign-off setup path (+0.473 ns).
- A2: seven of the ten buffers bypassed (about 0.65 ns). ``pad_macro_inputs`` still needs 285 delay cells, and the
  write paths keep +0.020 ns. Worse than A1 on every figure.
- A3: A1, and the six ungated registers with a path into a macro input under 1.2 ns of setup slack (the read
  pointers) move to the macros' early tap too. Only A3 was routed (54 minutes, no violation, no antenna net).

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - A1
     - A2
     - A3
   * - delay cells after the tree
     - 367
     - 197
     - 190
     - 277
   * - delay cells at global route, all and from ``pad_macro_inputs``
     - 833, 318
     - 397, 72
     - 485, 285
     - 495, 85
   * - standard-cell area at global route (um2)
     - 475,113
     - 467,587
     - 469,358
     - 469,443
   * - utilization after the tree and at global route
     - 59.40%, 60.97%
     - 59.12%, 60.44%
     - 59.13%, 60.56%
     - 59.21%, 60.57%
   * - worst setup at global route, slow (ns)
     - +0.536
     - -0.005
     - +0.020
     - +0.363
   * - read paths from ``A_DOUT``, setup at global route (ns)
     - 0.98
     - 1.95
     - 1.70
     - 2.00

Routed, A3 against R4: setup +0.664 ns (+0.661), hold +0.008 ns (+0.045) at the fast corner on a path that one of
the early read pointers starts, read paths 2.02 ns (1.02), and ``check_floorplan.py part`` reads 60.6% (61.0%), its
only failure. The register skew reads 1.259 ns with the six early registers counted (0.251 without them).

A3 saves 338 delay cells but not the point of utilization: the rest of the growth is 878 to 919 buffers on long
nets at global route and hold repair between registers, which the macro clock does not touch. Its hold margin
(+0.008 ns) is thin against sign-off, which read R4's hold 0.005 ns worse than the flow. A3 was not signed off, and
no views, GDS, scan simulation or trunk check were made from it, so the committed partition stays R4's. A3's change
to the tree stage is kept in ``runs/reports/x1_partition_macro_clock_a3.diff``; its hunks that take the paths from
``PART_FLOW`` and ``PART_BUILD`` and set 4 threads in ``grt.tcl`` and ``route.tcl`` belong to the experiment only.
