E1: supply electromigration over the merged grid of run R4
===========================================================

Sign-off's IR analysis sees each level alone. The top's run holds each partition only at its pins, and the
partition's run holds only its own load, so current that the top's TopMetal2 straps pass on through a partition's
TopMetal1 straps and vias appears in neither. ``make em-merged-grid`` (``scripts/em_merged_grid.py``) builds one
resistive grid of the top and its four partitions, from TopMetal2 down to the Metal1 rails, draws each cell's
current where its level's sign-off IR run places it at 1.25 times that run's power, feeds it from the five
TopMetal2 taps of each rail on the north edge, and judges every strap segment and every via against 60% of the
technology LEF's DC limit.

Run E1 read run R4's routed databases and sign-off IR folders (copied aside before the next build)::

    make em-merged-grid EM_MERGED_TOP_DATABASE=build/r4_top/final.odb EM_MERGED_PART_DATABASE=build/r4_part/final.odb \
      EM_MERGED_TOP_IR=build/r4_top/ir_signoff EM_MERGED_PART_IR=build/r4_part/ir_signoff EM_MERGED_LABEL="run R4"

It passed in 114 s (1.35 GB). Each rail draws 189.443 mA. The full table is in ``runs/reports/r4_em_merged_grid.txt``.

.. list-table::
   :header-rows: 1

   * - layer
     - VDD, share of the LEF limit
     - VSS, share of the LEF limit
     - worst place
   * - Metal1
     - 17.6%
     - 28.3%
     - top's rails, VSS at (2,382.7, 684.2)
   * - Via1 to Via4
     - 2.1%
     - 2.3%
     - u_part2's via stacks
   * - Metal4 (partition pins)
     - 8.5%
     - 10.6%
     - u_part0 (VDD), u_part2 (VSS)
   * - Metal5
     - 8.4%
     - 10.3%
     - u_part2
   * - TopVia1
     - 9.1%
     - 10.7%
     - u_part1 (VDD), u_part3 (VSS)
   * - TopMetal1
     - 7.3%
     - 7.6%
     - top, beside the east taps
   * - TopVia2
     - 4.9%
     - 4.3%
     - top
   * - TopMetal2
     - 14.8%
     - 14.6%
     - top, beside the taps at x 3,932.7 (VDD) and 3,944.5 (VSS)

Every layer stays under 60%. The bound that ``signoff/pending`` carried for the partitions' TopMetal1 straps
(55.8%, by reasoning) is replaced by the figure of this run (7.6%), and the row is removed.

The merged grid's worst drop agrees with the two levels' sign-off drops added together and scaled by 1.25: 9.61 mV
against 9.79 mV on VDD (0.982) and 9.67 mV against 9.36 mV on VSS (1.033). The worst nodes lie in the top's own
cells on the south edge, where the partition's drop does not add, so the agreement there says little. Cells inside
the partitions read 21% to 38% more drop than the top's drop at their pins plus the partition's own, which is the
current on the partitions' TopMetal1 straps that neither sign-off run sees. About 15 points of it are likely the
model's: the top's own cells read 1.154 times their sign-off drop, where no partition current adds. The drop map is
``runs/pictures/r4_merged_grid_drop.png``.

``make em-merged-grid-selftest`` passed in 206 s. It rejects a copy with the VDD TopMetal2 strap beside the taps
narrowed from 10 um to 1 um (162% of the limit), a missing voltage file, an unreadable number, a load on no rail, a
tap off the grid, a partition power that no longer matches, and a solve capped at 20 iterations.

Not modelled: each via array is one node at its centre, so the figure per cut is the array's mean; the cells' own
pin shapes are not metal of the grid; 106,397 VDD and 97,608 VSS loads whose pin centre lies just off a rail are
moved onto the nearest rail (within 2 um). The drop agreement is reported, not judged.
