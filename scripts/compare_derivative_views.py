#!/usr/bin/env python3
"""Compare the abstract and pin order of a derivative in another outline with the base's.

The derivative keeps every west and east pin of the base, with its layer and shape, at the same height, and an
east pin at the same distance from the east edge; its north pins keep their layer, size and order along a
narrower edge, and its supply pins the base's layers. Obstructions, antenna data and the number of supply
straps follow the layout inside and the outline, and are not compared.
"""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from compare_lef import read_macro  # noqa: E402

faults = []


def fail(message):
    print(f"compare_derivative_views: FAIL, {message}")
    sys.exit(1)


def size(header, path):
    for line in header:
        match = re.match(r"SIZE (\S+) BY (\S+) ;", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    fail(f"{path} has no SIZE")


def port(body, pin, path):
    """Return the layer and rectangle of a pin with one shape, and its other statements"""
    layers = [line for line in body if line.startswith("LAYER ")]
    rects = [line for line in body if line.startswith("RECT ")]
    if len(layers) != 1 or len(rects) != 1:
        fail(f"{path}: pin {pin} has {len(layers)} layers and {len(rects)} shapes, expected one of each")
    rect = tuple(float(value) for value in rects[0].split()[1:5])
    others = [line for line in body if not line.startswith(("LAYER ", "RECT "))]
    return layers[0], rect, others


def edge(rect, width, height):
    left, bottom, right, top = rect
    touching = [name for name, touches in (("west", left <= 0.0), ("east", right >= width),
                                           ("south", bottom <= 0.0), ("north", top >= height)) if touches]
    return touching[0] if len(touching) == 1 else None


def compare_lef(base_path, derived_path, want):
    base_header, base_pins, _, _ = read_macro(base_path)
    header, pins, _, _ = read_macro(derived_path)
    base_size = size(base_header, base_path)
    derived_size = size(header, derived_path)
    if abs(derived_size[0] - want[0]) > 0.005 or abs(derived_size[1] - want[1]) > 0.005:
        faults.append(f"outline {derived_size[0]} x {derived_size[1]} um, expected {want[0]} x {want[1]}")
    rest = [line for line in header if not line.startswith("SIZE ")]
    base_rest = [line for line in base_header if not line.startswith("SIZE ")]
    if rest != base_rest:
        faults.append(f"header differs beyond the outline: {rest} against {base_rest}")
    missing = sorted(set(base_pins) - set(pins))
    added = sorted(set(pins) - set(base_pins))
    if missing or added:
        faults.append(f"{len(missing)} pins missing ({', '.join(missing[:5])}), {len(added)} added "
                      f"({', '.join(added[:5])})")
    shift = derived_size[0] - base_size[0]
    counts = {"west": 0, "east": 0, "north": 0}
    north = {"base": [], "derived": []}
    moved = []
    supplies = sorted(pin for pin in set(base_pins) & set(pins)
                      if any(line in ("USE POWER ;", "USE GROUND ;") for line in base_pins[pin]))
    for pin in supplies:
        base_layers = sorted({line for line in base_pins[pin] if line.startswith("LAYER ")})
        layers = sorted({line for line in pins[pin] if line.startswith("LAYER ")})
        if layers != base_layers:
            faults.append(f"supply pin {pin} is on {layers}, the base's on {base_layers}")
    for pin in sorted(set(base_pins) & set(pins) - set(supplies)):
        base_layer, base_rect, base_other = port(base_pins[pin], pin, base_path)
        layer, rect, other = port(pins[pin], pin, derived_path)
        base_edge = edge(base_rect, *base_size)
        this_edge = edge(rect, *derived_size)
        if base_edge is None or this_edge is None:
            faults.append(f"pin {pin} is on no single edge")
            continue
        if this_edge != base_edge or layer != base_layer or other != base_other:
            moved.append(pin)
            continue
        if base_edge == "west":
            expected = base_rect
        elif base_edge == "east":
            expected = (base_rect[0] + shift, base_rect[1], base_rect[2] + shift, base_rect[3])
        elif base_edge == "north":
            expected = None
            if abs((rect[2] - rect[0]) - (base_rect[2] - base_rect[0])) > 0.001 or \
                    abs((rect[3] - rect[1]) - (base_rect[3] - base_rect[1])) > 0.001:
                moved.append(pin)
                continue
            north["base"].append((base_rect[0], pin))
            north["derived"].append((rect[0], pin))
        else:
            faults.append(f"pin {pin} is on the {base_edge} edge of the base")
            continue
        if expected is not None and any(abs(a - b) > 0.001 for a, b in zip(rect, expected)):
            moved.append(pin)
            continue
        counts[base_edge] += 1
    if moved:
        faults.append(f"{len(moved)} pins differ in edge, layer, direction, use or shape: {', '.join(moved[:5])}")
    base_order = [pin for _, pin in sorted(north["base"])]
    derived_order = [pin for _, pin in sorted(north["derived"])]
    if base_order != derived_order:
        first = next(i for i, (a, b) in enumerate(zip(base_order, derived_order)) if a != b)
        faults.append(f"north pin order differs from position {first + 1}: {derived_order[first]} where the base "
                      f"has {base_order[first]}")
    print(f"compare_derivative_views: LEF outline {derived_size[0]} x {derived_size[1]} um; equal to the base: "
          f"{counts['west']} west, {counts['east']} east (shifted {shift:.2f} um), {counts['north']} north pins "
          f"in the base's order; supply pins {', '.join(supplies)} on the base's layers")


def read_order(path):
    rows = []
    try:
        with open(path) as stream:
            for line in stream:
                if line.startswith("#") or line.startswith("edge "):
                    continue
                fields = line.split()
                if len(fields) != 6:
                    fail(f"{path}: unparsed line: {line.rstrip()}")
                rows.append(fields)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} lists no pins")
    return rows


def compare_order(base_path, derived_path):
    base = read_order(base_path)
    derived = read_order(derived_path)
    if len(base) != len(derived):
        faults.append(f"pin order lists {len(derived)} pins, the base's {len(base)}")
    differ = 0
    for base_row, row in zip(base, derived):
        same = [base_row[i] == row[i] for i in (0, 1, 2, 3, 5)]
        if row[0] in ("west", "east"):
            same.append(base_row[4] == row[4])
        if not all(same):
            differ += 1
            if differ == 1:
                faults.append(f"pin order differs first at {' '.join(row)} against {' '.join(base_row)}")
    print(f"compare_derivative_views: pin order of {len(derived)} pins, {len(derived) - differ} as the base's")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the derivative's outline in um")
    parser.add_argument("base_lef")
    parser.add_argument("derived_lef")
    parser.add_argument("base_order")
    parser.add_argument("derived_order")
    arguments = parser.parse_args()
    compare_lef(arguments.base_lef, arguments.derived_lef, arguments.size)
    compare_order(arguments.base_order, arguments.derived_order)
    if faults:
        for fault in faults:
            print(f"compare_derivative_views: {fault}")
        fail(f"{len(faults)} differences")
    print("compare_derivative_views: PASS, west and east pins, north pin order and pin order as the base's")


if __name__ == "__main__":
    main()
