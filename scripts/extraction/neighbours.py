#!/usr/bin/env python3
"""Neighbours of one routed net, from the DEF's wires."""
import bisect
import pickle
import re
import sys

DEF = sys.argv[1]
WANTED = sys.argv[2]
REACH = 2500          # nm, widest spacing looked at
WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200, "TopMetal1": 1640}
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Collect signal wires and supply shapes as (layer, horizontal, fixed, low, high, width, net)
nets = pickle.load(open("wires.pkl", "rb"))
shapes = []
for name, net in nets.items():
    for layer, x1, y1, x2, y2 in net["segments"]:
        if layer not in WIDTH:
            continue
        if y1 == y2:
            shapes.append((layer, True, y1, min(x1, x2), max(x1, x2), WIDTH[layer], name))
        else:
            shapes.append((layer, False, x1, min(y1, y2), max(y1, y2), WIDTH[layer], name))
special = re.compile(r"(Metal\d|TopMetal1) (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
with open(DEF) as handle:
    inside = False
    for line in handle:
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            match = special.search(line)
            if match:
                layer, width, x1, y1, x2, y2 = match.groups()
                x1, y1, width = int(x1), int(y1), int(width)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                if y1 == y2:
                    shapes.append((layer, True, y1, min(x1, x2), max(x1, x2), width, "supply"))
                else:
                    shapes.append((layer, False, x1, min(y1, y2), max(y1, y2), width, "supply"))

# Index by layer and direction
index = {}
for shape in shapes:
    index.setdefault((shape[0], shape[1]), []).append(shape)
keys = {}
for key, group in index.items():
    group.sort(key=lambda shape: shape[2])
    keys[key] = [shape[2] for shape in group]


def near(layer, horizontal, fixed, reach):
    group = index.get((layer, horizontal), [])
    first = bisect.bisect_left(keys.get((layer, horizontal), []), fixed - reach)
    last = bisect.bisect_right(keys.get((layer, horizontal), []), fixed + reach)
    return group[first:last]


def merged(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


# Walk the net's wires
mine = [shape for shape in shapes if shape[6] == WANTED]
length = {}
side_bins = {}
crossings = {}
for layer, horizontal, fixed, low, high, width, _ in mine:
    length[layer] = length.get(layer, 0) + high - low
    # Nearest neighbour on each side, in pieces along the wire
    for sign in (-1, 1):
        points = {low, high}
        candidates = []
        for other in near(layer, horizontal, fixed, REACH + 1000):
            if other[6] == WANTED or other[4] <= low or other[3] >= high:
                continue
            gap = (other[2] - fixed) * sign - (width + other[5]) / 2
            if gap <= 0 or gap > REACH:
                continue
            candidates.append((gap, max(low, other[3]), min(high, other[4])))
            points.update((max(low, other[3]), min(high, other[4])))
        points = sorted(points)
        for start, end in zip(points, points[1:]):
            gaps = [gap for gap, a, b in candidates if a <= start and b >= end]
            gap = min(gaps) if gaps else None
            bucket = "none" if gap is None else "%.2f" % (gap / 1000)
            side_bins.setdefault(layer, {}).setdefault(bucket, 0)
            side_bins[layer][bucket] += end - start
    # Crossing and overlapping shapes one layer down and up
    position = ORDER.index(layer)
    for other_layer in ORDER[max(0, position - 1):position] + ORDER[position + 1:position + 2]:
        area = 0.0
        covered = []
        for direction in (True, False):
            group = index.get((other_layer, direction), [])
            if direction == horizontal:
                for other in near(other_layer, direction, fixed, (width + 2000) // 2):
                    overlap = min(high, other[4]) - max(low, other[3])
                    across = min(fixed + width / 2, other[2] + other[5] / 2) - max(fixed - width / 2, other[2] - other[5] / 2)
                    if overlap > 0 and across > 0:
                        area += overlap * across
                        covered.append((max(low, other[3]), min(high, other[4])))
            else:
                for other in group:
                    if low <= other[2] <= high and other[3] <= fixed <= other[4]:
                        area += other[5] * width
                        covered.append((other[2] - other[5] / 2, other[2] + other[5] / 2))
        entry = crossings.setdefault((layer, other_layer), [0.0, 0])
        entry[0] += area
        entry[1] += merged(covered)

print("net %s" % WANTED)
for layer in ORDER:
    if layer in length:
        print("  %-9s length %8.2f um" % (layer, length[layer] / 1000))
for layer, bins in sorted(side_bins.items()):
    for bucket in sorted(bins, key=lambda b: (b == "none", b)):
        print("  %-9s side gap %-5s um  length %8.2f um" % (layer, bucket, bins[bucket] / 1000))
for (layer, other_layer), (area, covered) in sorted(crossings.items()):
    print("  %-9s under/over %-9s overlap area %7.2f um2, covered length %7.2f um" % (
        layer, other_layer, area / 1e6, covered / 1000))
