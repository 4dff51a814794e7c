"""Minimum metal area along the partitions' edges in the top's merged GDS.

Usage: $PYTHON_EXE scripts/check_edge_min_area.py TOP.gds [BAND_UM]

The kit's rules M1.d (0.09 um2) and M2.d to M5.d (0.144 um2) are checked on
the merged metal of the full layout, partitions included, in a band of
BAND_UM (default 20) on either side of every edge of every vlsu_part
instance. Shapes are read from the whole hierarchy within a window that
reaches 10 um beyond the band, and a merged polygon is judged only when it
lies inside that window, so that clipping makes no small pieces.

This stands in for the DRC check's M4.d markers at the top: the sign-off
tool reads the partitions from a reduced copy of their GDS whose edge strip
keeps wires but drops vias that reach past it, so wire ends beside such a
via come out under the minimum area there (README, "Sign-off").

Exits 1 on any polygon under the minimum area, 2 on a missing input.
"""

import sys

import klayout.db as db

LAYERS = {
    "Metal1": ((8, 0), 0.09),
    "Metal2": ((10, 0), 0.144),
    "Metal3": ((30, 0), 0.144),
    "Metal4": ((50, 0), 0.144),
    "Metal5": ((67, 0), 0.144),
}
PARTITION = "vlsu_part"
WINDOW_EXTRA_UM = 10.0


def strips(box, band):
    """Four strips of width 2*band centred on the edges of box (um)."""
    left, bottom, right, top = box.left, box.bottom, box.right, box.top
    return {
        "south": db.DBox(left - band, bottom - band, right + band, bottom + band),
        "north": db.DBox(left - band, top - band, right + band, top + band),
        "west": db.DBox(left - band, bottom - band, left + band, top + band),
        "east": db.DBox(right - band, bottom - band, right + band, top + band),
    }


def main():
    if len(sys.argv) < 2:
        print("usage: check_edge_min_area.py TOP.gds [BAND_UM]")
        return 2
    band = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except RuntimeError as error:
        print(f"cannot read {sys.argv[1]}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"expected one top cell, found {len(tops)}")
        return 2
    top = tops[0]
    part = layout.cell(PARTITION)
    if part is None:
        print(f"no cell {PARTITION} in {sys.argv[1]}")
        return 2
    dbu = layout.dbu
    instances = [inst for inst in top.each_inst() if inst.cell_index == part.cell_index()]
    if not instances:
        print(f"no instance of {PARTITION} in {top.name}")
        return 2

    failures = []
    judged = 0
    for name, ((number, datatype), minimum) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"layer {name} ({number}/{datatype}) is missing")
            return 2
        limit = minimum / (dbu * dbu)
        for inst in instances:
            for side, strip in strips(inst.dbbox(), band).items():
                window = strip.enlarged(WINDOW_EXTRA_UM, WINDOW_EXTRA_UM)
                window_i = window.to_itype(dbu)
                region = db.Region(top.begin_shapes_rec_touching(index, window))
                region.merge()
                inner = db.Region(strip.to_itype(dbu))
                for polygon in region.interacting(inner).each():
                    box = polygon.bbox()
                    if not window_i.contains(box.p1) or not window_i.contains(box.p2) or \
                       box.left <= window_i.left or box.right >= window_i.right or \
                       box.bottom <= window_i.bottom or box.top >= window_i.top:
                        continue
                    judged += 1
                    if polygon.area() < limit:
                        failures.append((name, minimum, polygon.area() * dbu * dbu, polygon.bbox().to_dtype(dbu),
                                         side, inst.dbbox()))
    # a polygon at a corner lies in two strips
    unique = {(f[0], str(f[3])): f for f in failures}
    for name, minimum, area, box, side, part_box in sorted(unique.values(), key=lambda f: (f[0], f[3].left, f[3].bottom)):
        print(f"FAIL {name} area {area:.4f} um2 < {minimum} at {box} ({side} edge of the partition at {part_box.p1})")
    print(f"edge min-area: {judged} polygons judged on {len(LAYERS)} layers within {band} um of "
          f"{len(instances)} partitions' edges, {len(unique)} under the minimum")
    if judged == 0:
        print("nothing was judged")
        return 1
    return 1 if unique else 0


if __name__ == "__main__":
    sys.exit(main())
