#!/usr/bin/env python3
"""Wire capacitance of the worked nets from the field solutions and the DEF neighbours."""
import re
import sys

# Capacitance per um of a line between two neighbours, from fieldsolve.py at 0.02 um
solved = {}
for path in ("fieldsolve_metal3_0p02.txt", "fieldsolve_metal2_0p02.txt"):
    for line in open(path):
        match = re.match(r"(Metal\d) (alone over substrate|next to two at (\S+) um)\s+total\s+(\S+) aF/um"
                         r"\s+next left\s+(\S+)", line)
        if match:
            layer, _, gap, total, coupling = match.groups()
            solved[(layer, "none" if gap is None else "%.2f" % float(gap))] = (float(total), float(coupling))

AREA_PLANE = 68.0      # aF/um2, CAMET2/3 and CAMET3/4
for net in sys.argv[1:]:
    bins = {}
    overlap = 0.0
    for line in open("neighbours_%s.txt" % net):
        match = re.match(r"\s+(Metal\d)\s+side gap (\S+)\s+um\s+length\s+(\S+)", line)
        if match:
            bins[(match.group(1), match.group(2))] = float(match.group(3))
        match = re.match(r"\s+Metal\d\s+under/over \S+\s+overlap area\s+(\S+) um2", line)
        if match:
            overlap += float(match.group(1))
    low = estimate = high = coupling = 0.0
    print("net %s" % net)
    for (layer, gap), length in sorted(bins.items()):
        if length < 0.5:
            continue
        total, next_coupling = solved[(layer, gap)]
        side = total / 2
        if gap == "none":
            widest = max((key for key in solved if key[0] == layer and key[1] != "none"), key=lambda key: float(key[1]))
            side_high = solved[widest][0] / 2
            print("  %s no neighbour   %7.2f um x %5.1f..%5.1f aF/um = %5.2f..%5.2f fF" % (
                layer, length, side, side_high, length * side / 1e3, length * side_high / 1e3))
            low += length * side / 1e3
            estimate += length * side_high / 1e3
        else:
            print("  %s gap %s um    %7.2f um x %5.1f aF/um = %5.2f fF (coupling %5.2f fF)" % (
                layer, gap, length, side, length * side / 1e3, length * next_coupling / 1e3))
            low += length * side / 1e3
            estimate += length * side / 1e3
            coupling += length * next_coupling / 1e3
    crossings = overlap * AREA_PLANE / 1e3
    print("  crossings %.2f um2 x %.0f aF/um2 = %.2f fF" % (overlap, AREA_PLANE, crossings))
    print("  wire capacitance %.1f to %.1f fF, of which %.1f fF to neighbours" % (
        low + crossings, estimate + crossings, coupling))
