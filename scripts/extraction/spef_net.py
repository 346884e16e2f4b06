#!/usr/bin/env python3
"""One net's capacitance from SPEF files, ground and coupling apart."""
import sys


def net_caps(path, wanted):
    names = {}
    scale = 1.0
    found = None
    with open(path) as spef:
        section = None
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2]]
            elif fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                if found is not None:
                    break
                if names.get(fields[1], fields[1]) == wanted:
                    found = {"total": float(fields[2]) * scale, "ground": 0.0, "coupling": 0.0, "couplings": 0}
                section = None
            elif found is not None and fields[0] in ("*CAP", "*RES", "*CONN"):
                section = fields[0]
            elif found is not None and section == "*CAP" and fields[0].isdigit():
                if len(fields) == 3:
                    found["ground"] += float(fields[2]) * scale
                else:
                    found["coupling"] += float(fields[3]) * scale
                    found["couplings"] += 1
    return found


net = sys.argv[1]
for path in sys.argv[2:]:
    caps = net_caps(path, net)
    print("%-40s total %7.2f fF  ground %7.2f  coupling %7.2f (%d)" % (
        path.split("/")[-1], caps["total"], caps["ground"], caps["coupling"], caps["couplings"]))
