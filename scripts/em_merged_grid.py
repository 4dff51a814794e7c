#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import resource
import struct
import subprocess
import sys
import time
import zlib
from collections import defaultdict
from pathlib import Path

# numpy's BLAS would otherwise start a thread per core, which the project's limit of two does not allow
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "2"

import numpy as np  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from em_check import (LIMIT_SHARE, PEAK_SCALE, VOLTAGE_COLUMNS, CheckError, Shapes, read_limits,  # noqa: E402
                      table)

# The ir runs tie the load node of a block's supply pin to each shape of the pin with 1 mOhm, and so does this grid.
TIE_OHMS = 1e-3
LOAD_REACH = 2.0
PAD_SNAP = 0.05
MERGE_OHMS = 1e-6
TRUE_RESIDUAL = 1e-8
ORIENTS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
           "MX": (1, 0, 0, -1), "MY": (-1, 0, 0, 1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}


class Placement:
    """Master coordinates to the coordinates of the level that holds the instance."""

    def __init__(self, name="", orient="R0", x=0.0, y=0.0):
        if orient not in ORIENTS:
            raise CheckError(f"{name}: orientation {orient} is not handled")
        self.name, self.matrix, self.x, self.y = name, ORIENTS[orient], x, y

    def point(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y + self.x, c * x + d * y + self.y

    def box(self, box):
        x0, y0 = self.point(box[0], box[1])
        x1, y1 = self.point(box[2], box[3])
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# inputs

def dump_geometry(jobs):
    """Supply shapes of each (database, stem, log), one openroad run of one thread each, two at a time."""
    script = str(Path(__file__).resolve().parent / "em_merged_grid.tcl")
    running = []
    for database, stem, log in jobs:
        if not Path(database).is_file():
            raise CheckError(f"missing {database}")
        environment = {**os.environ, "DATABASE": str(database), "GEOMETRY": f"{stem}.tsv", "BLOCKS": f"{stem}.blocks",
                       "NETS": "VDD VSS"}
        stream = open(log, "w")
        running.append((database, log, stream, subprocess.Popen(
            ["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", script], env=environment,
            stdout=stream, stderr=subprocess.STDOUT)))
    for database, log, stream, process in running:
        status = process.wait()
        stream.close()
        if status != 0 or re.search(r"^Error|\[ERROR", Path(log).read_text(), re.M):
            raise CheckError(f"the supply shapes of {database} could not be read, see {log}")


def read_blocks(path):
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    design, units, die, blocks, pins = None, None, None, [], defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "design":
                design, units, die = fields[1], float(fields[2]), tuple(float(value) for value in fields[3:7])
                if len(die) != 4:
                    raise ValueError
            elif fields[0] == "block":
                blocks.append({"name": fields[1], "master": fields[2], "orient": fields[3],
                               "origin": (float(fields[4]), float(fields[5])),
                               "box": tuple(float(value) for value in fields[6:10])})
            elif fields[0] == "pin":
                pins[fields[1]].append((fields[2], tuple(float(value) for value in fields[3:7]), fields[7], fields[8]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if design is None:
        raise CheckError(f"{path}: no design line")
    return design, units, die, blocks, pins


def read_shapes(path, nets):
    """Conductors and vias of each net, in the coordinates of the level."""
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    rects = {net: [] for net in nets}
    vias = {net: [] for net in nets}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                kind, net, layer = fields[:3]
                if kind == "cell" or net not in rects:
                    continue
                box = tuple(float(value) for value in fields[3:7])
                if kind == "via":
                    vias[net].append((layer, box, int(fields[7]), fields[8], fields[9]))
                elif kind in ("wire", "pin"):
                    rects[net].append((layer, box, kind, ""))
                elif kind == "macro":
                    rects[net].append((layer, box, kind, fields[7]))
                elif kind != "viametal":
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    for net in nets:
        if not rects[net] or not vias[net]:
            raise CheckError(f"{path}: no wire or no via of {net}")
    return rects, vias


def tcl_list(text, name, path):
    found = re.search(r"^set ::so::" + name + r" (.*)$", text, re.M)
    if not found:
        raise CheckError(f"{path}: no ::so::{name}")
    return found.group(1)


def read_run(ir_dir, net):
    """Instance powers, sheet resistances, sources and supply voltage of one net of an ir run."""
    path = Path(ir_dir) / f"{net}.tcl"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    text = path.read_text()
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', tcl_list(text, "watts", path))
    if not words or len(words) % 2:
        raise CheckError(f"{path}: ::so::watts is not a list of names and powers")
    try:
        watts = {}
        for name, value in zip(words[0::2], words[1::2]):
            watts[name.replace("\\", "")] = float(value)
        ohms_words = re.findall(r'"([^"]*)"', tcl_list(text, "ohms", path))
        ohms = {layer: float(value) for layer, value in zip(ohms_words[0::2], ohms_words[1::2])}
        volts = float(re.findall(r'"([^"]*)"', tcl_list(text, "volts", path))[0])
        sources = []
        for layer, box in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', tcl_list(text, "sources", path)):
            sources.append((layer, tuple(float(value) for value in re.findall(r"-?\d+", box))))
    except (ValueError, IndexError):
        raise CheckError(f"{path}: cannot read the powers, resistances or voltage")
    if not ohms or not sources or volts <= 0:
        raise CheckError(f"{path}: no resistances, no sources or no voltage")
    if not all(math.isfinite(value) and value >= 0 for value in watts.values()):
        raise CheckError(f"{path}: a power is negative or not a number")
    return watts, ohms, sources, volts


def read_voltages(ir_dir, net):
    path = Path(ir_dir) / f"{net}.voltage.csv"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        if missing := [column for column in VOLTAGE_COLUMNS if column not in header]:
            raise CheckError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in VOLTAGE_COLUMNS]
        for number, row in enumerate(reader, 2):
            try:
                instance, terminal, layer, x, y, volts = (row[i] for i in index)
                x, y, volts = float(x), float(y), float(volts)
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
            rows.append((instance.replace("\\", ""), terminal, layer, x, y, volts))
    if not rows:
        raise CheckError(f"{path}: no instance")
    return rows


class Level:
    def __init__(self, name, geometry, blocks, ir_dir, nets):
        self.name = name
        self.design, self.units, self.die, self.blocks, self.block_pins = read_blocks(blocks)
        self.rects, self.vias = read_shapes(geometry, nets)
        self.runs = {net: read_run(ir_dir, net) for net in nets}
        self.voltages = {net: read_voltages(ir_dir, net) for net in nets}

    def signoff_drop(self, net):
        volts = self.runs[net][3]
        values = [row[5] for row in self.voltages[net]]
        return max(values) if net == "VSS" else volts - min(values)


# grid

class Grid:
    """Resistive grid of one net: straps meshed at their vias, loads and joints, plus via pads and load nodes."""

    def __init__(self, net, ohms):
        self.net, self.ohms = net, ohms
        self.rects = []          # layer, box, kind, owner, horizontal, center, width
        self.shapes = Shapes()
        self.keys = {}
        self.node_place = []     # layer, x, y, owner
        self.points = defaultdict(dict)
        self.pads = {}
        self.edges = []          # node, node, ohms, kind, reference
        self.vias = []           # cut, node, node, cuts, box, owner
        self.loads = defaultdict(float)
        self.load_nodes = []     # node, instance, owner
        self.sources = set()
        self.notes = defaultdict(int)

    def node(self, key, layer, x, y, owner):
        found = self.keys.get(key)
        if found is None:
            found = self.keys[key] = len(self.node_place)
            self.node_place.append((layer, x, y, owner))
        return found

    def add_rect(self, layer, box, kind, owner):
        if layer not in self.ohms:
            raise CheckError(f"{layer}: no sheet resistance in the ir run")
        if box[2] - box[0] <= 0 or box[3] - box[1] <= 0:
            raise CheckError(f"{self.net}: {layer} shape {box} of {owner} has no area")
        horizontal = box[2] - box[0] >= box[3] - box[1]
        center = (box[1] + box[3]) / 2 if horizontal else (box[0] + box[2]) / 2
        width = box[3] - box[1] if horizontal else box[2] - box[0]
        index = len(self.rects)
        self.rects.append((layer, box, kind, owner, horizontal, center, width))
        self.shapes.add(layer, box, index)
        return index

    def on_rect(self, index, x, y):
        layer, box, kind, owner, horizontal, center, width = self.rects[index]
        position = min(max(x if horizontal else y, box[0] if horizontal else box[1]), box[2] if horizontal else box[3])
        point = (position, center) if horizontal else (center, position)
        found = self.node(("strap", index, round(position, 4)), layer, *point, owner)
        self.points[index][round(position, 4)] = found
        return found

    def at(self, layer, x, y, owner, pad=False):
        """The node of the conductor under a point, or of the via pad there."""
        inside = self.shapes.at(layer, x, y)
        if inside:
            return self.on_rect(min(index for _, index in inside), x, y)
        if not pad:
            return None
        column, row = round(x / PAD_SNAP), round(y / PAD_SNAP)
        for i in (column - 1, column, column + 1):
            for j in (row - 1, row, row + 1):
                found = self.pads.get((layer, i, j))
                if found is not None and abs(self.node_place[found][1] - x) <= PAD_SNAP \
                        and abs(self.node_place[found][2] - y) <= PAD_SNAP:
                    return found
        found = self.node(("pad", layer, column, row), layer, x, y, owner)
        self.pads[layer, column, row] = found
        self.notes[f"pads on {layer}"] += 1
        return found

    def add_via(self, cut, box, cuts, bottom, top, owner):
        if cut not in self.ohms:
            raise CheckError(f"{cut}: no resistance in the ir run")
        if cuts <= 0:
            raise CheckError(f"{cut} via at {box} of {owner} has no cut")
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        self.vias.append((cut, self.at(bottom, x, y, owner, pad=True), self.at(top, x, y, owner, pad=True),
                          cuts, box, owner))

    def add_tie(self, base, index):
        box = self.rects[index][1]
        self.edges.append((base, self.on_rect(index, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2), TIE_OHMS, "tie", None))

    def join_overlaps(self):
        """Conductors of one layer that overlap are joined where they meet."""
        merges = []
        seen = set()
        for (layer, i, j), entries in self.shapes.bins.items():
            for a in range(len(entries)):
                for b in range(a + 1, len(entries)):
                    first, second = entries[a][1], entries[b][1]
                    pair = (min(first, second), max(first, second))
                    if pair in seen:
                        continue
                    seen.add(pair)
                    one, two = self.rects[pair[0]][1], self.rects[pair[1]][1]
                    x0, y0 = max(one[0], two[0]), max(one[1], two[1])
                    x1, y1 = min(one[2], two[2]), min(one[3], two[3])
                    if x0 > x1 + 1e-4 or y0 > y1 + 1e-4:
                        continue
                    x, y = (x0 + x1) / 2, (y0 + y1) / 2
                    nodes = [self.on_rect(index, x, y) for index in pair]
                    gap = [abs(self.rects[index][5] - (y if self.rects[index][4] else x)) for index in pair]
                    span = max(min(x1 - x0, y1 - y0), min(self.rects[index][6] for index in pair))
                    ohms = self.ohms[layer] * sum(gap) / span
                    if ohms < MERGE_OHMS:
                        merges.append(nodes)
                    else:
                        self.edges.append((nodes[0], nodes[1], ohms, "joint", (layer, span)))
                    self.notes[f"joints on {layer}"] += 1
        return merges

    def finish(self, merges):
        """Join merged nodes, then reduce every strap to its anchors and keep what recovery needs."""
        count = len(self.node_place)
        parent = np.arange(count)

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for a, b in merges:
            ra, rb = root(a), root(b)
            if ra != rb:
                parent[max(ra, rb)] = min(ra, rb)
        self.root = np.array([root(node) for node in range(count)]) if merges else parent

        loads = np.zeros(count)
        for node, amperes in self.loads.items():
            loads[self.root[node]] += amperes
        anchor = np.zeros(count, bool)
        touches = np.zeros(count, int)
        for cut, low, high, cuts, box, owner in self.vias:
            anchor[self.root[low]] = anchor[self.root[high]] = True
            touches[self.root[low]] += 1
            touches[self.root[high]] += 1
        lonely = sum(1 for node in self.pads.values() if touches[self.root[node]] < 2)
        if lonely:
            self.notes["via pads that meet one via only and carry no current"] = lonely
        for a, b, ohms, kind, reference in self.edges:
            anchor[self.root[a]] = anchor[self.root[b]] = True
        for node in self.sources:
            anchor[self.root[node]] = True
        appearances = np.zeros(count, int)
        for index, points in self.points.items():
            for node in set(self.root[list(points.values())]):
                appearances[node] += 1
        anchor |= appearances > 1

        # strap chains between anchors
        reduced, extra, straps = [], np.zeros(count), []
        for index, points in self.points.items():
            layer, box, kind, owner, horizontal, center, width = self.rects[index]
            positions = np.array(sorted(points))
            nodes = self.root[[points[position] for position in positions]]
            ohms = self.ohms[layer] * np.diff(positions) / width
            own = np.where(anchor[nodes], 0.0, loads[nodes])
            marks = np.flatnonzero(anchor[nodes])
            if not len(marks):
                if own.sum() > 0:
                    raise CheckError(f"{self.net}: {layer} shape {box} of {owner} carries load but joins nothing")
                continue
            first, last = marks[0], marks[-1]
            extra[nodes[first]] += own[:first].sum()
            extra[nodes[last]] += own[last + 1:].sum()
            for a, b in zip(marks[:-1], marks[1:]):
                if b == a + 1 and ohms[a] == 0:
                    continue
                resistance = ohms[a:b].sum()
                if resistance <= 0:
                    raise CheckError(f"{self.net}: zero resistance between joints on {layer} {box}")
                along = np.concatenate(([0.0], np.cumsum(ohms[a:b])))[1:-1]
                inner = own[a + 1:b]
                extra[nodes[a]] += (inner * (resistance - along)).sum() / resistance
                extra[nodes[b]] += (inner * along).sum() / resistance
                reduced.append((nodes[a], nodes[b], resistance))
            straps.append((index, positions, nodes, ohms, own, marks))
        self.anchor, self.straps, self.reduced = anchor, straps, reduced
        self.anchor_loads = np.where(anchor, loads, 0.0) + extra

    def solve(self, tolerance, limit, coarse):
        """Drop of every anchor from the sources, by conjugate gradients with a diagonal preconditioner."""
        count = len(self.node_place)
        first, second, conductance = [], [], []
        for a, b, ohms in self.reduced:
            first.append(a), second.append(b), conductance.append(1.0 / ohms)
        for cut, low, high, cuts, box, owner in self.vias:
            first.append(self.root[low]), second.append(self.root[high]), conductance.append(cuts / self.ohms[cut])
        for a, b, ohms, kind, reference in self.edges:
            first.append(self.root[a]), second.append(self.root[b]), conductance.append(1.0 / ohms)
        first, second, conductance = np.array(first), np.array(second), np.array(conductance)
        keep = first != second
        first, second, conductance = first[keep], second[keep], conductance[keep]

        fixed = np.zeros(count, bool)
        fixed[self.root[list(self.sources)]] = True
        used = np.zeros(count, bool)
        used[first] = used[second] = True
        unknown = used & ~fixed
        if np.any(self.anchor_loads[~used & ~fixed] > 0):
            raise CheckError(f"{self.net}: a load sits on a node that joins nothing")

        # every part of the grid must reach a source
        label = np.arange(count)
        while True:
            low = np.minimum(label[first], label[second])
            changed = False
            for side in (first, second):
                before = label.copy()
                np.minimum.at(label, side, low)
                changed |= not np.array_equal(before, label)
            label = label[label]
            if not changed:
                break
        fed = np.zeros(count, bool)
        fed[np.unique(label[fixed])] = True
        floating = used & ~fed[label]
        if floating.any():
            place = self.node_place[int(np.flatnonzero(floating)[0])]
            raise CheckError(f"{self.net}: {floating.sum()} nodes reach no source, first on {place[0]} at "
                             f"({place[1]:.2f}, {place[2]:.2f}) of {place[3]}")

        index = np.full(count, -1)
        index[unknown] = np.arange(unknown.sum())
        size = int(unknown.sum())
        diagonal = np.zeros(size)
        np.add.at(diagonal, index[first[unknown[first]]], conductance[unknown[first]])
        np.add.at(diagonal, index[second[unknown[second]]], conductance[unknown[second]])
        inner = unknown[first] & unknown[second]
        row, column, value = index[first[inner]], index[second[inner]], conductance[inner]
        rhs = self.anchor_loads[unknown]

        def multiply(vector):
            product = diagonal * vector
            product -= np.bincount(row, value * vector[column], size)
            product -= np.bincount(column, value * vector[row], size)
            return product

        # The taps sit on one edge, so the slowest modes of the grid are smooth across the die. A coarse
        # correction over square cells of all layers takes them out, which a diagonal preconditioner alone
        # would leave to thousands of iterations.
        place = np.array([(x, y) for layer, x, y, owner in self.node_place])[unknown]
        cells = np.floor(place / coarse).astype(int)
        cells, cell = np.unique(cells[:, 0] * 1000003 + cells[:, 1], return_inverse=True)
        cell = cell.ravel()
        coarse_matrix = np.zeros((len(cells), len(cells)))
        np.add.at(coarse_matrix, (cell, cell), diagonal)
        np.add.at(coarse_matrix, (cell[row], cell[column]), -value)
        np.add.at(coarse_matrix, (cell[column], cell[row]), -value)
        np.linalg.cholesky(coarse_matrix)
        inverse = np.linalg.inv(coarse_matrix)

        def precondition(vector):
            return vector / diagonal + (inverse @ np.bincount(cell, vector, len(cells)))[cell]

        solution = np.zeros(size)
        residual = rhs.copy()
        scaled = precondition(residual)
        direction = scaled.copy()
        dot = residual @ scaled
        target = tolerance * np.linalg.norm(rhs)
        iterations = 0
        while np.linalg.norm(residual) > target:
            if iterations >= limit:
                raise CheckError(f"{self.net}: the solve did not converge in {limit} iterations, residual "
                                 f"{np.linalg.norm(residual) / np.linalg.norm(rhs):.2e} of the load")
            product = multiply(direction)
            step = dot / (direction @ product)
            solution += step * direction
            residual -= step * product
            scaled = precondition(residual)
            new_dot = residual @ scaled
            direction = scaled + (new_dot / dot) * direction
            dot = new_dot
            iterations += 1
        self.iterations, self.cells = iterations, len(cells)

        # Rounding in the product limits the true residual to about 1e-10 of the load, because some conductances
        # are near 1000 S. The iteration's own residual goes on falling, and the true one is only checked.
        self.residual = float(np.linalg.norm(rhs - multiply(solution)) / np.linalg.norm(rhs))
        if self.residual > TRUE_RESIDUAL:
            raise CheckError(f"{self.net}: the solve ended at a true residual of {self.residual:.2e} of the load, "
                             f"above {TRUE_RESIDUAL:g}")
        drop = np.zeros(count)
        drop[unknown] = solution
        self.drop = drop
        self.size = size
        self.supplied = float(sum(conductance[i] * (drop[first[i]] if fixed[second[i]] else drop[second[i]])
                                  for i in np.flatnonzero(fixed[first] ^ fixed[second])))

    def recover(self):
        """Drop along every strap and current in every segment and via."""
        drop = self.drop
        segments = []
        for index, positions, nodes, ohms, own, marks in self.straps:
            flow = np.zeros(len(ohms))
            first, last = marks[0], marks[-1]
            if first > 0:
                flow[:first] = np.cumsum(own[:first])
                drop[nodes[first - 1::-1]] = drop[nodes[first]] + np.cumsum((flow[:first] * ohms[:first])[::-1])
            if last < len(nodes) - 1:
                tail = np.cumsum(own[last + 1:][::-1])[::-1]
                flow[last:] = tail
                drop[nodes[last + 1:]] = drop[nodes[last]] + np.cumsum(flow[last:] * ohms[last:])
            for a, b in zip(marks[:-1], marks[1:]):
                resistance = ohms[a:b].sum()
                if resistance == 0:
                    continue
                along = np.concatenate(([0.0], np.cumsum(ohms[a:b])))[1:-1]
                inner = own[a + 1:b]
                start = (drop[nodes[b]] - drop[nodes[a]]) / resistance + (inner * (resistance - along)).sum() / resistance
                flow[a:b] = start - np.concatenate(([0.0], np.cumsum(inner)))
                if b > a + 1:
                    drop[nodes[a + 1:b]] = drop[nodes[a]] + np.cumsum(flow[a:b - 1] * ohms[a:b - 1])
            segments.append((index, positions, np.abs(flow)))
        self.segments = segments
        self.via_amperes = np.array([abs(drop[self.root[high]] - drop[self.root[low]]) * cuts / self.ohms[cut]
                                     for cut, low, high, cuts, box, owner in self.vias])
        self.joint_amperes = [(abs(drop[self.root[a]] - drop[self.root[b]]) / ohms, a, b, ohms, reference)
                              for a, b, ohms, kind, reference in self.edges if kind == "joint"]


def build(net, ohms, parts, sources):
    """parts: (owner, placement, level, skipped block masters, load rows). Loads are (row, amperes)."""
    grid = Grid(net, ohms)
    seen = {}
    terminals = defaultdict(list)
    for owner, placement, level, skipped, loads in parts:
        for layer, box, kind, master in level.rects[net]:
            if kind == "macro" and master in skipped:
                continue
            box = placement.box(box)
            key = (layer, tuple(round(value, 4) for value in box))
            if key not in seen:
                seen[key] = grid.add_rect(layer, box, kind, owner)
        masters = {block["name"]: block["master"] for block in level.blocks}
        for layer, box, instance, terminal in level.block_pins[net]:
            if masters.get(instance) in skipped:
                continue
            key = (layer, tuple(round(value, 4) for value in placement.box(box)))
            if key not in seen:
                raise CheckError(f"{net}: pin {terminal} of {instance} in {owner} is not among the supply shapes")
            terminals[owner, instance, terminal].append(seen[key])

    merges = grid.join_overlaps()
    for owner, placement, level, skipped, loads in parts:
        for cut, box, cuts, bottom, top in level.vias[net]:
            grid.add_via(cut, placement.box(box), cuts, bottom, top, owner)

    # loads
    blocks = set()
    for owner, placement, level, skipped, loads in parts:
        blocks |= {(owner, block["name"]) for block in level.blocks}
        for (instance, terminal, layer, x, y, volts), amperes in loads:
            x, y = placement.point(x, y)
            if (owner, instance) in blocks:
                pins = terminals.get((owner, instance, terminal))
                if not pins:
                    raise CheckError(f"{net}: pin {terminal} of block {instance} in {owner} has no shape")
                node = grid.node(("load", owner, instance, terminal), layer, x, y, owner)
                for index in pins:
                    grid.add_tie(node, index)
            else:
                node = grid.at(layer, x, y, owner)
                if node is None:
                    near = grid.shapes.near(layer, x, y, LOAD_REACH)
                    if not near:
                        raise CheckError(f"{net}: {instance} of {owner} at ({x:.3f}, {y:.3f}) lies on no {layer} "
                                         f"shape within {LOAD_REACH:g} um")
                    node = grid.on_rect(near[0], x, y)
                    grid.notes["loads moved onto the nearest rail"] += 1
            grid.loads[node] += amperes
            grid.load_nodes.append((node, instance, owner))

    # sources
    for layer, box in sources:
        found = [index for index in range(len(grid.rects)) if grid.rects[index][0] == layer
                 and grid.rects[index][1][0] <= box[2] and box[0] <= grid.rects[index][1][2]
                 and grid.rects[index][1][1] <= box[3] and box[1] <= grid.rects[index][1][3]]
        if not found:
            raise CheckError(f"{net}: the source {layer} {box} meets no {layer} shape")
        for index in found:
            grid.sources.add(grid.on_rect(index, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            for position, node in grid.points[index].items():
                layer_, x, y, owner = grid.node_place[node]
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    grid.sources.add(node)
    if not grid.sources:
        raise CheckError(f"{net}: no source")
    grid.finish(merges)
    return grid


# judgement

def judge(grid, limits, tables):
    """Every strap segment and every via against the LEF limit, worst first per layer."""
    worst, over = {}, []

    def keep(ratio, layer, kind, owner, place, amperes, size, density):
        entry = (ratio, grid.net, layer, kind, owner, place, amperes, size, density)
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = entry
        if ratio > LIMIT_SHARE:
            over.append(entry)

    for layer in {grid.rects[index][0] for index, positions, flow in grid.segments} | {via[0] for via in grid.vias}:
        if layer in tables:
            raise CheckError(f"{layer}: the LEF gives a table of limits, which this check does not read")
        if layer not in limits:
            raise CheckError(f"{layer} has no DCCURRENTDENSITY in the LEF")

    for index, positions, flow in grid.segments:
        if not len(flow):
            continue
        layer, box, kind, owner, horizontal, center, width = grid.rects[index]
        density = flow * 1e3 / width
        ratio = density / limits[layer]
        for k in (np.flatnonzero(ratio > LIMIT_SHARE) if ratio.max() > LIMIT_SHARE else [int(np.argmax(ratio))]):
            if horizontal:
                place = f"({positions[k]:.2f}, {center:.2f})-({positions[k + 1]:.2f}, {center:.2f})"
            else:
                place = f"({center:.2f}, {positions[k]:.2f})-({center:.2f}, {positions[k + 1]:.2f})"
            keep(ratio[k], layer, "strap" if kind != "macro" else "block pin", owner, place, flow[k], width, density[k])

    for amperes, a, b, ohms, (layer, span) in grid.joint_amperes:
        place = grid.node_place[a]
        density = amperes * 1e3 / span
        keep(density / limits[layer], layer, "joint", place[3], f"({place[1]:.2f}, {place[2]:.2f})", amperes, span,
             density)

    for (cut, low, high, cuts, box, owner), amperes in zip(grid.vias, grid.via_amperes):
        per_cut = amperes * 1e3 / cuts
        keep(per_cut / limits[cut], cut, "via", owner, f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})",
             amperes, cuts, per_cut)
    return worst, over


def drops(grid):
    """Worst drop over all nodes, and over the load nodes of each owner."""
    drop = grid.drop
    node = int(np.argmax(drop))
    worst_node = (float(drop[node]), grid.node_place[node])
    by_owner = {}
    for load, instance, owner in grid.load_nodes:
        value = float(drop[grid.root[load]])
        if owner not in by_owner or value > by_owner[owner][0]:
            by_owner[owner] = (value, instance, grid.node_place[load])
    return worst_node, by_owner


# picture

def write_png(path, pixels, comment):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1", "replace"))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(values):
    """Dark blue through green and yellow to red."""
    stops = np.array([[20, 30, 120], [30, 120, 220], [40, 180, 90], [240, 220, 40], [220, 40, 30]], float)
    position = np.clip(values, 0, 1) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def drop_map(grids, die, outlines, taps, path, step, comment):
    """One panel per net, the worst drop in each pixel, each panel scaled to its own worst drop."""
    width, height = int(math.ceil(die[0] / step)), int(math.ceil(die[1] / step))
    panels = []
    for grid in grids:
        image = np.full((height, width), -1.0)
        place = np.array([(x, y) for layer, x, y, owner in grid.node_place])
        column = np.clip((place[:, 0] / step).astype(int), 0, width - 1)
        row = np.clip(height - 1 - (place[:, 1] / step).astype(int), 0, height - 1)
        np.maximum.at(image, (row, column), grid.drop)

        # fill the gaps between rails from the pixels beside them
        for _ in range(2):
            padded = np.pad(image, 1, constant_values=-1.0)
            beside = np.max([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]], axis=0)
            image = np.where(image < 0, beside, image)
        scale = grid.drop.max() or 1.0
        pixels = colour(image / scale)
        pixels[image < 0] = (40, 40, 40)
        for x0, y0, x1, y1 in outlines:
            c0, c1 = int(x0 / step), min(int(x1 / step), width - 1)
            r0, r1 = height - 1 - min(int(y1 / step), height - 1), height - 1 - int(y0 / step)
            pixels[r0, c0:c1 + 1] = pixels[r1, c0:c1 + 1] = 255
            pixels[r0:r1 + 1, c0] = pixels[r0:r1 + 1, c1] = 255
        for layer, box in taps[grid.net]:
            c, r = int((box[0] + box[2]) / 2 / step), height - 1 - int((box[1] + box[3]) / 2 / step)
            pixels[max(r - 3, 0):r + 4, max(c - 3, 0):c + 4] = 255
        panels.append(pixels)
        panels.append(np.full((6, width, 3), 255, np.uint8))
    bar = colour(np.linspace(0, 1, width))[None, :, :].repeat(10, axis=0)
    write_png(path, np.concatenate(panels + [bar]), comment)


# run

def loads_of(level, net, excluded):
    """Each supply pin's current at the scaled power, the instance's current shared evenly over its pins."""
    watts, ohms, sources, volts = level.runs[net]
    rows = level.voltages[net]
    terminals = defaultdict(int)
    for row in rows:
        terminals[row[0]] += 1
    loads = []
    for row in rows:
        if row[0] in excluded:
            continue
        loads.append((row, watts.get(row[0], 0.0) / volts / terminals[row[0]] * PEAK_SCALE))
    missing = sum(value for name, value in watts.items() if name not in terminals)
    return loads, missing


def main():
    parser = argparse.ArgumentParser(description="supply current density of the top and its partitions as one grid")
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--part-database", required=True)
    parser.add_argument("--top-ir", required=True, help="ir folder of the top's sign-off run")
    parser.add_argument("--part-ir", required=True, help="ir folder of the partition's sign-off run")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--top-shapes", help="shapes of the top from an earlier run (STEM.tsv and STEM.blocks)")
    parser.add_argument("--part-shapes", help="shapes of the partition from an earlier run")
    parser.add_argument("--tolerance", type=float, default=1e-12, help="residual of the solve, relative to the load")
    parser.add_argument("--max-iterations", type=int, default=20000)
    parser.add_argument("--coarse", type=float, default=60.0, help="um, cell of the solve's coarse correction")
    parser.add_argument("--label", default="")
    parser.add_argument("--picture-step", type=float, default=5.0, help="um per pixel of the drop map")
    args = parser.parse_args()

    start = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    nets = args.nets.split()
    lines, failures, rows = [], [], []
    try:
        for path in (args.lef, args.top_ir, args.part_ir):
            if not Path(path).exists():
                raise CheckError(f"missing {path}")
        order, limits, tables = read_limits(args.lef)
        stems, jobs = {}, []
        for name, database, given in (("top", args.top_database, args.top_shapes),
                                      ("part", args.part_database, args.part_shapes)):
            stems[name] = given or str(out / name)
            if not given:
                jobs.append((database, stems[name], out / f"{name}_shapes.log"))
        dump_geometry(jobs)
        top = Level("top", f"{stems['top']}.tsv", f"{stems['top']}.blocks", args.top_ir, nets)
        part = Level("part", f"{stems['part']}.tsv", f"{stems['part']}.blocks", args.part_ir, nets)
        instances = [block for block in top.blocks if block["master"] == part.design]
        if not instances:
            raise CheckError(f"the top holds no instance of {part.design}")
        if top.units != part.units:
            raise CheckError("the top and the partition use different database units")
        lines.append(f"{args.label}merged supply grid of {top.design} and {len(instances)} instances of {part.design}, "
                     f"loads at {PEAK_SCALE} times the ir runs' powers, against {LIMIT_SHARE:.0%} of the "
                     f"DCCURRENTDENSITY of {args.lef}".strip())
        lines.append(f"written by scripts/em_merged_grid.py from {args.top_database}, {args.part_database}, "
                     f"{args.top_ir} and {args.part_ir}")
        lines.append("")

        results = {}
        for net in nets:
            watts, ohms, sources, volts = top.runs[net]
            if part.runs[net][1] != ohms:
                raise CheckError(f"{net}: the two ir runs use different layer resistances")
            if part.runs[net][3] != volts:
                raise CheckError(f"{net}: the two ir runs use different supply voltages")
            names = {block["name"] for block in instances}
            part_watts = sum(part.runs[net][0].values())
            for name in names:
                if not math.isclose(watts.get(name, 0.0), part_watts, rel_tol=1e-6):
                    raise CheckError(f"{net}: the top's run gives {name} {watts.get(name, 0.0):.6g} W, the "
                                     f"partition's run {part_watts:.6g} W")
            top_loads, top_missing = loads_of(top, net, names)
            part_loads, part_missing = loads_of(part, net, set())
            sources = [(layer, tuple(value / top.units for value in box)) for layer, box in sources]
            parts = [("top", Placement(), top, {part.design}, top_loads)]
            for block in instances:
                parts.append((block["name"], Placement(block["name"], block["orient"], *block["origin"]), part,
                              set(), part_loads))
            clock = time.time()
            grid = build(net, ohms, parts, sources)
            grid.solve(args.tolerance, args.max_iterations, args.coarse)
            grid.recover()
            total = sum(amperes for row, amperes in top_loads) + len(instances) * sum(a for row, a in part_loads)
            if not math.isclose(grid.supplied, total, rel_tol=1e-6):
                failures.append(f"{net}: the sources give {grid.supplied * 1e3:.4f} mA, the loads draw {total * 1e3:.4f} mA")
            worst, over = judge(grid, limits, tables)
            results[net] = (grid, worst, over, drops(grid), total, top_missing, part_missing, time.time() - clock)

        # worst per layer
        header = ["net", "layer", "kind", "worst density", "LEF limit", "of limit", "at", "in"]
        table_rows = []
        names = [name for name, kind in order]
        for net in nets:
            grid, worst, over, drop, total, top_missing, part_missing, seconds = results[net]
            for layer in sorted(worst, key=names.index):
                ratio, _, _, kind, owner, place, amperes, size, density = worst[layer]
                unit = "mA/cut" if kind == "via" else "mA/um"
                table_rows.append([net, layer, kind, f"{density:.4f} {unit}", f"{limits[layer]:g}",
                                   f"{100 * ratio:.1f}%", place, owner])
                rows.append({"net": net, "layer": layer, "kind": kind, "owner": owner, "at": place,
                             "current_mA": f"{amperes * 1e3:.5f}",
                             "width_um_or_cuts": f"{size:g}", "density": f"{density:.5f}", "unit": unit,
                             "lef_limit": f"{limits[layer]:g}", "share_of_limit": f"{ratio:.4f}",
                             "status": "fail" if ratio > LIMIT_SHARE else "pass"})
        lines += table(header, table_rows)
        lines.append("")
        for net in nets:
            grid = results[net][0]
            strapped = {grid.rects[index][0] for index, positions, flow in grid.segments}
            padded = sorted({place[0] for place in grid.node_place} - strapped, key=names.index)
            if padded:
                lines.append(f"{net}: {', '.join(padded)} hold via pads only, which are single nodes and have no "
                             "segment to judge")
        lines.append("")

        # drops
        # The sum of the levels' worst drops holds where a partition's worst cell sits under the top's worst
        # pin, so each partition is also set against the top's drop at its own pins.
        header = ["net", "cells of", "merged worst drop", "at", "top sign-off", "partition sign-off", "sum x 1.25",
                  "merged / sum"]
        table_rows = []
        partitions = [block["name"] for block in instances]
        for net in nets:
            grid, worst, over, ((value, place), by_owner), total, top_missing, part_missing, seconds = results[net]
            volts = top.runs[net][3]
            signoff = defaultdict(float)
            for row in top.voltages[net]:
                owner = row[0] if row[0] in partitions else "top"
                signoff[owner] = max(signoff[owner], row[5] if net == "VSS" else volts - row[5])
            part_drop = part.signoff_drop(net)
            load = max(by_owner.values(), key=lambda entry: entry[0])
            whole = [name for name, entry in by_owner.items() if entry is load][0]
            for owner in ["all"] + ["top"] + partitions:
                drop, instance, where = load if owner == "all" else by_owner[owner]
                top_drop = top.signoff_drop(net) if owner == "all" else signoff[owner]
                partition = part_drop if owner != "top" else 0.0
                expected = PEAK_SCALE * (top_drop + partition)
                table_rows.append([net, owner, f"{drop * 1e3:.3f} mV", f"{instance} of {whole if owner == 'all' else owner}",
                                   f"{top_drop * 1e3:.3f} mV", f"{partition * 1e3:.3f} mV" if owner != "top" else "-",
                                   f"{expected * 1e3:.3f} mV", f"{drop / expected:.3f}"])
                rows.append({"net": net, "layer": "drop", "kind": f"worst drop, cells of {owner}",
                             "owner": whole if owner == "all" else owner,
                             "at": f"{instance} ({where[1]:.2f}, {where[2]:.2f})", "density": f"{drop * 1e3:.4f}",
                             "unit": "mV", "share_of_limit": f"{drop / expected:.4f}",
                             "status": f"sign-off sum x {PEAK_SCALE} = {expected * 1e3:.4f} mV"})
        lines += table(header, table_rows)
        lines.append("")
        for net in nets:
            grid, worst, over, ((value, place), by_owner), total, top_missing, part_missing, seconds = results[net]
            tapped = ", ".join(f"({(box[0] + box[2]) / 2 / top.units:.2f}, {(box[1] + box[3]) / 2 / top.units:.2f})"
                               for layer, box in top.runs[net][2])
            lines.append(f"{net}: {total * 1e3:.3f} mA drawn, {grid.supplied * 1e3:.3f} mA from the "
                         f"{top.runs[net][2][0][0]} taps at {tapped}, worst node drop {value * 1e3:.3f} mV on {place[0]} at "
                         f"({place[1]:.2f}, {place[2]:.2f}) of {place[3]}")
            lines.append(f"{net}: {len(grid.node_place)} nodes, {grid.size} after reducing the straps, solved in "
                         f"{grid.iterations} iterations with {grid.cells} coarse cells, to a true residual of "
                         f"{grid.residual:.1e} of the load, {seconds:.0f} s")
            if top_missing or part_missing:
                lines.append(f"{net}: powers without a node in the ir runs, left out as the runs did: top "
                             f"{top_missing * 1e3:.4f} mW, partition {part_missing * 1e3:.4f} mW")
            for note, count in sorted(grid.notes.items()):
                lines.append(f"{net}: {count} {note}")
        lines.append("")
        for net in nets:
            over = results[net][2]
            if over:
                top_entry = max(over)
                failures.append(f"{net}: {len(over)} segments and vias above {LIMIT_SHARE:.0%} of the LEF limit, "
                                f"worst {100 * top_entry[0]:.1f}% on {top_entry[2]} {top_entry[5]} of {top_entry[4]}")

        taps = {net: [(layer, tuple(value / top.units for value in box)) for layer, box in top.runs[net][2]]
                for net in nets}
        picture = out / "drop_map.png"
        scales = ", ".join(f"{net} 0 to {results[net][0].drop.max() * 1e3:.3f} mV" for net in nets)
        caption = (f"drop of every node, one panel per net ({', '.join(nets)}, top to bottom), blue to red over "
                   f"{scales}, partitions outlined and taps marked in white")
        drop_map([results[net][0] for net in nets], top.die[2:], [block["box"] for block in instances], taps, picture,
                 args.picture_step, f"{args.label}merged supply grid of {top.design}, {caption}, written by "
                 "scripts/em_merged_grid.py")
        lines.append(f"{picture}: {caption}")
    except (CheckError, OSError) as error:
        failures.append(str(error))

    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    children = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    lines.append(f"run time {time.time() - start:.0f} s, peak memory {own:.0f} MB (openroad {children:.0f} MB)")
    for text in failures:
        lines.append(f"fail: {text}")
    lines.append("EM MERGED GRID FAIL" if failures else "EM MERGED GRID PASS")
    columns = ["net", "layer", "kind", "owner", "at", "current_mA", "width_um_or_cuts", "density", "unit", "lef_limit",
               "share_of_limit", "status"]
    rows.append({"layer": "result", "status": "FAIL" if failures else "PASS"})
    with open(out / "worst.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns, restval="")
        writer.writeheader()
        writer.writerows(rows)
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
