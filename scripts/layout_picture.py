"""A small picture of a routed layout from its GDS.

Usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds PICTURE.png [WIDTH_PX]

Each pixel shows how much of its area the top cell's own wires cover on Metal2 to Metal5, one colour a layer
blended over a white ground, with the supply straps of TopMetal1 and TopMetal2 left out so that the signal
routing stays visible. Instances larger than 50 um on a side (macros, partitions) are drawn as dark frames. A
layer drawn at full colour is covered to half or more. The picture is generated and is committed under
runs/pictures with the run that made it.

KLayout's own image export drew every shape's frame, which turned a routed top into a black area at this size.
"""

import struct
import sys
import zlib

import klayout.db as db
import numpy as np

LAYERS = [
    # (gds layer, datatype, colour as RGB, name)
    (10, 0, (0x30, 0x70, 0xe0), "Metal2"),
    (30, 0, (0x20, 0xa0, 0x40), "Metal3"),
    (50, 0, (0xd0, 0x90, 0x20), "Metal4"),
    (67, 0, (0xc0, 0x30, 0x30), "Metal5"),
]
FULL_COVER = 0.5
FRAME_UM = 50.0


def coverage(cell, layer, box, nx, ny):
    """Fraction of each pixel's area covered by the cell's own shapes on one layer."""
    rects = []
    for shape in cell.shapes(layer).each():
        b = shape.bbox()
        rects.append((b.left, b.bottom, b.right, b.top))
    grid = np.zeros((ny + 1, nx + 1))
    if not rects:
        return grid[:ny, :nx]
    r = np.array(rects, dtype=float)
    px = box.width() / nx
    py = box.height() / ny
    x0 = np.clip(((r[:, 0] - box.left) / px).astype(int), 0, nx - 1)
    x1 = np.clip(((r[:, 2] - box.left) / px).astype(int), 0, nx - 1)
    y0 = np.clip(((r[:, 1] - box.bottom) / py).astype(int), 0, ny - 1)
    y1 = np.clip(((r[:, 3] - box.bottom) / py).astype(int), 0, ny - 1)
    area = (r[:, 2] - r[:, 0]) * (r[:, 3] - r[:, 1])
    # each shape's area spread evenly over the pixels that its box touches, by a summed-area table
    share = area / ((x1 - x0 + 1) * (y1 - y0 + 1)) / (px * py)
    np.add.at(grid, (y0, x0), share)
    np.add.at(grid, (y0, x1 + 1), -share)
    np.add.at(grid, (y1 + 1, x0), -share)
    np.add.at(grid, (y1 + 1, x1 + 1), share)
    return grid.cumsum(axis=0).cumsum(axis=1)[:ny, :nx]


def write_png(path, image):
    """Write an RGB image (height x width x 3, uint8) as a PNG, top row first: with a palette where it has at most
    256 colours, else as RGB."""
    height, width, _ = image.shape
    flat = image.reshape(-1, 3)
    colours, index = np.unique(flat, axis=0, return_inverse=True)
    if len(colours) <= 256:
        pixels = index.reshape(height, width).astype(np.uint8)
        colour_type = 3
    else:
        pixels = image
        colour_type = 2
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour_type, 0, 0, 0)))
        if colour_type == 3:
            out.write(chunk(b"PLTE", colours.astype(np.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        print("usage: layout_picture.py LAYOUT.gds PICTURE.png [WIDTH_PX]")
        return 2
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    box = top.bbox()
    if box.empty():
        print("layout_picture: the top cell is empty")
        return 1
    height = max(1, int(round(width * box.height() / box.width())))
    image = np.full((height, width, 3), 255.0)
    drawn = 0
    for number, datatype, colour, name in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"layout_picture: no {name} layer ({number}/{datatype})")
            continue
        raw = coverage(top, index, box, width, height)
        # four steps of cover keep the PNG small
        cover = np.round(np.clip(raw / FULL_COVER, 0.0, 1.0) * 4.0) / 4.0
        alpha = 0.85 * cover[:, :, None]
        image = image * (1.0 - alpha) + np.array(colour, dtype=float) * alpha
        drawn += 1
        print(f"{name}: {raw.mean():.3f} of the area covered")
    if drawn == 0:
        print("layout_picture: no routing layer found")
        return 1
    # frames of large instances
    px = box.width() / width
    py = box.height() / height
    frames = 0
    for inst in top.each_inst():
        b = inst.bbox()
        if b.width() * layout.dbu < FRAME_UM or b.height() * layout.dbu < FRAME_UM:
            continue
        x0 = int(np.clip((b.left - box.left) / px, 0, width - 1))
        x1 = int(np.clip((b.right - box.left) / px, 0, width - 1))
        y0 = int(np.clip((b.bottom - box.bottom) / py, 0, height - 1))
        y1 = int(np.clip((b.top - box.bottom) / py, 0, height - 1))
        image[y0:y1 + 1, [x0, x1]] = 40
        image[[y0, y1], x0:x1 + 1] = 40
        frames += 1
    write_png(sys.argv[2], np.flipud(image).astype(np.uint8))
    print(f"wrote {sys.argv[2]} ({width} x {height} px, {drawn} layers, {frames} frames)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
