#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a routed layout's extraction.

    fit_layer_rc.py ROUTED.def NOMINAL.spef OUT.tcl [--min-length UM]

For each routed signal net of the DEF (clock nets and nets with a non-default rule are left out) the script sums
the routed length on each metal layer, and reads the net's total capacitance (ground and coupling) and the sum
of its resistors from the SPEF at nominal. A least-squares fit then gives, for each layer, the capacitance and
the resistance per micron, with one term more for each pin (the pin-access stubs and vias that the length does
not count). OUT.tcl gets one set_layer_rc line for each layer that carries at least 1% of the fitted length,
in the units that set_layer_rc takes (kohm/um and pF/um), a set_wire_rc -signal line with the averages of those
layers weighted by their routed length (for estimates that know no layer), and a header that names its inputs
and the fit's figures.

The script fails (exit 1) on an unreadable file, on a net of the SPEF that the DEF lacks, on fewer than 1,000
nets to fit, on a singular fit, and on a fitted value that is not positive.
"""
import math
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"fit_layer_rc: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return {net: (layer lengths in um, pin count)} for plain signal nets, and the number left out."""
    nets = {}
    skipped = 0
    units = None
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                if re.match(r"NETS \d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                result = parse_net(text, units)
                if result is None:
                    skipped += 1
                    continue
                name, lengths, pins = result
                nets[name] = (lengths, pins)
    if units is None or not in_nets:
        fail(f"{path}: no UNITS or NETS section")
    if statement:
        fail(f"{path}: unterminated net statement")
    return nets, skipped


def parse_net(text, units):
    match = re.match(r"\s*-\s+(\S+)", text)
    if not match:
        fail(f"unreadable net statement: {text[:80]}")
    name = unescape(match.group(1))
    if "+ USE CLOCK" in text or "NONDEFAULTRULE" in text or "+ USE POWER" in text or "+ USE GROUND" in text:
        return None
    if "+ ROUTED" not in text:
        return None
    head, routed = text.split("+ ROUTED", 1)
    pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
    lengths = dict.fromkeys(LAYERS, 0.0)
    for segment in re.split(r"\bNEW\b", routed):
        seg = re.match(r"\s*(\S+)\s+(.*)", segment)
        if not seg:
            continue
        layer, rest = seg.group(1), seg.group(2)
        if layer not in lengths:
            fail(f"net {name}: unknown layer {layer}")
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0])
        last = None
        for x_text, y_text in points:
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
    return name, lengths, pins


def read_spef(path):
    """Return {net: (total capacitance in pF, resistance sum in ohm)}."""
    names = {}
    nets = {}
    section = None
    current = None
    c_scale = r_scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS") and \
                    not line.startswith("*D_NET") and len(line.split()) == 2:
                key, value = line.split()
                names[key] = unescape(value)
            elif line.startswith("*D_NET"):
                section = "net"
                _, key, total = line.split()[:3]
                current = names.get(key, unescape(key))
                nets[current] = [float(total) * c_scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[current][1] += float(fields[3]) * r_scale
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
    if c_scale is None or r_scale is None or not nets:
        fail(f"{path}: no units or no nets")
    return nets


def solve(rows, values):
    """Least squares by the normal equations."""
    size = len(rows[0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, value in zip(rows, values):
        for i in range(size):
            if row[i] == 0.0:
                continue
            vector[i] += row[i] * value
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(matrix[r][col]))
        if abs(matrix[pivot][col]) < 1e-12:
            fail("singular fit: a layer carries no length")
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        vector[col], vector[pivot] = vector[pivot], vector[col]
        for r in range(size):
            if r != col:
                factor = matrix[r][col] / matrix[col][col]
                for c in range(col, size):
                    matrix[r][c] -= factor * matrix[col][c]
                vector[r] -= factor * vector[col]
    return [vector[i] / matrix[i][i] for i in range(size)]


def main(argv):
    args = [a for a in argv if not a.startswith("--")]
    min_length = 50.0
    if "--min-length" in argv:
        min_length = float(argv[argv.index("--min-length") + 1])
        args.remove(argv[argv.index("--min-length") + 1])
    if len(args) != 3:
        fail("usage: fit_layer_rc.py ROUTED.def NOMINAL.spef OUT.tcl [--min-length UM]")
    def_path, spef_path, out_path = args
    routes, skipped = read_def(def_path)
    extracted = read_spef(spef_path)
    totals = dict.fromkeys(LAYERS, 0.0)
    for lengths, _ in routes.values():
        for layer in LAYERS:
            totals[layer] += lengths[layer]
    all_length = sum(totals.values())
    layers = [layer for layer in LAYERS if totals[layer] >= 0.01 * all_length]
    rows = []
    caps = []
    ress = []
    for name, (lengths, pins) in routes.items():
        if name not in extracted:
            fail(f"net {name} of the DEF is not in the SPEF")
        if sum(lengths.values()) < min_length:
            continue
        rows.append([lengths[layer] for layer in layers] + [float(pins)])
        caps.append(extracted[name][0])
        ress.append(extracted[name][1])
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets of at least {min_length} um to fit")
    cap_fit = solve(rows, caps)
    res_fit = solve(rows, ress)
    for layer, c, r in zip(layers, cap_fit, res_fit):
        if c <= 0 or r <= 0:
            fail(f"{layer}: fitted capacitance {c} pF/um or resistance {r} ohm/um is not positive")

    def spread(fit, values):
        errors = [abs(sum(a * b for a, b in zip(row, fit)) - value) / value for row, value in zip(rows, values)
                  if value > 0]
        errors.sort()
        return errors[len(errors) // 2], errors[int(len(errors) * 0.95)]

    cap_median, cap_p95 = spread(cap_fit, caps)
    res_median, res_p95 = spread(res_fit, ress)
    with open(out_path, "w") as out:
        out.write("# Generated by scripts/fit_layer_rc.py; do not edit.\n")
        out.write(f"# routes: {def_path}\n# extraction (nominal): {spef_path}\n")
        out.write(f"# {len(rows)} signal nets of at least {min_length} um fitted ({skipped} clock, non-default-rule,"
                  " supply or unrouted nets left out)\n")
        out.write(f"# capacitance: median error {cap_median:.1%}, 95th percentile {cap_p95:.1%}; per pin"
                  f" {cap_fit[-1] * 1e3:.4f} fF\n")
        out.write(f"# resistance: median error {res_median:.1%}, 95th percentile {res_p95:.1%}; per pin"
                  f" {res_fit[-1]:.2f} ohm\n")
        for layer, c, r in zip(layers, cap_fit, res_fit):
            share = totals[layer] / all_length
            out.write(f"set_layer_rc -layer {layer} -resistance {r / 1e3:.6E} -capacitance {c:.6E}"
                      f"  ;# {share:.1%} of the routed length\n")
        fitted = sum(totals[layer] for layer in layers)
        r_mean = sum(r * totals[layer] for layer, r in zip(layers, res_fit)) / fitted
        c_mean = sum(c * totals[layer] for layer, c in zip(layers, cap_fit)) / fitted
        out.write(f"set_wire_rc -signal -resistance {r_mean / 1e3:.6E} -capacitance {c_mean:.6E}"
                  "  ;# the layers' average, weighted by routed length\n")
    with open(out_path) as handle:
        print(handle.read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
