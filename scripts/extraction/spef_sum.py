#!/usr/bin/env python3
"""Capacitance totals of SPEF files."""
import sys


def totals(path):
    scale = 1.0
    ground = coupling = net_sum = 0.0
    nets = 0
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2]]
            elif keyword == "*D_NET":
                net_sum += float(fields[2])
                nets += 1
                section = None
            elif keyword in ("*CAP", "*RES", "*CONN", "*INDUC"):
                section = keyword
            elif keyword == "*END":
                section = None
            elif section == "*CAP":
                if len(fields) == 3:
                    ground += float(fields[2])
                else:
                    coupling += float(fields[3])
    # Every coupling capacitor is listed in both of its nets
    return nets, net_sum * scale, ground * scale, coupling * scale / 2


reference = None
print("%-34s %6s %10s %10s %10s %7s" % ("file", "nets", "sum_pF", "ground_pF", "couple_pF", "ratio"))
for path in sys.argv[1:]:
    nets, net_sum, ground, coupling = totals(path)
    if reference is None:
        reference = net_sum
    print("%-34s %6d %10.2f %10.2f %10.2f %7.3f" % (path.split("/")[-1][:34], nets, net_sum / 1e3, ground / 1e3,
                                                  coupling / 1e3, net_sum / reference))
