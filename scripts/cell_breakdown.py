import argparse
import collections
import fnmatch
import os
import re
import shlex
import sys

import odb

parser = argparse.ArgumentParser(
    prog="openroad -exit -no_splash -no_init -threads 2 -python scripts/cell_breakdown.py",
    description="cell counts and areas of routed databases by unit and by kind, as reStructuredText")
parser.add_argument("databases", nargs="+", help="routed .odb files, one section each")
parser.add_argument("--run", required=True, help="run that built the databases, named in the output")
parser.add_argument("--out", required=True, help="reStructuredText file to write")
parser.add_argument("--max-unassigned", type=float, default=0.001,
                    help="largest share of a level's cells left without a unit (default 0.001)")
parser.add_argument("--pin-unit", action="append", default=[], metavar="PATTERN=UNIT",
                    help="macro pins (instance/pin, wildcards allowed) that count as cells of UNIT")
args = parser.parse_args()
pin_units = []
for text in args.pin_unit:
    pattern, separator, unit = text.partition("=")
    if not separator or not pattern or not unit:
        parser.error("--pin-unit takes PATTERN=UNIT, not %s" % text)
    pin_units.append((pattern, unit))

# kit cell families
LOGIC = {
    "a21o", "a21oi", "a221oi", "a22oi", "and2", "and3", "and4", "inv", "mux2", "mux4", "nand2", "nand2b",
    "nand3", "nand3b", "nand4", "nor2", "nor2b", "nor3", "nor4", "o21ai", "or2", "or3", "or4", "xnor2", "xor2",
    "dfrbp", "dfrbpq", "sdfrbp", "sdfrbpq", "sdfbbp", "dlhq", "dlhr", "dlhrq", "dllr", "dllrq",
}
LATCHES = {"dlhq", "dlhr", "dlhrq", "dllr", "dllrq"}
BUFFERS = {"buf"}
DELAYS = {"dlygate4sd1", "dlygate4sd2", "dlygate4sd3"}
CLOCK_GATES = {"slgcp", "lgcp"}
TIES = {"tiehi", "tielo"}
ANTENNAS = {"antennanp"}
FILLERS = {"fill", "decap"}

# flow cell names
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkdelay|delaybuf)_")
CLOCK_PREFIX = re.compile(r"^(clkbuf|clkload|clkdelay|delaybuf)_(leaf_|regs_|trunk_)?([0-9]+_)*_?(f_)?")
HOLD_NAME = re.compile(r"^(hold|macro_hold_)[0-9]+$")
REPAIR_NAME = re.compile(r"^(place|rebuffer|wire|fanout|load_slew|split|max_cap|max_length|input|output)[0-9]+$")
LOCKUP_NAME = re.compile(r"^scan_lockup_[0-9]+$")
SYNTH_NAME = re.compile(r"^_[0-9]+_$")
INSTANCE = re.compile(r"^u_[A-Za-z0-9_]+$")

# The kit cells inside vlsu_clock_gate, vlsu_sync and vlsu_reset_sync carry these names. Their wrapper instance
# is no unit of its own, so its cells count in the unit that holds the wrapper.
WRAPPED_CELLS = {"u_cell", "u_stage1", "u_stage2", "u_bypass"}

# Nets with more pins than this (scan enable, resets, test mode) are left out when cells are assigned through
# their neighbours, because they tie every unit to every other.
MAX_NET_PINS = 64

KINDS = ["logic", "synthesis buffers", "scan", "clock tree", "repair buffers", "hold and delay"]
PHYSICAL = ["antenna", "filler", "tap"]


def fail(message):
    print("cell_breakdown: FAIL " + message)
    sys.exit(1)


def family(master):
    name = master.getName()
    match = re.match(r"^sg13g2_([a-z0-9]+?)(_[0-9]+)?$", name)
    return match.group(1) if match else None


def split_name(name):
    hierarchy = re.split(r"(?<!\\)/", name)
    leaf = hierarchy.pop()
    embedded = CLOCK_PREFIX.sub("", leaf) if CLOCK_NAME.match(leaf) else None
    if embedded is not None and embedded.startswith("u_"):
        parts = re.split(r"[/.]", embedded.replace("\\", "").split("$")[0])
    else:
        parts = re.split(r"\.", leaf.replace("\\", "").split("$")[0])
    leaf = parts.pop()
    return hierarchy + parts, leaf


def unit_parts(parts, wrappers):
    unit = []
    for part in parts:
        if not INSTANCE.match(part) or tuple(unit + [part]) in wrappers:
            break
        unit.append(part)
    return tuple(unit)


def select_source(inst, ports):
    # follows a mux's select back through buffers and inverters to a port
    net = inst.findITerm("S").getNet()
    for _ in range(8):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getName() in ports:
                return bterm.getName()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or family(drivers[0].getMaster()) not in BUFFERS | {"inv"}:
            return None
        net = drivers[0].findITerm("A").getNet()
    return None


def number(value):
    return "{:,}".format(value)


def area_text(value):
    return "{:,.0f}".format(value)


def percent(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "0.0%"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return lines + [""]


def breakdown(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail("cannot read %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail("%s holds no design" % path)
    block = db.getChip().getBlock()
    level = block.getName()
    dbu = block.getDbUnitsPerMicron()

    def area(master):
        return master.getWidth() * master.getHeight() / float(dbu * dbu)

    # kinds
    ports = {bterm.getName() for bterm in block.getBTerms()}
    cells = []
    macros = []
    physical = collections.Counter()
    physical_area = collections.Counter()
    unknown = collections.Counter()
    scan_flops = 0
    scan_cells = collections.Counter()
    scan_extra = 0.0
    kind_of = {}
    logic_area = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        cell_family = family(master)
        short = re.split(r"(?<!\\)/", inst.getName())[-1]
        if cell_family in FILLERS or master.getType() == "CORE_SPACER":
            kind = "filler"
        elif cell_family in ANTENNAS or master.getType() == "CORE_ANTENNACELL":
            kind = "antenna"
        elif master.getType() == "CORE_WELLTAP":
            kind = "tap"
        elif cell_family in TIES:
            kind = "tie"
        elif cell_family in CLOCK_GATES or CLOCK_NAME.match(short):
            kind = "clock tree"
        elif cell_family in DELAYS or HOLD_NAME.match(short):
            kind = "hold and delay"
        elif REPAIR_NAME.match(short):
            kind = "repair buffers"
        elif cell_family in LATCHES and LOCKUP_NAME.match(short):
            kind = "scan"
            scan_cells["latch"] += 1
        elif cell_family == "mux2" and select_source(inst, ports) == "test_mode":
            kind = "scan"
            scan_cells["mux"] += 1
        elif cell_family in BUFFERS:
            kind = "synthesis buffers"
        elif cell_family in LOGIC:
            kind = "logic"
        else:
            unknown[master.getName()] += 1
            continue
        if kind in PHYSICAL:
            physical[kind] += 1
            physical_area[kind] += area(master)
            continue
        kind_of[inst] = kind
        cells.append(inst)

        # A scan flop counts as logic at the area of its plain flop, and the rest of its area counts as scan.
        if kind == "logic" and cell_family.startswith("sdf"):
            plain = db.findMaster(master.getName().replace("sg13g2_sdf", "sg13g2_df"))
            if plain is None:
                unknown[master.getName() + " (no plain flop)"] += 1
                continue
            scan_flops += 1
            scan_extra += area(master) - area(plain)
            logic_area[inst] = area(plain)
    if unknown:
        fail("%s: cells of masters that have no kind: %s" % (
            level, ", ".join("%s (%d)" % item for item in sorted(unknown.items()))))

    # units by name
    parsed = {inst: split_name(inst.getName()) for inst in cells}
    wrappers = {tuple(parts) for parts, leaf in parsed.values() if leaf in WRAPPED_CELLS and parts}
    hierarchical = any(parts for parts, leaf in parsed.values() if SYNTH_NAME.match(leaf))
    unit_of = {}
    named = {}
    for inst in cells:
        parts, leaf = parsed[inst]
        unit = "/".join(unit_parts(parts, wrappers)) or level
        short = re.split(r"(?<!\\)/", inst.getName())[-1]
        if "$" in inst.getName() or leaf in WRAPPED_CELLS or (CLOCK_NAME.match(short) and unit != level):
            named[inst] = unit
        if hierarchical or unit != level or inst in named:
            unit_of[inst] = unit
    direct = set(unit_of)

    # neighbours
    neighbours = collections.defaultdict(set)
    pin_votes = collections.defaultdict(collections.Counter)
    anchored = collections.Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        members = [inst for inst in (iterm.getInst() for iterm in net.getITerms()) if inst in kind_of]
        if not members or len(members) > MAX_NET_PINS:
            continue
        for inst in members:
            neighbours[inst].update(member for member in members if member is not inst)

        # pins of macros that stand for a unit
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().isBlock():
                pin = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
                for pattern, unit in pin_units:
                    if fnmatch.fnmatchcase(pin, pattern):
                        anchored[pattern] += 1
                        for inst in members:
                            pin_votes[inst][unit] += 1
                        break
    for pattern, unit in pin_units:
        holders = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern.split("/")[0])]
        if holders and not anchored[pattern]:
            fail("%s: no pin of %s matches %s" % (level, holders[0].getName(), pattern))

    # units by neighbours
    # A cell without a unit takes the unit of the nearest cells that have one, counted in steps across nets.
    # Where several units are equally near, the one with most such neighbours wins.
    def spread(units):
        votes = collections.defaultdict(collections.Counter)
        for inst, count in pin_votes.items():
            if inst not in units:
                votes[inst].update(count)
        frontier = set(units)
        while frontier or votes:
            for inst in frontier:
                for other in neighbours[inst]:
                    if other not in units:
                        votes[other][units[inst]] += 1
            frontier = set()
            for inst, count in votes.items():
                best = max(count.values())
                units[inst] = min(unit for unit, value in count.items() if value == best)
                frontier.add(inst)
            votes = collections.defaultdict(collections.Counter)
        return units

    spread(unit_of)
    agreement = None
    if hierarchical:
        # The same search on this netlist, with only the names a flat netlist keeps, shows how often it finds
        # the unit that the hierarchy gives.
        flat = spread(dict(named))
        searched = [inst for inst in cells if inst not in named and kind_of[inst] != "tie"]
        agreement = (sum(1 for inst in searched if flat.get(inst) == unit_of[inst]), len(searched))

    # cells that reach only ports belong to the level itself
    for inst in cells:
        if inst not in unit_of and not neighbours[inst]:
            if any(iterm.getNet() is not None and iterm.getNet().getBTerms() for iterm in inst.getITerms()):
                unit_of[inst] = level
    unassigned = [inst for inst in cells if inst not in unit_of]
    limit = args.max_unassigned * len(cells)
    if len(unassigned) > limit:
        fail("%s: %d of %d cells have no unit (at most %d), %s" % (
            level, len(unassigned), len(cells), limit,
            ", ".join(inst.getName() for inst in unassigned[:10])))

    # totals
    counts = collections.defaultdict(collections.Counter)
    areas = collections.Counter()
    indirect = collections.Counter()
    kind_count = collections.Counter()
    kind_area = collections.Counter()
    for inst in cells:
        unit = unit_of.get(inst, "unassigned")
        kind = kind_of[inst]
        counts[unit][kind] += 1
        kind_count[kind] += 1
        kind_area[kind] += logic_area.get(inst, area(inst.getMaster()))
        if kind == "tie":
            continue
        areas[unit] += area(inst.getMaster())
        if inst not in direct:
            indirect[unit] += 1
    kind_area["scan"] += scan_extra
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / float(dbu * dbu)
    row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / float(dbu * dbu)
    macro_area = sum(area(inst.getMaster()) for inst in macros)
    cell_area = sum(areas.values())
    placed_area = cell_area + kind_area["tie"]
    total_cells = sum(kind_count[kind] for kind in KINDS)
    total_indirect = sum(indirect.values())

    # text
    lines = [level, "-" * len(level), ""]
    macro_count = collections.Counter(inst.getMaster().getName() for inst in macros)
    macro_text = ", ".join("%d ``%s``" % (count, name) for name, count in sorted(macro_count.items()))
    lines.append(
        "Run %s's routed ``%s`` holds %s cells of %s um2. Besides them it holds %s tie cells, %s antenna cells, %s "
        "filler cells and %s macros (%s). Cells, tie cells and macros fill %s of the core (%s um2), and cells and "
        "tie cells fill %s of the rows (%s um2)." % (
            args.run, level, number(total_cells), area_text(cell_area), number(kind_count["tie"]),
            number(physical["antenna"]), number(physical["filler"]), number(len(macros)), macro_text or "none",
            percent(placed_area + macro_area, core_area), area_text(core_area),
            percent(placed_area, row_area), area_text(row_area)))
    inner = [(count, results[name]) for name, count in sorted(macro_count.items()) if name in results]
    if inner:
        lines[-1] += " With the cells of its %s, the design holds %s cells and %s tie cells." % (
            " and ".join("%d ``%s``" % (count, result["level"]) for count, result in inner),
            number(total_cells + sum(count * result["cells"] for count, result in inner)),
            number(kind_count["tie"] + sum(count * result["tie"] for count, result in inner)))
    lines.append("")
    if hierarchical:
        lines.append(
            "The netlist keeps the hierarchy. Run on it with only the names that a flat netlist keeps, the search "
            "by neighbours finds the unit of the hierarchy for %s of the %s cells that it has to place (%s)." % (
                number(agreement[0]), number(agreement[1]), percent(agreement[0], agreement[1])))
    else:
        lines.append(
            "The netlist is flat, and %s of the %s cells (%s) took their unit from their neighbours. A unit "
            "without registers has no row unless it owns macro pins, because its gates join the units they "
            "feed." % (number(total_indirect), number(total_cells), percent(total_indirect, total_cells)))
        pins = ["%s pins ``%s`` as cells of ``%s``" % (number(anchored[pattern]), pattern, unit)
                for pattern, unit in pin_units if anchored[pattern]]
        if pins:
            lines[-1] += " In the search the macro pins count as cells of a unit, the %s." % (
                ", the ".join(pins[:-1]) + " and the " + pins[-1] if len(pins) > 1 else pins[0])
    lines.append("")

    # by unit
    header = ["unit"] + KINDS + ["cells", "area (um2)", "by neighbours", "tie cells"]
    rows = []
    for unit in sorted(counts, key=lambda unit: (unit != level, unit == "unassigned", unit)):
        cells_here = sum(counts[unit][kind] for kind in KINDS)
        row = ["``%s``" % unit if unit != level else "``%s`` itself" % level]
        row += [number(counts[unit][kind]) for kind in KINDS]
        row += [number(cells_here), area_text(areas[unit]), percent(indirect[unit], cells_here),
                number(counts[unit]["tie"])]
        rows.append(row)
    row = ["total"] + [number(kind_count[kind]) for kind in KINDS]
    row += [number(total_cells), area_text(cell_area), percent(total_indirect, total_cells), number(kind_count["tie"])]
    lines += table(header, rows + [row])

    # by kind
    rows = []
    for kind in KINDS:
        rows.append([kind, number(kind_count[kind]), area_text(kind_area[kind]), percent(kind_area[kind], cell_area)])
    rows.append(["cells", number(total_cells), area_text(cell_area), percent(cell_area, cell_area)])
    rows.append(["tie", number(kind_count["tie"]), area_text(kind_area["tie"]), ""])
    for kind in PHYSICAL:
        rows.append([kind, number(physical[kind]), area_text(physical_area[kind]), ""])
    for name, count in sorted(macro_count.items()):
        total = sum(area(inst.getMaster()) for inst in macros if inst.getMaster().getName() == name)
        rows.append(["``%s``" % name, number(count), area_text(total), ""])
    lines += table(["kind", "cells", "area (um2)", "share of the cell area"], rows)
    others = []
    if scan_cells["latch"]:
        others.append("%s lockup latches" % number(scan_cells["latch"]))
    if scan_cells["mux"]:
        others.append("%s muxes on ``test_mode``" % number(scan_cells["mux"]))
    lines.append(
        "The %s scan flops count as logic at the area of their plain flops. The remaining %s um2 of the scan flops "
        "is in the scan row%s." % (
            number(scan_flops), area_text(scan_extra),
            ", together with " + " and ".join(others) if others else ", which holds no cell of its own"))
    lines.append("")
    if unassigned:
        lines.append("%s cells have no unit and stand in the row ``unassigned``." % number(len(unassigned)))
        lines.append("")

    print("cell_breakdown %s: %d cells, %d by neighbours, %d unassigned, %d tie, %d antenna, %d filler, "
          "utilization %s" % (level, total_cells, total_indirect, len(unassigned), kind_count["tie"],
                              physical["antenna"], physical["filler"], percent(placed_area + macro_area, core_area)))
    results[level] = {"level": level, "cells": total_cells, "tie": kind_count["tie"]}
    return lines


# document
results = {}
sections = [breakdown(path) for path in args.databases]
command = " ".join(shlex.quote(word) for word in ["scripts/cell_breakdown.py"] + sys.argv[1:])
lines = [".. Generated by scripts/cell_breakdown.py from run %s's routed databases. Edit the script, not this "
         "file." % args.run, "   openroad -exit -no_splash -no_init -threads 2 -python " + command, ""]
title = "Cell budget, run %s" % args.run
lines += [title, "=" * len(title), ""]
lines.append(
    "The cell budget of Johor-VLSU is counted here on the routed databases of run %s. Every standard cell of a "
    "level is counted once, by its unit (the RTL module instance) and by its kind." % args.run)
lines.append("")
lines.append(
    "Logic is what synthesis mapped, and synthesis buffers are the buffers it left in. Scan is the area that the "
    "scan flops take beyond plain flops, with the lockup latches and the muxes on ``test_mode``. Clock tree cells "
    "are the clock buffers, clock delay buffers and clock gates. Repair buffers come from placement and timing "
    "repair (``place``, ``rebuffer``, ``wire``, ``fanout``, ``load_slew``, ``split``, ``max_cap``, ``max_length``) "
    "and include the port buffers (``input``, ``output``). Hold and delay cells are the ``hold`` cells and the "
    "delay gates. Tie, antenna and filler cells are counted apart from the cells. A cell whose master has no kind "
    "stops the count, and so do cells without a unit above %.1f%% of a level's cells." % (100 * args.max_unassigned))
lines.append("")
lines.append(
    "Where the netlist keeps the hierarchy, a cell's name gives its unit. In a flat netlist only registers, kit "
    "cells and the cells named after them (tie cells, clock buffers, copies of clock gates) keep a unit in their "
    "names, and every other cell takes the unit of its nearest such neighbours, counted in steps across nets of at "
    "most %d pins. Where several units are equally near, the one with most neighbours wins. Modules that synthesis "
    "flattened, and wrappers of kit cells, count in the unit that holds them." % MAX_NET_PINS)
lines.append("")
for section in sections:
    lines += section
with open(args.out + ".part", "w") as file:
    file.write("\n".join(lines).rstrip() + "\n")
os.replace(args.out + ".part", args.out)
