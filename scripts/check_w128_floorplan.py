#!/usr/bin/env python3
"""Floorplan and pin check of the deeper-memory derivative."""
import argparse
import math
import os
import re
import sys

EDGES = ("west", "east", "north", "south")
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
# R0 and MX in DEF terms
SRAM_ORIENTATIONS = ("N", "FS")
SRAM_NAME_PATTERN = re.compile(r"g_age\\?\[([0-9])\\?\]\.g_bank\\?\[([0-9])\\?\]")
PLACEMENT = re.compile(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
AGES, BANKS = 3, 4


def fail_to_read(path, reason):
    print(f"FAIL reading {path}: {reason}")
    print(f"check_w128_floorplan: FAIL, cannot read {path}")
    sys.exit(2)


def read_settings(path):
    """Return the NAME = VALUE lines of the settings file that make printed."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.fullmatch(r"(\w+) = (.*)", line.rstrip("\n"))
            if match:
                settings[match.group(1)] = match.group(2).strip()
    for name in ("DIE_AREA", "CORE_AREA", "MACRO_HALO", "SRAM_NAME"):
        if not settings.get(name):
            fail_to_read(path, f"{name} is not set")
    return settings


def numbers(text, count, path, what):
    values = text.split()
    if len(values) != count:
        fail_to_read(path, f"{what} is '{text}', not {count} numbers")
    try:
        return [float(value) for value in values]
    except ValueError:
        fail_to_read(path, f"{what} is '{text}', not {count} numbers")


def read_lef_sizes(path, units):
    """Return {macro or site: (width, height)} in DEF units from a LEF."""
    sizes = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (round(float(words[1]) * units), round(float(words[3].rstrip(";")) * units))
            elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
                name = None
    if not sizes:
        fail_to_read(path, "no MACRO or SITE with a SIZE")
    return sizes


def statements(stream, path, section):
    """Yield the statements of a DEF section, each joined into one string."""
    text = []
    for line in stream:
        if line.startswith(f"END {section}"):
            if " ".join(text).strip():
                fail_to_read(path, f"unterminated statement in {section}: {' '.join(text)[:80]}")
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    fail_to_read(path, f"no END {section}")


def read_def(path):
    """Return units, die, row boxes, components and signal pins of a DEF."""
    units = die = None
    rows = []
    components = pins = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    fail_to_read(path, "DIEAREA is not a rectangle")
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("ROW "):
                words = line.split()
                if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
                    fail_to_read(path, f"unparsed row: {line.strip()}")
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS "):
                components = read_components(statements(stream, path, "COMPONENTS"), path)
            elif line.startswith("PINS "):
                pins = read_pins(statements(stream, path, "PINS"), path)
    if units is None or die is None:
        fail_to_read(path, "no UNITS or DIEAREA")
    if not rows:
        fail_to_read(path, "no ROW, so no core")
    if components is None:
        fail_to_read(path, "no COMPONENTS section")
    if pins is None:
        fail_to_read(path, "no PINS section")
    return units, die, rows, components, pins


def read_components(entries, path):
    """Return [(name, master, x, y, orient)] for the placed components."""
    found = []
    for statement in entries:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail_to_read(path, f"unparsed component: {statement[:80]}")
        place = PLACEMENT.search(statement)
        if not place:
            if "+ UNPLACED" in statement or "+" not in statement:
                fail_to_read(path, f"component {words[1]} is not placed")
            fail_to_read(path, f"unparsed component: {statement[:80]}")
        if place.group(4) not in TURNS:
            fail_to_read(path, f"component {words[1]} has orientation {place.group(4)}")
        found.append((words[1], words[2], int(place.group(2)), int(place.group(3)), place.group(4)))
    return found


def read_pins(entries, path):
    """Return {name: (layer, shape, x, y, orient)} for the signal pins."""
    pins = {}
    for statement in entries:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            fail_to_read(path, f"unparsed pin: {statement[:80]}")
        name = words[1]
        if re.search(r"\+ USE (POWER|GROUND)\b", statement):
            continue
        ports = statement.split("+ PORT")[1:] or [statement]
        found = []
        for port in ports:
            shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = PLACEMENT.findall(port)
            if len(place) != 1:
                fail_to_read(path, f"pin {name} has {len(place)} locations in a port, expected one")
            for layer, *shape in shapes:
                found.append((layer, tuple(int(v) for v in shape), int(place[0][1]), int(place[0][2]), place[0][3]))
        if len(found) != 1:
            fail_to_read(path, f"pin {name} has {len(found)} shapes, expected one")
        if found[0][4] not in TURNS:
            fail_to_read(path, f"pin {name} has orientation {found[0][4]}")
        pins[name] = found[0]
    return pins


def box_of(x, y, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def find_edges(pins, die, path):
    """Return {name: pin} with the pin's edge, its box and its centre along the edge from the die's corner."""
    found = {}
    for name, (layer, shape, x, y, orient) in pins.items():
        corners = [TURNS[orient](shape[0], shape[1]), TURNS[orient](shape[2], shape[3])]
        box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
               x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        touching = [edge for edge, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                                ("north", box[3] >= die[3]), ("south", box[1] <= die[1])) if touches]
        if len(touching) != 1:
            fail_to_read(path, f"pin {name} touches edges {touching or 'none'}, expected one")
        edge = touching[0]
        along = (box[0] + box[2]) / 2 - die[0] if edge in ("north", "south") else (box[1] + box[3]) / 2 - die[1]
        found[name] = {"edge": edge, "layer": layer, "shape": shape, "orient": orient, "box": box, "along": along}
    return found


def read_pin_order(path):
    """Return {edge: [(position_um, name, layer)]} from a pin order file of scripts/pin_order.py."""
    edges = {edge: [] for edge in EDGES}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "edge":
                continue
            if len(fields) not in (5, 6) or fields[0] not in edges:
                fail_to_read(path, f"unparsed line {number}: {line.strip()}")
            edges[fields[0]].append((float(fields[4]), fields[2], fields[3]))
    for edge in ("west", "east", "north"):
        if not edges[edge]:
            fail_to_read(path, f"no {edge} pins")
    return {edge: sorted(entries) for edge, entries in edges.items()}


def pin_group(name):
    """Group of a pin as flow/pins.tcl places it."""
    for prefix in ("cell_", "hist_", "res_", "cfg_", "clk_"):
        if name.startswith(prefix):
            return prefix
    return "north_east"


def tcl_round(value):
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


failed = []
checked = []


def report(name, faults, summary):
    checked.append(name)
    if faults:
        print(f"FAIL {name}: {len(faults)} faults")
        for fault in faults[:10]:
            print(f"     {fault}")
        if len(faults) > 10:
            print(f"     and {len(faults) - 10} more")
        failed.append(name)
    else:
        print(f"PASS {name}: {summary}")


def main():
    parser = argparse.ArgumentParser(description="Check the w128 derivative's floorplan and pins.")
    parser.add_argument("layout_def", help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="DIE_AREA, CORE_AREA, MACRO_HALO and SRAM_NAME as make "
                        "evaluates the layout settings, one NAME = VALUE a line")
    parser.add_argument("--sram-size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="SRAM size in um that the specification gives")
    parser.add_argument("--base-pin-order", required=True, help="the released base's pin order file")
    parser.add_argument("--horizontal-pitch", type=float, default=1.68, help="west and east pin pitch in um")
    parser.add_argument("--vertical-pitch", type=float, default=1.92, help="north pin pitch in um")
    parser.add_argument("--clearance", type=float, default=1.0, help="least SRAM halo to core edge in um")
    args = parser.parse_args()
    for path in (args.layout_def, args.settings, args.base_pin_order):
        if not os.path.isfile(path):
            fail_to_read(path, "no such file")
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            fail_to_read(args.settings, f"{name} is not set in the environment")

    # Read the settings, the LEFs and the DEF
    settings = read_settings(args.settings)
    sram_master = settings["SRAM_NAME"]
    die_um = numbers(settings["DIE_AREA"], 4, args.settings, "DIE_AREA")
    core_um = numbers(settings["CORE_AREA"], 4, args.settings, "CORE_AREA")
    halo_um = numbers(settings["MACRO_HALO"], 2, args.settings, "MACRO_HALO")
    print(f"Reading {args.layout_def}")
    units, die, rows, components, def_pins = read_def(args.layout_def)
    cell_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef", f"{sram_master}.lef")
    for path in (cell_lef, sram_lef):
        if not os.path.isfile(path):
            fail_to_read(path, "no such file")
    sizes = read_lef_sizes(cell_lef, units)
    sizes.update(read_lef_sizes(sram_lef, units))
    if sram_master not in sizes:
        fail_to_read(sram_lef, f"no MACRO {sram_master}")
    site_heights = {sizes[site][1] for site, *_ in rows if site in sizes}
    if len(site_heights) != 1:
        fail_to_read(cell_lef, f"the rows' sites have heights {sorted(site_heights)}, expected one")
    row_height = site_heights.pop()
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[4] for row in rows), max(row[2] for row in rows) + row_height)
    pins = find_edges(def_pins, die, args.layout_def)
    dbu = lambda value: round(value * units)
    um = lambda value: value / units
    print(f"Die {um(die[2] - die[0]):.2f} x {um(die[3] - die[1]):.2f} um, core from its rows {um(core[0]):.2f} "
          f"{um(core[1]):.2f} {um(core[2]):.2f} {um(core[3]):.2f} um, {len(components)} components, {len(pins)} "
          f"signal pins")

    # Outline as the layout settings derive it
    faults = []
    want_die = tuple(dbu(value) for value in die_um)
    want_core = tuple(dbu(value) for value in core_um)
    if die != want_die:
        faults.append(f"die {' '.join(f'{um(v):.2f}' for v in die)} um, the settings give {settings['DIE_AREA']}")
    if core != want_core:
        faults.append(f"core {' '.join(f'{um(v):.2f}' for v in core)} um, the settings give {settings['CORE_AREA']}")
    report("outline", faults, f"die {settings['DIE_AREA']} and core {settings['CORE_AREA']} um as the settings derive "
           f"them, die area {um(die[2] - die[0]) * um(die[3] - die[1]):,.0f} um2")

    # SRAMs: twelve of the SRAM, at its size, in R0 or MX, inside the core, one for each age and bank
    faults = []
    lef_size = tuple(um(value) for value in sizes[sram_master])
    if any(abs(have - want) > 0.0005 for have, want in zip(lef_size, args.sram_size)):
        faults.append(f"{sram_master} is {lef_size[0]:.2f} x {lef_size[1]:.2f} um in its LEF, the specification "
                      f"gives {args.sram_size[0]:.2f} x {args.sram_size[1]:.2f} um")
    srams = {}
    banks = {}
    for name, master, x, y, orient in components:
        if master == sram_master:
            srams[name] = box_of(x, y, sizes[master], orient)
            if orient not in SRAM_ORIENTATIONS:
                faults.append(f"{name} is placed {orient}, not R0 (N) or MX (FS)")
            box = srams[name]
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                faults.append(f"{name} at {um(box[0]):.2f} {um(box[1]):.2f} um leaves the core")
            match = SRAM_NAME_PATTERN.search(name)
            if not match:
                faults.append(f"{name} names no age and bank")
            else:
                banks.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
        elif master not in sizes:
            faults.append(f"{name} is a {master}, which is neither a cell of the library nor {sram_master}")
    for age in range(AGES):
        for bank in range(BANKS):
            count = len(banks.get((age, bank), []))
            if count != 1:
                faults.append(f"{count} SRAMs for g_age[{age}].g_bank[{bank}], expected one")
    if len(srams) != AGES * BANKS:
        faults.append(f"{len(srams)} {sram_master}, expected {AGES * BANKS}")
    names = sorted(srams)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(srams[name], srams[other]):
                faults.append(f"{name} overlaps {other}")
    orientations = sorted({orient for name, master, x, y, orient in components if master == sram_master})
    report("SRAMs", faults, f"{len(srams)} {sram_master} of {lef_size[0]:.2f} x {lef_size[1]:.2f} um, placed "
           f"{' and '.join(orientations)}, inside the core, one for each age and bank")

    # No cell within a halo
    halo_x, halo_y = dbu(halo_um[0]), dbu(halo_um[1])
    keepouts = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
                for name, box in srams.items()]
    faults = []
    cells = 0
    for name, master, x, y, orient in components:
        if master == sram_master or master not in sizes:
            continue
        cells += 1
        box = box_of(x, y, sizes[master], orient)
        for macro, keepout in keepouts:
            if overlap(box, keepout):
                faults.append(f"{name} ({master}) at {um(x):.2f} {um(y):.2f} um lies within the halo of {macro}")
    report("halos", faults, f"none of {cells} cells within {halo_um[0]:g} um beside or {halo_um[1]:g} um above or "
           f"below an SRAM")

    # Pin edges and layers
    order = read_pin_order(args.base_pin_order)
    base_edge = {name: edge for edge, entries in order.items() for _, name, _ in entries}
    base_layer = {name: layer for entries in order.values() for _, name, layer in entries}
    faults = []
    for name in sorted(set(base_edge) - set(pins)):
        faults.append(f"{name} is missing, the base has it {base_edge[name]} on {base_layer[name]}")
    for name in sorted(set(pins) - set(base_edge)):
        faults.append(f"{name} is {pins[name]['edge']} on {pins[name]['layer']}, the base has no such pin")
    for name in sorted(set(pins) & set(base_edge)):
        pin = pins[name]
        if (pin["edge"], pin["layer"]) != (base_edge[name], base_layer[name]):
            faults.append(f"{name} is {pin['edge']} on {pin['layer']}, the base's {base_edge[name]} on "
                          f"{base_layer[name]}")
    shapes = {}
    for name, pin in pins.items():
        shapes.setdefault((pin["edge"], pin["layer"]), set()).add(pin["shape"])
    for (edge, layer), found in sorted(shapes.items()):
        if len(found) != 1:
            faults.append(f"{edge} pins on {layer} have {len(found)} shapes: {sorted(found)[:3]}")
    counts = {edge: sum(pin["edge"] == edge for pin in pins.values()) for edge in EDGES}
    report("pin edges", faults, f"{counts['west']} west and {counts['east']} east on Metal3, {counts['north']} north "
           f"on Metal2, {counts['south']} south, as the base's, one shape for each edge")

    # Pin order, edge by edge
    faults = []
    for edge in ("west", "east", "north"):
        here = [name for _, name in sorted((pin["along"], name) for name, pin in pins.items() if pin["edge"] == edge)]
        base = [name for _, name, _ in order[edge] if name in pins and pins[name]["edge"] == edge]
        here = [name for name in here if name in base_edge and base_edge[name] == edge]
        for index, (name, base_name) in enumerate(zip(here, base)):
            if name != base_name:
                faults.append(f"{edge} pin {index + 1} is {name}, the base's is {base_name}")
                break
    report("pin order", faults, "west, east and north pins in the base's order")

    # Channels between the macro rows of the west block, by the rule of flow/pins.tcl
    core_centre = (core[0] + core[2]) // 2
    spans = sorted({(box[1], box[3]) for box in srams.values() if box[2] < core_centre})
    channels = []
    covered = core[1]
    for bottom, top in spans:
        if bottom > covered + 2 * halo_y:
            channels.append((covered + halo_y, bottom - halo_y))
        covered = max(covered, top)
    channels.append((covered + halo_y, core[3]))
    channel_text = ", ".join(f"{um(low):.2f} to {um(high):.2f}" for low, high in channels)
    print(f"Channels of the west block: {channel_text} um")

    # West and east pins centred on their channels at the base's pitch
    faults = []
    pitch = args.horizontal_pitch
    centres = {}
    if len(channels) != 2:
        faults.append(f"the west block leaves {len(channels)} channels ({channel_text} um), not a south and a north")
    else:
        south, north = channels
        centres = {"cell_": um(north[0] + north[1]) / 2, "hist_": um(south[0] + south[1]) / 2,
                   "res_": um(south[0] + south[1]) / 2}
    groups = {}
    for edge in ("west", "east"):
        for _, name, _ in order[edge]:
            groups.setdefault(pin_group(name), []).append(name)
    for prefix, names in sorted(groups.items()):
        if prefix not in centres:
            continue
        first = centres[prefix] - (len(names) - 1) * pitch / 2
        for index, name in enumerate(names):
            want = dbu(tcl_round((first + index * pitch) / pitch) * pitch)
            pin = pins.get(name)
            if pin and pin["edge"] in ("west", "east") and abs(pin["along"] - want) > 0.5:
                faults.append(f"{name} is at y {um(pin['along']):.3f} um, the base's rule puts it at "
                              f"{um(want):.3f} um ({pitch:g} um pitch about the {prefix}* centre "
                              f"{centres[prefix]:.3f} um)")
    group_text = ", ".join(f"{prefix}* {len(names)} about {centres[prefix]:.2f}" for prefix, names
                           in sorted(groups.items()) if prefix in centres)
    report("west and east pins", faults, f"{group_text} um at {pitch:g} um, cell_* on the north channel, hist_* and "
           f"res_* on the south")

    # North pins at the base's pitch, each group as tight as the base's
    faults = []
    pitch = args.vertical_pitch
    north = sorted((pin["along"], name) for name, pin in pins.items() if pin["edge"] == "north")
    base_position = {name: dbu(position) for position, name, _ in order["north"]}
    for along, name in north:
        if round(along) % dbu(pitch):
            faults.append(f"{name} is at x {um(along):.3f} um, off the {pitch:g} um grid")
    for (left, left_name), (right, right_name) in zip(north, north[1:]):
        if left_name not in base_position or right_name not in base_position:
            continue
        gap = right - left
        base_gap = base_position[right_name] - base_position[left_name]
        same_group = pin_group(left_name) == pin_group(right_name)
        if same_group and abs(gap - base_gap) > 0.5:
            faults.append(f"{left_name} to {right_name} is {um(gap):.3f} um, the base's {um(base_gap):.3f} um")
        elif not same_group and abs(gap - base_gap) > dbu(pitch) + 0.5:
            faults.append(f"{left_name} to {right_name}, between groups, is {um(gap):.3f} um, the base's "
                          f"{um(base_gap):.3f} um within one pitch")
    span = (um(north[0][0]), um(north[-1][0])) if north else (0.0, 0.0)
    report("north pins", faults, f"{len(north)} pins from x {span[0]:.2f} to {span[1]:.2f} um, centre "
           f"{(span[0] + span[1]) / 2:.2f} um against the core's {um(core_centre):.2f} um, on the {pitch:g} um grid "
           f"with the base's gaps")

    # Keep the SRAMs and their halos off the pin bands
    bands = {}
    for name, pin in sorted(pins.items(), key=lambda item: EDGES.index(item[1]["edge"])):
        if pin["edge"] in ("west", "east"):
            key = (pin["edge"], pin_group(name))
            low, high = bands.get(key, (pin["box"][1], pin["box"][3]))
            bands[key] = (min(low, pin["box"][1]), max(high, pin["box"][3]))
    clearance = dbu(args.clearance)
    faults = []
    for name, (x0, y0, x1, y1) in sorted(srams.items()):
        for (edge, prefix), (low, high) in bands.items():
            gap = x0 - halo_x - core[0] if edge == "west" else core[2] - x1 - halo_x
            if gap <= clearance and y0 - halo_y <= high and low <= y1 + halo_y:
                faults.append(f"{name} with its halo is {um(gap):.2f} um from the {edge} core edge "
                              f"across the {prefix}* band at {um(low):.2f} to {um(high):.2f} um")
    band_text = ", ".join(f"{edge} {prefix}* {um(low):.2f} to {um(high):.2f} um"
                          for (edge, prefix), (low, high) in bands.items())
    report("SRAMs clear of pin bands", faults, f"{len(srams)} SRAMs with a {halo_um[0]:g} x {halo_um[1]:g} um halo "
           f"more than {args.clearance:g} um from the west and east core edges at {band_text}")

    if failed:
        print(f"check_w128_floorplan: FAIL, {len(failed)} of {len(checked)} checks failed: {', '.join(failed)}")
        sys.exit(1)
    print(f"check_w128_floorplan: PASS, {len(checked)} checks on {os.path.basename(args.layout_def)}")


if __name__ == "__main__":
    main()
