"""Reads the report of scripts/antenna_strict.sh and judges each gate.

usage: python3 scripts/antenna_strict_report.py REPORT.lyrdb [--fail-over RATIO]

Each item of a category Ant.b_LAYER is one gate polygon whose cumulative ratio up to LAYER, the value
sum_m1_LAYER (m1_ratio for Metal1), is over the kit's 200. A gate may be reported for several layers; its ratio
is the largest. Gates up to 220 are listed and stand (the sign-off manual's 'closing' notes for ihp-sg13g2);
a gate over 220 fails the check. Any other category, an item without its ratio, or a report that cannot be
read fails too.
"""
import sys
import xml.etree.ElementTree as ET

LAYER_KEY = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
             "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
KIT_RATIO = 200.0


def main(argv):
    if len(argv) not in (2, 4) or (len(argv) == 4 and argv[2] != "--fail-over"):
        sys.exit(__doc__)
    fail_over = float(argv[3]) if len(argv) == 4 else 220.0
    try:
        root = ET.parse(argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        print("antenna_strict: FAIL, report not read: %s" % error)
        return 1
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        print("antenna_strict: FAIL, %s is no report database with items" % argv[1])
        return 1
    problems = []
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon: ")), None)
        if not category.startswith("Ant.b_") or category[6:] not in LAYER_KEY:
            problems.append("item of category %s in %s" % (category, cell))
            continue
        key = "[#%s] float: " % LAYER_KEY[category[6:]]
        ratio = next((float(v[len(key):]) for v in values if v.startswith(key)), None)
        if polygon is None or ratio is None:
            problems.append("item of %s in %s without its polygon or %s" % (category, cell, LAYER_KEY[category[6:]]))
            continue
        points = [tuple(float(c) for c in p.split(",")) for p in polygon[len("polygon: ("):-1].split(";")]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        name = "%s at x %.2f, y %.2f (in the coordinates of cell %s)" % (category[6:], x, y, cell)
        where = (cell, round(x, 2), round(y, 2))
        if where not in gates or ratio > gates[where][0]:
            gates[where] = (ratio, name)
    ranked = sorted(gates.values(), reverse=True)
    over = [g for g in ranked if g[0] > fail_over]
    print("antenna_strict: %d gate polygons over the ratio of %.0f, %d of them over %.0f" % (
        len(ranked), KIT_RATIO, len(over), fail_over))
    for ratio, name in ranked[:30]:
        print("  %s %.1f: %s" % ("FAIL" if ratio > fail_over else "stands", ratio, name))
    for problem in problems:
        print("FAIL " + problem)
    if over or problems:
        print("antenna_strict: FAIL")
        return 1
    print("antenna_strict: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
