#!/usr/bin/env python3
# Spare cell table

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)$")
PLACED = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"spare_table: FAIL, {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path, encoding="ascii", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail(f"{what} not read: {error}")


def cell_sizes(lef_path):
    sizes = {}
    macro = None
    for line in read_text(lef_path, "LEF").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        fail(f"no cell sizes in {lef_path}")
    return sizes


def spare_cells(def_path):
    text = read_text(def_path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        fail(f"no UNITS DISTANCE MICRONS in {def_path}")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"no complete COMPONENTS section in {def_path}")
    scale = float(units.group(1))

    # Each component runs from its dash to its semicolon, over one line or more
    cells = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"component entry not parsed: '{' '.join(words)[:80]}'")
        name, master = words[1], words[2]
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"spare cell {name} is not named spare_<group>_<kind>")
        place = PLACED.search(entry)
        if not place:
            fail(f"spare cell {name} is not placed")
        group, kind = match.groups()
        cells.append((group, kind, master, int(place.group(2)) / scale, int(place.group(3)) / scale))
    if not cells:
        fail(f"no spare cells in {def_path}")
    return cells


def role(group):
    if re.fullmatch(r"t\d{4}", group):
        return "tile"
    if re.fullmatch(r"a\d+b\d+", group):
        return "bank"
    if group.startswith("p"):
        return "port"
    fail(f"group {group} has no known role")


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell table of a layout DEF")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("output", metavar="OUT.rst")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    parser.add_argument("--lef", default=os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                        help="standard cell LEF that gives the cell sizes")
    arguments = parser.parse_args()

    print(f"spare_table: reading {arguments.def_path}")
    cells = spare_cells(arguments.def_path)
    sizes = cell_sizes(arguments.lef)

    # Groups, left to right within each strip
    groups = defaultdict(list)
    for group, kind, master, x, y in cells:
        if master not in sizes:
            fail(f"cell {master} of spare_{group}_{kind} is not in {arguments.lef}")
        groups[group].append((x, y, kind, master))
    order = {"tile": 2, "bank": 0, "port": 1}
    group_rows = []
    for group in sorted(groups, key=lambda name: (order[role(name)], name)):
        strip = sorted(groups[group])
        kinds = Counter(kind for _, _, kind, _ in strip)
        left = min(x for x, _, _, _ in strip)
        bottom = min(y for _, y, _, _ in strip)
        contents = ", ".join(f"{kind} {kinds[kind]}" for kind in dict.fromkeys(kind for _, _, kind, _ in strip))
        group_rows.append((group, role(group), f"{left:.2f}, {bottom:.2f}", len(strip), contents))

    # Totals by kind and cell
    totals = Counter((kind, master) for _, kind, master, _, _ in cells)
    kind_rows = []
    total_area = 0.0
    for (kind, master), count in sorted(totals.items()):
        width, height = sizes[master]
        area = count * width * height
        total_area += area
        kind_rows.append((kind, master, count, f"{area:.1f}"))
    kind_rows.append(("all", "", len(cells), f"{total_area:.1f}"))

    roles = Counter(role(group) for group in groups)
    lines = ["Spare cells", "===========", "",
             f"The layout {os.path.basename(arguments.def_path)} holds {len(groups)} spare groups "
             f"({roles['tile']} tile, {roles['bank']} bank and {roles['port']} port groups) "
             f"with {len(cells)} cells and {total_area:.1f} um2. "
             "Each group is one strip in one row, and its location is the lower left corner of the strip in um.",
             "", "Groups", "------", ""]
    lines += table(("Group", "Role", "Location (um)", "Cells", "Kinds"), group_rows)
    lines += ["", "Cells by kind", "-------------", ""]
    lines += table(("Kind", "Cell", "Count", "Area (um2)"), kind_rows)
    try:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"{arguments.output} not written: {error}")
    print(f"spare_table: {len(groups)} groups, {len(cells)} cells, {total_area:.1f} um2 written to {arguments.output}")


if __name__ == "__main__":
    main()
