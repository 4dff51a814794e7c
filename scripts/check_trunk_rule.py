import re
import sys

import odb

USAGE = "usage: openroad -exit -python scripts/check_trunk_rule.py DATABASE"

if len(sys.argv) != 2:
    sys.exit(USAGE)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# trunks
# A clock net is a trunk when none of its loads is a register, latch or memory macro, so everything above the
# last buffer level. The partitions' clock pins count as trunk ends at the top, since their own tree lies below.
BUFFER = re.compile(r"^sg13g2_(buf|inv|slgcp|dlygate4sd3)_")
roots = [bterm.getNet() for bterm in block.getBTerms()
         if bterm.getName() in ("clk", "tck") and bterm.getNet() is not None]
trunks = []
pending = list(roots)
seen = set()
while pending:
    net = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    leaf = False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        # a diode is neither a buffer nor a leaf: the net stays a trunk
        if master.getName() == "sg13g2_antennanp":
            continue
        if BUFFER.match(master.getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
        elif master.getName() != "vlsu_part":
            leaf = True
    if not leaf:
        trunks.append(net)

failures = []
if not trunks:
    failures.append("no clock trunk found")

# routed widths
# Every path of a trunk is drawn with the trunk rule, which the router records as a rule change in the wire,
# except the stubs by which it leaves or enters a cell pin. Those may take the default width for one row at
# most, so a net between two neighbouring cells may be stubs alone.
stub_limit = max(row.getSite().getHeight() for row in block.getRows())
ruled_length = 0
stub_length = 0
checked = 0


def path_length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def wire_length(net):
    return net.getWire().getLength() if net.getWire() is not None else 0


for net in trunks:
    if net.getNonDefaultRule() is None:
        length = wire_length(net)
        failures.append("%s has no non-default rule (%.2f um routed)" % (net.getName(), length / dbu))
        continue
    wire = net.getWire()
    if wire is None:
        failures.append("%s is not routed" % net.getName())
        continue
    checked += 1
    paths = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            paths.append([decoder.getLayer().getName(), False, []])
        elif opcode == odb.dbWireDecoder.RULE and paths:
            paths[-1][1] = True
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) and paths:
            paths[-1][2].append(decoder.getPoint())
    net_ruled = 0
    for layer, ruled, points in paths:
        length = path_length(points)
        if ruled:
            net_ruled += length
        else:
            stub_length += length
            if length > stub_limit:
                failures.append("%s runs %.2f um on %s without the trunk rule" % (net.getName(), length / dbu, layer))
    net_length = sum(path_length(points) for layer, ruled, points in paths)
    if net_ruled == 0 and net_length > 2 * stub_limit:
        failures.append("%s runs %.2f um with no segment on the trunk rule" % (net.getName(), net_length / dbu))
    ruled_length += net_ruled

print("trunk rule: %d trunk nets routed, %.0f um on the rule, %.0f um of pin stubs (at most %.2f um each)" % (
    checked, ruled_length / dbu, stub_length / dbu, stub_limit / dbu))
if ruled_length == 0:
    failures.append("no routed trunk segment on the rule was read")
for failure in failures[:20]:
    print("FAIL " + failure)
if failures:
    print("check_trunk_rule: FAIL (%d problems)" % len(failures))
    sys.exit(1)
print("check_trunk_rule: PASS")
