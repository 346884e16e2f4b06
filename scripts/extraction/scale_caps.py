#!/usr/bin/env python3
"""Multiply every capacitance of a SPEF by one factor."""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
in_caps = False
nets = caps = 0
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            in_caps = fields[0] == "*CAP"
            if fields[0] == "*D_NET":
                fields[2] = "%.6g" % (float(fields[2]) * factor)
                line = " ".join(fields) + "\n"
                nets += 1
        elif in_caps and len(fields) in (3, 4):
            fields[-1] = "%.6g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
            caps += 1
        out.write(line)
if not nets or not caps:
    sys.exit("scale_caps: nothing scaled in %s" % source)
print("scale_caps: %d nets, %d capacitors, times %g" % (nets, caps, factor))
