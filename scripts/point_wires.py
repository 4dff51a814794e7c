#!/usr/bin/env python3
"""Counts the routed nets of a DEF whose wiring holds a point wire.

A point wire is a routing statement with one point and no via, such as
``NEW Metal3 ( 2988000 471660 200 )``. The router writes one where it dropped a
segment of a net that it rerouted in part, and the net is then open at that
place. Usage: point_wires.py FILE.def. Exit status 0 when no net has one, 1 when
some do (their names are printed), 2 when the DEF has no NETS section or cannot
be read.
"""
import re
import sys

POINT = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+\S+(?:\s+TAPER|\s+TAPERRULE\s+\S+)?(?:\s+STYLE\s+\d+)?"
                   r"\s+\(\s*-?\d+\s+-?\d+(?:\s+-?\d+)?\s*\)\s*;?\s*$")


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 2
    nets_seen = False
    in_nets = False
    net = None
    nets = 0
    bad = []
    try:
        with open(argv[1]) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("NETS "):
                    in_nets = nets_seen = True
                    continue
                if text.startswith("END NETS"):
                    in_nets = False
                    continue
                if not in_nets:
                    continue
                if text.startswith("- "):
                    net = text.split()[1]
                    nets += 1
                if POINT.search(text) and net is not None and (not bad or bad[-1] != net):
                    bad.append(net)
    except OSError as error:
        print(f"point_wires: {error}")
        return 2
    if not nets_seen:
        print(f"point_wires: {argv[1]} has no NETS section")
        return 2
    print(f"point_wires: {len(bad)} of {nets} nets hold a point wire")
    for name in bad[:50]:
        print(f"  {name}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
