#!/usr/bin/env python3
"""Pin check of the compact derivative."""
import argparse
import hashlib
import os
import re
import sys

# The SRAM size is that of its LEF macro, so that no LEF needs to be read
SRAM_MASTER = "RM_IHPSG13_2P_256x16_c2_bm_bist"
SRAM_SIZE_UM = (419.95, 136.97)
EDGES = ("west", "east", "north", "south")
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail_to_read(path, reason):
    print(f"FAIL reading {path}: {reason}")
    print(f"check_compact_pins: FAIL, cannot read {path}")
    sys.exit(2)


def statements(lines, path, section):
    """Yield the statements of a DEF section, each joined into one string."""
    text = []
    for line in lines:
        if line.startswith(f"END {section}"):
            if " ".join(text).strip():
                fail_to_read(path, f"unterminated statement in {section}: {' '.join(text)[:80]}")
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    fail_to_read(path, f"no END {section}")


def read_def(path, need_layout):
    """Return units, die, core x range, signal pins and SRAM boxes of a DEF."""
    units = die = None
    rows = []
    pins = None
    srams = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail_to_read(path, "DIEAREA is not a rectangle")
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("ROW "):
                words = line.split()
                if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
                    fail_to_read(path, f"unparsed row: {line.strip()}")
                x, count, step = int(words[3]), int(words[7]), int(words[11])
                rows.append((x, x + count * step))
            elif line.startswith("COMPONENTS ") and need_layout:
                srams = read_srams(statements(stream, path, "COMPONENTS"), path, units)
            elif line.startswith("PINS "):
                pins = read_pins(statements(stream, path, "PINS"), path)
                if not need_layout:
                    break
    if units is None or die is None:
        fail_to_read(path, "no UNITS or DIEAREA")
    if pins is None:
        fail_to_read(path, "no PINS section")
    if need_layout and not rows:
        fail_to_read(path, "no ROW, so no core edges")
    if need_layout and srams is None:
        fail_to_read(path, "no COMPONENTS section")
    core = (min(row[0] for row in rows), max(row[1] for row in rows)) if rows else None
    return units, die, core, find_edges(pins, die, path), srams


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
            place = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if len(place) != 1:
                fail_to_read(path, f"pin {name} has {len(place)} locations in a port, expected one")
            for layer, *shape in shapes:
                found.append((layer, tuple(int(v) for v in shape), int(place[0][0]), int(place[0][1]), place[0][2]))
        if len(found) != 1:
            fail_to_read(path, f"pin {name} has {len(found)} shapes, expected one")
        if found[0][4] not in TURNS:
            fail_to_read(path, f"pin {name} has orientation {found[0][4]}")
        pins[name] = found[0]
    return pins


def read_srams(entries, path, units):
    """Return {name: (x0, y0, x1, y1)} for the SRAM macros."""
    if units is None:
        fail_to_read(path, "COMPONENTS before UNITS")
    width, height = (round(size * units) for size in SRAM_SIZE_UM)
    srams = {}
    for statement in entries:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail_to_read(path, f"unparsed component: {statement[:80]}")
        if words[2] != SRAM_MASTER:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place or place.group(3) not in TURNS:
            fail_to_read(path, f"SRAM {words[1]} is not placed with a known orientation")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        dx, dy = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        srams[words[1]] = (x, y, x + dx, y + dy)
    return srams


def find_edges(pins, die, path):
    """Return {name: pin} with the pin's edge, its box in die coordinates and its offset from the edge."""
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
        distance = {"west": x - die[0], "east": die[2] - x, "north": die[3] - y, "south": y - die[1]}[edge]
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        found[name] = {"edge": edge, "layer": layer, "shape": shape, "orient": orient,
                       "distance": distance, "y": y - die[1], "box": box, "along": along}
    return found


def read_table(path):
    """Return the recorded SHA-256 and the west and east pins of compact/edge_pins.py's table."""
    digest = None
    pins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                match = re.search(r"SHA-256 ([0-9a-f]{64})\b", line)
                if match:
                    digest = match.group(1)
                continue
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 9 or fields[1] not in ("west", "east") or \
                    not all(re.fullmatch(r"-?\d+", value) for value in fields[3:]):
                fail_to_read(path, f"unparsed line {number}: {line.strip()}")
            name, edge, layer, *numbers = fields
            numbers = [int(value) for value in numbers]
            if name in pins:
                fail_to_read(path, f"pin {name} listed twice")
            pins[name] = {"edge": edge, "layer": layer, "shape": tuple(numbers[:4]), "orient": "N",
                          "distance": numbers[4], "y": numbers[5]}
    if digest is None:
        fail_to_read(path, "no SHA-256 in the header")
    if not pins:
        fail_to_read(path, "no pins")
    return digest, pins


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
    if not edges["north"]:
        fail_to_read(path, "no north pins")
    return edges


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


failed = []


def report(name, faults, summary):
    if faults:
        print(f"FAIL {name}: {len(faults)} faults")
        for fault in faults[:10]:
            print(f"     {fault}")
        if len(faults) > 10:
            print(f"     and {len(faults) - 10} more")
        failed.append(name)
    else:
        print(f"PASS {name}: {summary}")


def describe(pin):
    x0, y0, x1, y1 = pin["shape"]
    return (f"{pin['edge']} {pin['layer']} ({x0} {y0}) ({x1} {y1}) {pin['orient']}, "
            f"{pin['distance']} from the edge, y {pin['y']}")


def main():
    parser = argparse.ArgumentParser(description="Check the compact derivative's pins against the base's.")
    parser.add_argument("compact_def", help="the compact derivative's DEF, floorplan, placed or routed")
    parser.add_argument("base", help="the base's routed DEF, or the table compact/edge_pins.py wrote from it")
    parser.add_argument("--base-sha256", help="SHA-256 of the released base's routed DEF, required with the table")
    parser.add_argument("--base-pin-order", help="the base's pin order file, for the north pins with the table")
    parser.add_argument("--halo", nargs=2, type=float, default=(10.0, 5.0), metavar=("X", "Y"),
                        help="SRAM halo in um (default 10 5)")
    parser.add_argument("--clearance", type=float, default=1.0, help="least SRAM halo to core edge in um")
    args = parser.parse_args()
    for path in (args.compact_def, args.base, args.base_pin_order):
        if path and not os.path.isfile(path):
            fail_to_read(path, "no such file")

    # Read the compact DEF
    print(f"Reading {args.compact_def}")
    units, die, core, pins, srams = read_def(args.compact_def, need_layout=True)
    if units != 1000:
        fail_to_read(args.compact_def, f"{units} DEF units per um, the table's are 1000")
    print(f"Die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um, core edges from its ROWs "
          f"at x {core[0] / units:.2f} and {core[1] / units:.2f} um, {len(pins)} signal pins, {len(srams)} SRAMs")

    # Read the base, a DEF or the table
    with open(args.base) as stream:
        head = stream.read(4096)
    if re.search(r"^(VERSION|DESIGN|DIEAREA) ", head, re.M):
        print(f"Reading the base's DEF {args.base}")
        if args.base_pin_order:
            fail_to_read(args.base_pin_order, "a pin order file is only read with the table")
        digest = sha256(args.base)
        base_units, _, _, base_pins, _ = read_def(args.base, need_layout=False)
        if base_units != units:
            fail_to_read(args.base, f"{base_units} DEF units per um, the compact's are {units}")
        base_north = sorted((pin["along"], name, pin["layer"]) for name, pin in base_pins.items()
                            if pin["edge"] == "north")
        base_edge = {name: pin for name, pin in base_pins.items() if pin["edge"] in ("west", "east")}
        source = "the base's DEF"
        faults = []
        if args.base_sha256 and digest != args.base_sha256:
            faults.append(f"{args.base} has SHA-256 {digest}, not {args.base_sha256}")
        released = "as released" if args.base_sha256 else "not compared with the release"
    elif head.startswith("# West and east pins"):
        print(f"Reading the base's table {args.base}")
        if not args.base_sha256:
            fail_to_read(args.base, "no --base-sha256 to hold its recorded SHA-256 to")
        digest, base_edge = read_table(args.base)
        faults = []
        if digest != args.base_sha256:
            faults.append(f"{args.base} records SHA-256 {digest}, not {args.base_sha256}")
        released = "as released"
        base_north = source = None
        if args.base_pin_order:
            source = f"the pin order file {args.base_pin_order}"
            print(f"Reading the base's pin order {args.base_pin_order}")
            order = read_pin_order(args.base_pin_order)
            base_north = order["north"]

            # Check that the pin order file comes from the same layout as the table
            listed = {name: (position, layer) for edge in ("west", "east") for position, name, layer in order[edge]}
            for name in sorted(set(listed) ^ set(base_edge)):
                faults.append(f"{name} is in {'the pin order file' if name in listed else 'the table'} only")
            for name in sorted(set(listed) & set(base_edge)):
                pin = base_edge[name]
                centre = (pin["y"] + (pin["shape"][1] + pin["shape"][3]) / 2) / units
                position, layer = listed[name]
                if layer != pin["layer"] or abs(position - centre) > 0.0005:
                    faults.append(f"{name} is at {position:.3f} um on {layer} in the pin order file, "
                                  f"{centre:.3f} um on {pin['layer']} in the table")
    else:
        fail_to_read(args.base, "neither a DEF nor a table of compact/edge_pins.py")
    report("base", faults, f"{args.base}, SHA-256 {digest[:8]}... {released}, {len(base_edge)} west and east pins")

    # Compare the west and east pins
    faults = []
    matched = {"west": 0, "east": 0}
    for name in sorted(base_edge, key=lambda n: (base_edge[n]["edge"], base_edge[n]["y"], n)):
        want = base_edge[name]
        have = pins.get(name)
        if have is None:
            faults.append(f"{name} is missing, base {describe(want)}")
            continue
        keys = ("edge", "layer", "shape", "orient", "distance", "y")
        if any(have[key] != want[key] for key in keys):
            faults.append(f"{name} is {describe(have)}; base {describe(want)}")
            continue
        matched[want["edge"]] += 1
    report("west and east pins", faults,
           f"{matched['west']} west and {matched['east']} east pins with the base's layer, shape and position")

    # Look for west and east pins the base lacks
    extra = sorted(name for name, pin in pins.items() if pin["edge"] in ("west", "east") and name not in base_edge)
    report("no other west or east pins", [f"{name} is on the {pins[name]['edge']} edge, the base has it on "
                                         f"no west or east edge" for name in extra],
           f"{sum(pin['edge'] in ('west', 'east') for pin in pins.values())} west and east pins, all the base's")

    # Compare the north pins in order
    north = sorted((pin["along"], name, pin["layer"]) for name, pin in pins.items() if pin["edge"] == "north")
    faults = []
    if base_north is None:
        faults.append("the table has no north pins; give the base's DEF or --base-pin-order")
    else:
        names = [name for _, name, _ in north]
        base_names = [name for _, name, _ in base_north]
        base_layers = {name: layer for _, name, layer in base_north}
        for name in sorted(set(base_names) - set(names)):
            faults.append(f"{name} is north in the base, {pins[name]['edge'] if name in pins else 'missing'} here")
        for name in sorted(set(names) - set(base_names)):
            faults.append(f"{name} is north here, not in the base")
        for _, name, layer in north:
            if name in base_layers and layer != base_layers[name]:
                faults.append(f"{name} is on {layer}, the base's on {base_layers[name]}")
        common = [name for name in names if name in base_layers]
        base_common = [name for name in base_names if name in set(names)]
        for index, (name, base_name) in enumerate(zip(common, base_common)):
            if name != base_name:
                faults.append(f"north pin {index + 1} from the west is {name}, the base's is {base_name}")
                break
    report("north pins", faults, f"{len(north)} north pins in the base's order and layers, from {source}")

    # Look for south pins
    south = sorted(name for name, pin in pins.items() if pin["edge"] == "south")
    report("south edge", [f"{name} is on the south edge" for name in south], "no south pins")

    # Keep the SRAMs and their halos off the pin bands
    bands = {}
    for name, pin in sorted(pins.items(), key=lambda item: EDGES.index(item[1]["edge"])):
        if pin["edge"] in ("west", "east"):
            key = (pin["edge"], name.split("_")[0] + "_")
            low, high = bands.get(key, (pin["box"][1], pin["box"][3]))
            bands[key] = (min(low, pin["box"][1]), max(high, pin["box"][3]))
    halo_x, halo_y = (round(value * units) for value in args.halo)
    clearance = round(args.clearance * units)
    faults = []
    if not srams:
        faults.append(f"no {SRAM_MASTER} in the DEF")
    for name, (x0, y0, x1, y1) in sorted(srams.items()):
        for (edge, prefix), (low, high) in bands.items():
            gap = x0 - halo_x - core[0] if edge == "west" else core[1] - x1 - halo_x
            if gap <= clearance and y0 - halo_y <= high and low <= y1 + halo_y:
                faults.append(f"{name} with its halo is {gap / units:.2f} um from the {edge} core edge "
                              f"across the {prefix}* band at {low / units:.2f} to {high / units:.2f} um")
    band_text = ", ".join(f"{edge} {prefix}* {low / units:.2f} to {high / units:.2f} um"
                          for (edge, prefix), (low, high) in bands.items())
    report("SRAMs clear of pin bands", faults,
           f"{len(srams)} SRAMs with a {args.halo[0]:g} x {args.halo[1]:g} um halo more than {args.clearance:g} um "
           f"from the west and east core edges at {band_text}")

    counts = f"{matched['west']} west, {matched['east']} east, {len(north)} north pins as the base's"
    if failed:
        print(f"check_compact_pins: FAIL, {len(failed)} of 6 checks failed: {', '.join(failed)}")
        sys.exit(1)
    print(f"check_compact_pins: PASS, {counts}")


if __name__ == "__main__":
    main()
