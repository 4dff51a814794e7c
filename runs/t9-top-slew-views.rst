T9: the top on partition views with input setup and hold over slew (lost)
=========================================================================

T9 built the top in a build folder of its own (``make top-grt TOP_BUILD=build/vlsu_top_t9
PART_VIEWS=build/vlsu_part_views_t9``) on views that commit b8d0825's ``flow/vlsu_part/abstract.tcl`` wrote from
P11's routed partition: input setup and hold as tables over the slew at each pin, in place of single values taken at
a buf_4 drive. Synthesis equalled T7's netlist. The figures below were read from the stage logs while the run went
on; the machine was replaced before global route ended, and the build folder and its logs were lost with it.

.. list-table::
   :header-rows: 1

   * - stage
     - T9, views over slew (ns)
     - T6, single-value views (ns)
   * - end of placement
     - WNS -0.73, TNS -16.8
     - WNS -0.61, TNS -48.4
   * - start of the tree stage's repair
     - WNS -3.593 on 763 endpoints
     - not kept
   * - end of the tree stage
     - WNS -1.27, TNS -62.0; worst endpoint ``u_part3/req_row[5]`` at -1.156 ns, which repair left unchanged
     - WNS -0.64, TNS -54.7
   * - global route, setup repair
     - about -0.2 ns (``u_lane_agen.e1_group[13]``) when the run was lost
     - not comparable (T6 ran the earlier global-route stage)

What it shows: the tables make the paths into the partitions longer where the top drives a pin with a slow edge,
and the tree stage's repair left one such endpoint 1.156 ns short. Whether the later stages close it was not seen.
Run R2, ``make signoff`` from a clean clone at commit b8d0825 or later, builds the same top again and carries it to
GDS and sign-off; its paths into the partitions are to be read there. No figure of T9 stands in the README.
