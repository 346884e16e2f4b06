#!/usr/bin/env python3
"""Routed wire lengths per net and layer from a DEF."""
import pickle
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse(path):
    nets = {}
    with open(path) as handle:
        inside = False
        text = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text.append(line)
            if line.rstrip().endswith(";"):
                statement = " ".join(text)
                text = []
                name = statement.split()[1]
                ndr = "NONDEFAULTRULE" in statement
                clock = "USE CLOCK" in statement
                segments = []
                for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
                    words = part.split()
                    layer = words[0]
                    points = []
                    for x, y in point.findall(part):
                        x = points[-1][0] if x == "*" else int(x)
                        y = points[-1][1] if y == "*" else int(y)
                        points.append((x, y))
                    if "RECT" in part:
                        continue
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        if (x1, y1) != (x2, y2):
                            segments.append((layer, x1, y1, x2, y2))
                nets[name] = {"ndr": ndr, "clock": clock, "segments": segments}
    return nets


nets = parse(sys.argv[1])
with open(sys.argv[2], "wb") as out:
    pickle.dump(nets, out)
print("def_wires: %d nets" % len(nets))
