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


def spare_cells(text, def_path):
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


def output_pins(lef_path):
    pins = defaultdict(set)
    macro = pin = None
    for line in read_text(lef_path, "LEF").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
            pins[macro].add(pin)
    return pins


def die_area(text, def_path):
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    if not die:
        fail(f"no DIEAREA of two corners in {def_path}")
    scale = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.MULTILINE).group(1))
    return [int(value) / scale for value in die.groups()]


# Nets on the pins of the named cells
def cell_nets(text, def_path, names):
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"no complete NETS section in {def_path}")
    nets = defaultdict(dict)
    for entry in section.group(1).split(";"):
        head = entry.split("+", 1)[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"net entry not parsed: '{' '.join(words)[:80]}'")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance in names:
                nets[instance][pin] = words[1]
    return nets


def read_used(path, cells):
    known = {f"spare_{group}_{kind}" for group, kind, _, _, _ in cells}
    used = []
    for number, line in enumerate(read_text(path, "list of used spares").splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line not in known:
            fail(f"{path}:{number}: {line} is no spare cell of the layout")
        if line in used:
            fail(f"{path}:{number}: {line} is named twice")
        used.append(line)
    if not used:
        fail(f"no spare named in {path}")
    return used


# Regions by the die's thirds: west and east thirds, and north, spine and south in the middle third
def region(x, y, die):
    left, bottom, right, top = die
    if x < left + (right - left) / 3:
        return "west"
    if x > left + 2 * (right - left) / 3:
        return "east"
    if y > bottom + 2 * (top - bottom) / 3:
        return "north"
    if y < bottom + (top - bottom) / 3:
        return "south"
    return "spine"


REGIONS = ("west", "north", "spine", "south", "east")


def kinds_text(counter):
    return ", ".join(f"{kind} {count}" for kind, count in sorted(counter.items()) if count) or "none"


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


# Spares that a metal-only change used, and those left by kind and by region
def used_sections(arguments, text, cells, groups, sizes):
    used = read_used(arguments.used, cells)
    print(f"spare_table: {len(used)} spares used, from {arguments.used}")
    die = die_area(text, arguments.def_path)
    nets = cell_nets(text, arguments.def_path, set(used))
    outputs = output_pins(arguments.lef)

    # Region of each group from the centre of its strip
    regions = {}
    for group, strip in groups.items():
        left = min(x for x, _, _, _ in strip)
        right = max(x + sizes[master][0] for x, _, _, master in strip)
        bottom = min(y for _, y, _, _ in strip)
        top = max(y + sizes[master][1] for _, y, _, master in strip)
        regions[group] = region((left + right) / 2, (bottom + top) / 2, die)

    masters = {f"spare_{group}_{kind}": (group, kind, master) for group, kind, master, _, _ in cells}
    used_rows = []
    for name in used:
        group, kind, master = masters[name]
        pins = nets.get(name, {})
        driven = [pins[pin] for pin in sorted(pins) if pin in outputs.get(master, ())]
        if driven:
            drives = ", ".join(driven)
        elif pins:
            drives = "diode on " + ", ".join(pins[pin] for pin in sorted(pins))
        else:
            fail(f"{name} is named as used but is on no net of {arguments.def_path}")
        used_rows.append((group, regions[group], kind, name, drives))
    used_rows.sort(key=lambda row: (row[0], row[2]))

    used_names = set(used)
    left_kinds = Counter()
    used_kinds = Counter()
    region_cells = defaultdict(Counter)
    region_left = defaultdict(Counter)
    for group, kind, master, _, _ in cells:
        name = f"spare_{group}_{kind}"
        place = regions[group]
        region_cells[place]["cells"] += 1
        if name in used_names:
            used_kinds[(kind, master)] += 1
            region_cells[place]["used"] += 1
        else:
            left_kinds[(kind, master)] += 1
            if kind not in ("tiehi", "tielo"):
                region_left[place][kind] += 1
    kind_rows = [(kind, master, used_kinds[(kind, master)] + left_kinds[(kind, master)], used_kinds[(kind, master)],
                  left_kinds[(kind, master)]) for kind, master in sorted(set(used_kinds) | set(left_kinds))]
    kind_rows.append(("all", "", len(cells), len(used), len(cells) - len(used)))
    region_groups = Counter(regions.values())
    region_rows = [(place, region_groups[place], region_cells[place]["cells"], region_cells[place]["used"],
                    region_cells[place]["cells"] - region_cells[place]["used"], kinds_text(region_left[place]))
                   for place in REGIONS if region_groups[place]]

    used_groups = len({row[0] for row in used_rows})
    lines = ["", "Used by the metal-only change", "-----------------------------", "",
             f"The change uses {len(used)} spares in {used_groups} groups ({os.path.basename(arguments.used)}). "
             "Each drives the net that the change gives it, and a spare diode sits on the net that it protects.", ""]
    lines += table(("Group", "Region", "Kind", "Instance", "Drives"), used_rows)
    lines += ["", "Left by kind", "------------", ""]
    lines += table(("Kind", "Cell", "Count", "Used", "Left"), kind_rows)
    lines += ["", "Left by region", "--------------", "",
              "A group's region follows the centre of its strip. The west and east thirds of the die "
              f"(x below {die[0] + (die[2] - die[0]) / 3:.2f} um and above {die[0] + 2 * (die[2] - die[0]) / 3:.2f} um) "
              "are west and east. The middle third is north, spine or south by the die's thirds in y "
              f"(above {die[1] + 2 * (die[3] - die[1]) / 3:.2f} um, between, and below {die[1] + (die[3] - die[1]) / 3:.2f} um). "
              "The kinds left leave out the tie cells.",
              ""]
    lines += table(("Region", "Groups", "Cells", "Used", "Left", "Left by kind"), region_rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell table of a layout DEF")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("output", metavar="OUT.rst")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    parser.add_argument("--lef", default=os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                        help="standard cell LEF that gives the cell sizes")
    parser.add_argument("--used", metavar="FILE",
                        help="spares that a metal-only change used, one a line (6_metal_spares.txt)")
    arguments = parser.parse_args()

    print(f"spare_table: reading {arguments.def_path}")
    text = read_text(arguments.def_path, "DEF")
    cells = spare_cells(text, arguments.def_path)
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
    if arguments.used:
        lines += used_sections(arguments, text, cells, groups, sizes)
    try:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"{arguments.output} not written: {error}")
    print(f"spare_table: {len(groups)} groups, {len(cells)} cells, {total_area:.1f} um2 written to {arguments.output}")


if __name__ == "__main__":
    main()
