import re
import sys

import odb

USAGE = "usage: openroad -exit -python scripts/check_floorplan.py top|part DATABASE"

# targets
# The partition's core is sized for 52% with cells and macros, so a floorplan must lie within 2 points of it.
# Placement adds port and repair buffers, so a placed partition may lie from 50% to 60%. The top's strip is
# held below 60% so that the crossbar can route. The partition's aspect is its core's, the top's its die's.
LEVELS = {
    "top": {
        "max_layer": "TopMetal1",
        "chains": 8,
        "keepout_um": 10.0,
        "aspect": (2.0, 0.1),
        "strip_utilization": 0.60,
    },
    "part": {
        "max_layer": "Metal5",
        "chains": 4,
        "keepout_um": 20.0,
        "aspect": (1.3, 0.1),
        "utilization": (0.52, 0.50, 0.54, 0.60),
    },
}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


def um(value):
    return value / dbu


def overlaps(a, b, margin=0):
    return (a.xMin() < b.xMax() + margin and b.xMin() < a.xMax() + margin
            and a.yMin() < b.yMax() + margin and b.yMin() < a.yMax() + margin)


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins or pins[0].getPlacementStatus() == "NONE":
        return None
    return pins[0].getBoxes()[0]


def edge_of(box):
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def centre_x(box):
    return (box.xMin() + box.xMax()) / 2


if len(sys.argv) != 3 or sys.argv[1] not in LEVELS:
    print(USAGE)
    sys.exit(2)
level = sys.argv[1]
target = LEVELS[level]

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[2])
if db.getChip() is None:
    print("FAIL cannot read " + sys.argv[2])
    sys.exit(1)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = block.getInsts()
macros = sorted([inst for inst in insts if inst.getMaster().isBlock()], key=lambda inst: inst.getBBox().xMin())
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
signal_ports = {name: bterm for name, bterm in ports.items() if bterm.getSigType() not in ("POWER", "GROUND")}
print("check_floorplan %s %s: %d macros, %d cells, %d ports" % (level, sys.argv[2], len(macros), len(cells), len(ports)))

# routing layers
max_level = block.getMaxRoutingLayer()
if max_level < 1:
    fail("the database carries no routing layer setting (set_routing_layers)")
else:
    layer = tech.findRoutingLayer(max_level)
    if layer.getName() != target["max_layer"]:
        fail("signals route up to %s, and the target is %s" % (layer.getName(), target["max_layer"]))
    note("signal routing up to %s" % layer.getName())
    for name, bterm in signal_ports.items():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > max_level:
                    fail("pin %s is on %s, above the top routing layer" % (name, box.getTechLayer().getName()))

# outline
outline = die if level == "top" else core
width = um(outline.xMax() - outline.xMin())
height = um(outline.yMax() - outline.yMin())
aspect, tolerance = target["aspect"]
ratio = width / height if level == "top" else height / width
note("%s %.2f x %.2f um, aspect %.3f (target %.2f within %.2f)" % (
    "die" if level == "top" else "core", width, height, ratio, aspect, tolerance))
if abs(ratio - aspect) > tolerance:
    fail("aspect %.3f is outside %.2f within %.2f" % (ratio, aspect, tolerance))

# macros
# Macros are never rotated. At the top every partition is R0. In the partition the data macro on the south
# edge is MX with its pins facing north, and every other macro is R0 with its pins facing south.
for inst in macros:
    if not inst.isPlaced():
        fail("macro %s is not placed" % inst.getName())
if level == "top":
    parts = [inst for inst in macros if inst.getMaster().getName() == "vlsu_part"]
    if len(parts) != 4:
        fail("expected four vlsu_part instances, found %d" % len(parts))
    for index, inst in enumerate(parts):
        if inst.getOrient() != "R0":
            fail("partition %s is %s, and must be R0" % (inst.getName(), inst.getOrient()))
        if inst.getName() != "u_part%d" % index:
            fail("partition %s is at position %d from the west, and u_part%d belongs there" % (inst.getName(), index, index))
        if inst.getBBox().yMax() != parts[0].getBBox().yMax() or core.yMax() - inst.getBBox().yMax() > dbu:
            fail("partition %s is not on the north edge of the core" % inst.getName())
    for west, east in zip(parts, parts[1:]):
        channel = um(east.getBBox().xMin() - west.getBBox().xMax())
        if channel > 30.0 + 1e-6 or channel < 0:
            fail("channel between %s and %s is %.2f um, and at most 30 um is allowed" % (west.getName(), east.getName(), channel))
else:
    data = [inst for inst in macros if inst.getMaster().getName() == "RM_IHPSG13_1P_512x64_c2_bm_bist"]
    check = [inst for inst in macros if inst.getMaster().getName() == "RM_IHPSG13_1P_512x16_c2_bm_bist"]
    if len(data) != 2 or len(check) != 2:
        fail("expected two data and two check macros, found %d and %d" % (len(data), len(check)))
    south = min(data, key=lambda inst: inst.getBBox().yMin()) if data else None
    for inst in macros:
        expected = "MX" if inst is south else "R0"
        if inst.getOrient() != expected:
            fail("macro %s is %s, and must be %s" % (inst.getName(), inst.getOrient(), expected))
for inst in macros:
    note("macro %s %s at (%.2f, %.2f)" % (inst.getName(), inst.getOrient(), um(inst.getBBox().xMin()), um(inst.getBBox().yMin())))

# keep-outs
keepout = int(round(target["keepout_um"] * dbu))
near = 0
for inst in cells:
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro in macros:
        if overlaps(box, macro.getBBox(), keepout):
            near += 1
            if near <= 5:
                fail("cell %s lies within %.0f um of macro %s" % (inst.getName(), target["keepout_um"], macro.getName()))
if near > 5:
    fail("%d cells in all lie within the keep-out of a macro" % near)
if level == "top" and macros:
    strip_top = min(inst.getBBox().yMin() for inst in macros) - keepout
    above = [inst for inst in cells if inst.isPlaced() and inst.getBBox().yMax() > strip_top]
    if above:
        fail("%d cells lie above the strip, in a channel or beside a partition, %s first" % (len(above), above[0].getName()))

# utilization
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"))
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
core_area = core.dx() * core.dy()
placed = any(inst.isPlaced() for inst in cells)
if "utilization" in target:
    goal, low, floorplan_high, placed_high = target["utilization"]
    high = placed_high if placed else floorplan_high
    utilization = (cell_area + macro_area) / core_area
    note("utilization %.1f%% at the %s (target %.0f%%, from %.0f%% to %.0f%%)" % (
        100 * utilization, "placement" if placed else "floorplan", 100 * goal, 100 * low, 100 * high))
    if not low - 1e-9 <= utilization <= high + 1e-9:
        fail("utilization %.1f%% is outside %.0f%% to %.0f%%" % (100 * utilization, 100 * low, 100 * high))
if "strip_utilization" in target:
    row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    if row_area == 0:
        fail("the top has no rows")
    else:
        utilization = cell_area / row_area
        note("strip utilization %.1f%% (at most %.0f%%)" % (100 * utilization, 100 * target["strip_utilization"]))
        if utilization > target["strip_utilization"]:
            fail("strip utilization %.1f%% is above %.0f%%" % (100 * utilization, 100 * target["strip_utilization"]))

# pin sides
unplaced = [name for name, bterm in signal_ports.items() if pin_box(bterm) is None]
if unplaced:
    fail("%d pins have no place, %s first" % (len(unplaced), sorted(unplaced)[0]))
sides = {name: edge_of(pin_box(bterm)) for name, bterm in signal_ports.items() if pin_box(bterm) is not None}
x = {name: centre_x(pin_box(bterm)) for name, bterm in signal_ports.items() if pin_box(bterm) is not None}


def expect_side(names, side):
    wrong = [name for name in names if sides.get(name) != side]
    if wrong:
        fail("%d pins are off the %s edge, %s first (%s)" % (len(wrong), side, wrong[0], sides.get(wrong[0])))


def bits(name, start, count):
    return ["%s[%d]" % (name, index) for index in range(start, start + count)]


if level == "top":
    south = [name for name in signal_ports if name.startswith(("vec_", "dma_"))]
    east = [name for name in signal_ports if name not in south]
    expect_side(south, "south")
    expect_side(east, "east")
    lanes = []
    for lane in range(8):
        store = bits("vec_st_data", 32 * lane, 32) + bits("vec_st_strb", 4 * lane, 4) + bits("vec_cmd_index", 16 * lane, 16)
        load = bits("vec_ld_data", 32 * lane, 32) + ["vec_ld_fault[%d]" % lane]
        names = [name for name in store + load + ["vec_cmd_mask[%d]" % lane] if name in x]
        if len(names) != 86:
            fail("lane %d has %d placed pins, and 86 are expected" % (lane, len(names)))
            continue
        lanes.append((min(x[name] for name in names), max(x[name] for name in names)))
        order = sorted(names, key=lambda name: x[name])
        position = {name: index for index, name in enumerate(order)}
        for bit in range(32):
            a = "vec_st_data[%d]" % (32 * lane + bit)
            b = "vec_ld_data[%d]" % (32 * lane + bit)
            if abs(position[a] - position[b]) != 1:
                fail("lane %d: %s and %s are not next to each other" % (lane, a, b))
                break
        if len(parts) == 4:
            part = parts[lane // 2].getBBox()
            if lanes[-1][0] < part.xMin() or lanes[-1][1] > part.xMax():
                fail("lane %d pins leave the span of %s" % (lane, parts[lane // 2].getName()))
    for (west_min, west_max), (east_min, east_max) in zip(lanes, lanes[1:]):
        if west_max >= east_min:
            fail("vector lanes are not in order from west to east")
            break
    if len(lanes) == 8:
        command = [name for name in south if name.startswith("vec_") and not re.match(
            r"vec_(st_data|st_strb|cmd_index|cmd_mask|ld_data|ld_fault)\[", name)]
        if any(x[name] >= lanes[0][0] for name in command if name in x):
            fail("command control pins are not all west of lane 0")
        dma = [name for name in south if name.startswith("dma_")]
        if any(x[name] <= lanes[7][1] for name in dma if name in x):
            fail("DMA pins are not all east of lane 7")
    for name in ("VDD", "VSS"):
        bterm = ports.get(name)
        taps = [pin for pin in bterm.getBPins()] if bterm else []
        north = [pin for pin in taps if pin.getBoxes()[0].getTechLayer().getName() == "TopMetal2"
                 and pin.getBoxes()[0].yMin() > die.yMax() - (die.yMax() - die.yMin()) // 20]
        note("%s taps on TopMetal2 along the north edge: %d" % (name, len(north)))
        if len(north) != 5:
            fail("%s has %d taps on TopMetal2 along the north edge, and five are expected" % (name, len(north)))
else:
    expect_side(list(signal_ports), "south")
    data = [inst for inst in macros if inst.getMaster().getName() == "RM_IHPSG13_1P_512x64_c2_bm_bist"]
    if data:
        corridor = min(data, key=lambda inst: inst.getBBox().yMin()).getBBox().xMax()
        west = [name for name in x if x[name] < corridor]
        if west:
            fail("%d pins lie west of the corridor beside bank 1's data macro, %s first" % (len(west), sorted(west)[0]))
    for name in ("VDD", "VSS"):
        bterm = ports.get(name)
        layers = {box.getTechLayer().getName() for pin in (bterm.getBPins() if bterm else []) for box in pin.getBoxes()}
        if layers != {"TopMetal1"}:
            fail("%s pins are on %s, and TopMetal1 is expected" % (name, sorted(layers) or "no layer"))

# scan
# Before stitching the chains are only their ports, declared in the RTL. The top's chains are stitched by its own
# script, which records nothing in the database's DFT section, so they are traced through the netlist: from each
# scan_in port to the one scan input (a flop's SCD, a lockup latch's D, a partition's scan_in pin or a scan_out
# port) that each stage's output reaches through buffers, delay cells and inverters. A partition's scan_in[k]
# continues at its scan_out[k].
SCAN_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)")


def scan_successors(net):
    """Scan inputs reachable from net through buffers: (kind, object)."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and re.match(r"scan_out\[\d+\]$", bterm.getName()):
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if inst.getMaster().isBlock():
                if re.match(r"scan_in\[\d+\]$", pin):
                    found.append(("block", iterm))
            elif pin == "SCD" or (pin == "D" and "dllrq" in master):
                found.append(("cell", iterm))
            elif SCAN_THROUGH.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def trace_chains(count):
    """[(flops, end)] for each stitched chain, or [] when no scan_in port reaches a scan input."""
    traced = []
    for index in range(count):
        bterm = block.findBTerm("scan_in[%d]" % index)
        net = bterm.getNet() if bterm else None
        flops, end, steps = 0, None, 0
        while net is not None and steps < 100000:
            steps += 1
            found = scan_successors(net)
            if len(found) != 1:
                end = "%d scan inputs after %s" % (len(found), net.getName())
                break
            kind, item = found[0]
            if kind == "port":
                end = item.getName()
                break
            inst = item.getInst()
            if kind == "block":
                out = inst.findITerm(item.getMTerm().getName().replace("scan_in", "scan_out"))
                net = out.getNet() if out else None
                continue
            if "dllrq" not in inst.getMaster().getName():
                flops += 1
            q = inst.findITerm("Q")
            net = q.getNet() if q else None
        if flops == 0 and end is not None and end.startswith("0 scan inputs"):
            continue
        traced.append((flops, end or "no end"))
    # unstitched: the RTL's own scan wiring reaches no scan_out port
    if not any(end.startswith("scan_out") for _, end in traced):
        return []
    return traced


traced = []
chains = list(block.getDft().getScanChains())
if chains:
    note("scan chains: %d" % len(chains))
    if len(chains) != target["chains"]:
        fail("%d scan chains, and %d are expected" % (len(chains), target["chains"]))
else:
    traced = trace_chains(target["chains"])
if not chains and traced:
    lengths = [length for length, _ in traced]
    note("scan chains traced through the netlist: %d, %d to %d flops (partitions' chains count as one stage each)"
         % (len(traced), min(lengths), max(lengths)))
    ends = [end for _, end in traced]
    if ends != ["scan_out[%d]" % i for i in range(target["chains"])]:
        fail("scan chains end at %s" % ends)
    if max(lengths) > 1.1 * min(lengths):
        fail("scan chains differ in length by more than 10%%: %d to %d flops" % (min(lengths), max(lengths)))
elif not chains:
    expected = ["scan_en", "test_mode"] + bits("scan_in", 0, target["chains"]) + bits("scan_out", 0, target["chains"])
    missing = [name for name in expected if name not in ports]
    extra = [name for name in ports if re.match(r"scan_(in|out)\[(\d+)\]", name)
             and int(re.match(r"scan_(in|out)\[(\d+)\]", name).group(2)) >= target["chains"]]
    note("scan chains not stitched yet; scan ports present: %s" % ("no" if missing else "yes"))
    if missing or extra:
        fail("scan ports do not make %d chains: missing %s, extra %s" % (target["chains"], missing, extra))

if failures:
    print("check_floorplan %s: FAIL (%d)" % (level, len(failures)))
    sys.exit(1)
print("check_floorplan %s: PASS" % level)
