#!/usr/bin/env python3
# Channel capacity of the compact floorplan

import hashlib
import math
import os
import re
import sys
from collections import defaultdict

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ROUTING_LAYERS_TCL = os.path.join(PROJECT_DIR, "flow", "routing_layers.tcl")

SRAM_MASTER = "RM_IHPSG13_2P_256x16_c2_bm_bist"
SRAM_NAME = re.compile(r"g_age\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]")
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
READ_ACCESS = ("B_ADDR", "B_MEN", "B_REN", "B_CLK")
PORT_GROUPS = ("cell_", "hist_", "res_", "cfg_")
HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")

# Metal5 beside a wide strap: 0.24 um spacing for lines of 0.39 um and wider with more than 1 um of parallel
# run, plus half the 0.20 um minimum width of the wire on the track
STRAP_KEEPOUT_UM = 0.24 + 0.10

# A free band narrower than this between macro rows or columns is a seam, not a channel
MIN_CHANNEL_UM = 20.0


def fail(message):
    print(f"compact_channels: FAIL, {message}")
    sys.exit(1)


def progress(message):
    print(f"compact_channels: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def section(text, name, path, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.MULTILINE | re.DOTALL)
    if not match:
        if required:
            fail(f"no complete {name} section in {path}")
        return ""
    return match.group(1)


def layer_adjustments(path):
    adjustments = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"routing layer settings not read: {error}")
    for line in lines:
        words = line.split("#", 1)[0].split()
        if words[:1] != ["set_global_routing_layer_adjustment"]:
            continue
        if len(words) != 3:
            fail(f"layer adjustment not parsed: '{line.strip()}'")
        span = words[1].split("-")
        first, last = int(span[0][5:]), int(span[-1][5:])
        for level in range(first, last + 1):
            adjustments[f"Metal{level}"] = float(words[2])
    for layer in HORIZONTAL + VERTICAL:
        if layer not in adjustments:
            fail(f"no global routing adjustment for {layer} in {path}")
    return adjustments


class Design:
    def __init__(self, path, with_nets):
        self.path = path
        progress(f"reading {path}")
        try:
            with open(path, encoding="ascii", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"DEF not read: {error}")
        self.sha = sha256(path)

        # Units, die, core from the rows
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
        if not units:
            fail(f"no UNITS DISTANCE MICRONS in {path}")
        self.scale = float(units.group(1))
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
        if not die:
            fail(f"no DIEAREA of two corners in {path}")
        self.die = [int(value) / self.scale for value in die.groups()]
        self.core = self.read_core(text)

        # Tracks per layer
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;", text, re.MULTILINE):
            self.tracks[(layer, axis)] = (int(start) / self.scale, int(count), int(step) / self.scale)
        for layer in HORIZONTAL:
            if (layer, "Y") not in self.tracks:
                fail(f"no Y tracks of {layer} in {path}")
        for layer in VERTICAL:
            if (layer, "X") not in self.tracks:
                fail(f"no X tracks of {layer} in {path}")

        self.read_components(section(text, "COMPONENTS", path))
        self.read_halo(section(text, "BLOCKAGES", path, required=False))
        self.read_pins(section(text, "PINS", path))
        if with_nets:
            self.supply = self.read_special(section(text, "SPECIALNETS", path))
            self.read_nets(section(text, "NETS", path))

    def read_core(self, text):
        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                          text, re.MULTILINE)
        if not rows:
            fail(f"no ROW statements in {self.path}")
        height = None
        ys = sorted({int(row[1]) for row in rows})
        if len(ys) > 1:
            height = min(b - a for a, b in zip(ys, ys[1:]))
        if height is None:
            fail(f"row height not found in {self.path}")
        left = min(int(row[0]) for row in rows)
        right = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
        self.row_height = height / self.scale
        return [left / self.scale, ys[0] / self.scale, right / self.scale, (ys[-1] + height) / self.scale]

    def read_components(self, body):
        self.masters = {}
        self.places = {}
        self.macros = []
        for entry in body.split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                fail(f"component entry not parsed: '{' '.join(words)[:80]}'")
            name, master = words[1], words[2]
            self.masters[name] = master
            place = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
            if place:
                self.places[name] = (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale,
                                     place.group(4))
            if master == SRAM_MASTER:
                match = SRAM_NAME.search(name)
                if not match or not place:
                    fail(f"SRAM {name} has no age and bank in its name or is not placed")
                self.macros.append({"name": name, "age": int(match.group(1)), "bank": int(match.group(2)),
                                    "x": self.places[name][0], "y": self.places[name][1],
                                    "orient": self.places[name][2]})
        if len(self.macros) != 12:
            fail(f"{len(self.macros)} SRAMs of {SRAM_MASTER} in {self.path}, expected 12")

    def read_halo(self, body):
        self.halo = None
        for name, x0, y0, x1, y1 in re.findall(
                r"-\s*PLACEMENT.*?COMPONENT\s+(\S+)\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                body):
            if name in self.places:
                x, y, _ = self.places[name]
                self.halo = (round(x - int(x0) / self.scale, 3), round(y - int(y0) / self.scale, 3))

    def read_pins(self, body):
        self.ports = {}
        for entry in re.split(r"^\s*-\s+", body, flags=re.MULTILINE)[1:]:
            name = entry.split()[0]
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not place:
                fail(f"port {name} of {self.path} is not placed")
            self.ports[name] = (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale)

    def read_special(self, body):
        names = set()
        self.straps = []
        current = None
        for line in body.splitlines():
            head = re.match(r"^\s*-\s+(\S+)", line)
            if head:
                current = head.group(1)
                names.add(current)
            stripe = re.search(r"(?:ROUTED|NEW)\s+Metal5\s+(\d+)\s+\+\s*SHAPE\s+STRIPE\s*"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
            if stripe and int(stripe.group(1)) > 0:
                width = int(stripe.group(1)) / self.scale
                x0, y0 = int(stripe.group(2)), int(stripe.group(3))
                x1 = x0 if stripe.group(4) == "*" else int(stripe.group(4))
                y1 = y0 if stripe.group(5) == "*" else int(stripe.group(5))
                if y0 != y1:
                    fail(f"Metal5 supply strap of {current} is not horizontal in {self.path}")
                self.straps.append((min(x0, x1) / self.scale, max(x0, x1) / self.scale, y0 / self.scale, width))
        if not names:
            fail(f"no supply nets in {self.path}")
        return names

    def read_nets(self, body):
        self.nets = {}
        self.wires = {}
        self.net_use = {}
        name = None
        header = True
        point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
        segment = re.compile(rf"(?:ROUTED|NEW)\s+(Metal\d)\s+((?:{point}\s*)+)")
        for line in body.splitlines():
            head = re.match(r"^\s*-\s+(\S+)(.*)$", line)
            if head:
                name = head.group(1)
                self.nets[name] = []
                self.wires[name] = []
                header = True
                line = head.group(2)
            if name is None:
                if line.strip():
                    fail(f"net line outside an entry in {self.path}: '{line.strip()[:80]}'")
                continue
            if header:
                before = line.split("+", 1)[0]
                self.nets[name].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", before))
                if "+" in line:
                    header = False
            use = re.search(r"\+\s*USE\s+(\S+)", line)
            if use:
                self.net_use[name] = use.group(1)
            wire = segment.search(line)
            if wire:
                corners = []
                x = y = None
                for px, py in re.findall(point, wire.group(2)):
                    x = x if px == "*" else int(px) / self.scale
                    y = y if py == "*" else int(py) / self.scale
                    corners.append((x, y))
                for first, second in zip(corners, corners[1:]):
                    self.wires[name].append((wire.group(1), first, second))
        if not self.nets:
            fail(f"no nets in {self.path}")

def sram_size():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set, so the SRAM LEF can't be read for the macro size")
    path = os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"{SRAM_MASTER}.lef")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"SRAM LEF not read: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        fail(f"no SIZE in {path}")
    return float(size.group(1)), float(size.group(2))


def macro_box(macro, size):
    return (macro["x"], macro["y"], macro["x"] + size[0], macro["y"] + size[1])


def pins_up(orient):
    if orient in ("FS", "MX"):
        return True
    if orient in ("N", "R0"):
        return False
    fail(f"SRAM orientation {orient} is neither pins up nor pins down")


def merge_bands(intervals):
    bands = []
    for low, high in sorted(intervals):
        if bands and low <= bands[-1][1] + 1e-6:
            bands[-1][1] = max(bands[-1][1], high)
        else:
            bands.append([low, high])
    return bands


def free_bands(low, high, bands):
    gaps = []
    cursor = low
    for band_low, band_high in bands:
        if band_low - cursor > 1e-6:
            gaps.append((cursor, band_low))
        cursor = max(cursor, band_high)
    if high - cursor > 1e-6:
        gaps.append((cursor, high))
    return gaps


def track_count(design, layer, axis, low, high):
    start, count, step = design.tracks[(layer, axis)]
    first = max(0, math.ceil((low - start) / step - 1e-9))
    last = min(count - 1, math.floor((high - start) / step - 1e-9))
    return max(0, last - first + 1)


def track_positions(design, layer, axis, low, high):
    start, count, step = design.tracks[(layer, axis)]
    first = max(0, math.ceil((low - start) / step - 1e-9))
    last = min(count - 1, math.floor((high - start) / step - 1e-9))
    return [start + index * step for index in range(first, last + 1)]


# Macro rows, channels and logic columns of one design, from its macro places
class Floorplan:
    def __init__(self, design, size, strap_offsets):
        self.design = design
        self.size = size
        core = design.core
        boxes = [macro_box(macro, size) for macro in design.macros]
        self.row_bands = merge_bands([(box[1], box[3]) for box in boxes])
        self.column_bands = merge_bands([(box[0], box[2]) for box in boxes])
        self.rows = []
        for low, high in self.row_bands:
            members = [macro for macro, box in zip(design.macros, boxes) if box[1] >= low - 1e-6 and box[3] <= high + 1e-6]
            self.rows.append({"low": low, "high": high, "macros": members})

        # Channels: free heights between rows, each named by the pin edges that face it
        self.channels = []
        for low, high in free_bands(core[1], core[3], self.row_bands):
            if high - low < MIN_CHANNEL_UM:
                continue
            facing = []
            rows = []
            for row in self.rows:
                for macro in row["macros"]:
                    edge = row["high"] if pins_up(macro["orient"]) else row["low"]
                    if abs(edge - low) < 1e-6 or abs(edge - high) < 1e-6:
                        facing.append(macro)
                        if row not in rows:
                            rows.append(row)
            self.channels.append({"low": low, "high": high, "facing": facing, "rows": rows})
        self.channels.sort(key=lambda channel: channel["low"])
        for channel, name in zip(self.channels, ("south", "north") if len(self.channels) == 2 else ()):
            channel["name"] = name
        if len(self.channels) != 2:
            fail(f"{len(self.channels)} channels in {design.path}, expected a south and a north one")

        # Logic columns: free widths between the macro column blocks and the core edges
        self.blocks = merge_bands([(low, high) for low, high in self.column_bands])
        self.logic_columns = [(low, high) for low, high in free_bands(core[0], core[2], self.blocks)
                              if high - low >= MIN_CHANNEL_UM]
        if not self.logic_columns:
            fail(f"no logic column in {design.path}")

        # Metal5 straps over each macro, at the offsets the power grid uses
        self.strap_offsets = strap_offsets

    def macros_in_block(self, block, macros):
        return [macro for macro in macros if macro["x"] >= block[0] - 1e-6 and macro["x"] + self.size[0] <= block[1] + 1e-6]

    def horizontal_capacity(self, adjustments, low, high):
        return sum(track_count(self.design, layer, "Y", low, high) * (1 - adjustments[layer]) for layer in HORIZONTAL)

    def vertical_capacity(self, adjustments, low, high):
        return sum(track_count(self.design, layer, "X", low, high) * (1 - adjustments[layer]) for layer in VERTICAL)

    # Metal5 tracks over an SRAM row that its supply straps leave free
    def metal5_over_row(self, adjustments, row):
        positions = track_positions(self.design, "Metal5", "Y", row["low"], row["high"])
        blocked = set()
        for offset, width in self.strap_offsets:
            centre = row["low"] + offset
            reach = width / 2 + STRAP_KEEPOUT_UM
            blocked.update(y for y in positions if abs(y - centre) < reach - 1e-6)
        return len(positions), len(blocked), (len(positions) - len(blocked)) * (1 - adjustments["Metal5"])


# Supply straps over the base's SRAMs, as offsets from each macro's lower edge, the same for every macro
def strap_pattern(design, size):
    pattern = None
    for macro in design.macros:
        x0, y0, x1, y1 = macro_box(macro, size)
        offsets = sorted({(round(y - y0, 3), width) for sx0, sx1, y, width in design.straps
                          if y0 <= y <= y1 and sx0 < x1 and sx1 > x0})
        if not offsets:
            fail(f"no Metal5 supply straps over {macro['name']} in {design.path}")
        if pattern is None:
            pattern = offsets
        elif offsets != pattern:
            fail(f"Metal5 straps over {macro['name']} differ from the other SRAMs in {design.path}")
    return pattern


def net_classes(design):
    tie_cells = {name for name, master in design.masters.items() if TIE_MASTER.match(master)}
    classes = {}
    for name, connections in design.nets.items():
        if name in design.supply or design.net_use.get(name) in ("POWER", "GROUND"):
            classes[name] = "supply"
        elif any(instance in tie_cells for instance, _ in connections):
            classes[name] = "tie"
        elif len(connections) < 2:
            classes[name] = "unloaded"
        else:
            classes[name] = "signal"
    return classes


def sram_nets(design, classes):
    names = {macro["name"]: macro for macro in design.macros}
    per_macro = {macro["name"]: {"write": set(), "read_access": set(), "read_data": set(), "tie": set(),
                                 "unloaded": set()} for macro in design.macros}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance not in names:
                continue
            kind = classes[net]
            if kind == "supply":
                continue
            if kind in ("tie", "unloaded"):
                per_macro[instance][kind].add(net)
            elif pin.startswith("A_"):
                per_macro[instance]["write"].add(net)
            elif pin.startswith("B_DOUT"):
                per_macro[instance]["read_data"].add(net)
            elif pin.startswith(READ_ACCESS):
                per_macro[instance]["read_access"].add(net)
            else:
                fail(f"signal net {net} on SRAM pin {pin} of {instance} is neither port A nor a read pin of port B")
    return per_macro


# Where each pin of a net sits: cells by their origin, ports by their place
def pin_points(design, connections):
    points = []
    for instance, pin in connections:
        if instance == "PIN":
            if pin in design.ports:
                points.append(design.ports[pin])
        elif instance in design.places:
            points.append(design.places[instance][:2])
    return points


def channel_joins(design, floorplan, classes):
    south, north = floorplan.channels
    count = 0
    for net, connections in design.nets.items():
        if classes[net] != "signal":
            continue
        ys = [y for _, y in pin_points(design, connections)]
        if any(south["low"] <= y < south["high"] for y in ys) and any(north["low"] <= y < north["high"] for y in ys):
            count += 1
    return count


# Nets whose routed wires cross a vertical line at x between y0 and y1, or a horizontal line at y
def crossings(design, classes, axis, position, low, high, layers):
    found = set()
    for net, wires in design.wires.items():
        if classes.get(net) != "signal":
            continue
        for layer, first, second in wires:
            if layer not in layers:
                continue
            if axis == "x":
                if first[1] == second[1] and low <= first[1] <= high and min(first[0], second[0]) < position < max(first[0], second[0]):
                    found.add(net)
                    break
            elif first[0] == second[0] and low <= first[0] <= high and min(first[1], second[1]) < position < max(first[1], second[1]):
                found.add(net)
                break
    return len(found)


def port_groups(design):
    groups = defaultdict(list)
    for name, (x, y) in design.ports.items():
        for prefix in PORT_GROUPS:
            if name.startswith(prefix):
                distances = {"west": x - design.die[0], "east": design.die[2] - x,
                             "south": y - design.die[1], "north": design.die[3] - y}
                edge = min(distances, key=distances.get)
                groups[prefix].append((edge, y))
    return groups


def port_band(groups, prefix):
    edges = {edge for edge, _ in groups[prefix]}
    ys = [y for _, y in groups[prefix]]
    return edges, min(ys), max(ys)


def channel_of(floorplan, low, high):
    for channel in floorplan.channels:
        if channel["low"] <= low and high <= channel["high"]:
            return channel["name"], "inside"
    for channel in floorplan.channels:
        if channel["low"] < high and low < channel["high"]:
            return channel["name"], "partly"
    return None, "none"


def fmt(value, digits=0):
    return f"{value:,.{digits}f}"


def ratio(demand, capacity):
    return f"{demand / capacity:.2f}" if capacity > 0 else "n/a"


def simple_table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 4:
        fail("usage: compact_channels.py <base routed DEF> <compact floorplan DEF> <output .rst>")
    base_path, compact_path, output_path = sys.argv[1:]
    adjustments = layer_adjustments(ROUTING_LAYERS_TCL)
    base = Design(base_path, with_nets=True)
    compact = Design(compact_path, with_nets=False)
    size = sram_size()

    # Check the LEF width against the base's abutted columns
    base_columns = sorted({macro["x"] for macro in base.macros})
    pitch = min(b - a for a, b in zip(base_columns, base_columns[1:]) if b - a > 1)
    if abs(pitch - size[0]) > 0.01:
        fail(f"SRAM width {size[0]} um does not match the abutted column pitch {pitch:.2f} um of {base_path}")

    progress("deriving channels and logic columns")
    straps = strap_pattern(base, size)
    base_plan = Floorplan(base, size, straps)
    compact_plan = Floorplan(compact, size, straps)

    progress("classifying nets of the base")
    classes = net_classes(base)
    if not any(base.wires[net] for net, kind in classes.items() if kind == "signal"):
        fail(f"no routed signal wires in {base_path}, which must be the base's routed DEF")
    per_macro = sram_nets(base, classes)
    joins = channel_joins(base, base_plan, classes)
    if joins == 0:
        fail(f"no net joins the two channels of {base_path}, so its cells are not placed")
    base_ports = port_groups(base)
    compact_ports = port_groups(compact)
    for prefix in PORT_GROUPS:
        if not base_ports[prefix] or len(base_ports[prefix]) != len(compact_ports[prefix]):
            fail(f"{prefix} ports: {len(base_ports[prefix])} in the base, {len(compact_ports[prefix])} in the compact")

    def demand_of(macros, sides):
        total = 0
        for macro in macros:
            total += sum(len(per_macro[macro["name"]][side]) for side in sides)
        return total

    lines = []
    out = lines.append
    out(f".. Generated by scripts/report/compact_channels.py from {base_path} (SHA-256 {base.sha})")
    out(f"   and {compact_path} (SHA-256 {compact.sha}).")
    out("   Do not edit; run the script again.")
    out("")
    out("Compact channel capacity")
    out("========================")
    out("")

    # SRAM nets per instance
    out("SRAM nets in the base")
    out("---------------------")
    out("")
    out("Distinct signal nets on the pins of each SRAM in the base's routed DEF. Supply nets (the special nets and")
    out("nets of USE POWER or GROUND) are left out, and so are tie nets (any net on a pin of an ``sg13g2_tiehi`` or")
    out("``sg13g2_tielo`` cell) and unloaded nets that hold the SRAM pin alone (the unused ``A_DOUT`` outputs).")
    out("Read access is ``B_ADDR``, ``B_MEN``, ``B_REN`` and ``B_CLK``, read data is ``B_DOUT``, and write is")
    out("every ``A_`` pin with a signal net.")
    out("")
    rows = []
    totals = defaultdict(int)
    for macro in sorted(base.macros, key=lambda item: (item["age"], item["bank"])):
        sets = per_macro[macro["name"]]
        counts = [len(sets[key]) for key in ("write", "read_access", "read_data", "tie", "unloaded")]
        for key, value in zip(("write", "read_access", "read_data", "tie", "unloaded"), counts):
            totals[key] += value
        rows.append([f"g_age[{macro['age']}].g_bank[{macro['bank']}]", *counts, counts[0] + counts[1] + counts[2]])
    rows.append(["All", totals["write"], totals["read_access"], totals["read_data"], totals["tie"],
                 totals["unloaded"], totals["write"] + totals["read_access"] + totals["read_data"]])
    lines.extend(simple_table(["SRAM", "Write", "Read access", "Read data", "Tie", "Unloaded", "Signal"], rows))
    out("")

    # Ports
    out("Ports")
    out("-----")
    out("")
    rows = []
    for prefix in PORT_GROUPS:
        edges, low, high = port_band(base_ports, prefix)
        c_edges, c_low, c_high = port_band(compact_ports, prefix)
        base_channel, base_fit = channel_of(base_plan, low, high) if edges <= {"west", "east"} else (None, "none")
        compact_channel, compact_fit = channel_of(compact_plan, c_low, c_high) if c_edges <= {"west", "east"} \
            else (None, "none")
        rows.append([f"``{prefix}*``", len(base_ports[prefix]), "/".join(sorted(c_edges)),
                     f"{fmt(c_low, 2)} to {fmt(c_high, 2)}",
                     f"{base_channel or '-'} ({base_fit})", f"{compact_channel or '-'} ({compact_fit})"])
    lines.extend(simple_table(["Ports", "Nets", "Edge", "Band in y (um)", "Base channel", "Compact channel"], rows))
    out("")

    # Geometry
    out("Geometry")
    out("--------")
    out("")
    rows = []
    for label, plan in (("Base", base_plan), ("Compact", compact_plan)):
        for channel in plan.channels:
            facing = " ".join(sorted({f"[{m['age']}][{m['bank']}]" for m in channel["facing"]}))
            rows.append([label, f"{channel['name']} channel", f"y {fmt(channel['low'], 2)} to {fmt(channel['high'], 2)}",
                         fmt(channel["high"] - channel["low"], 2), facing])
        for low, high in plan.logic_columns:
            rows.append([label, "spine" if len(plan.logic_columns) == 1 else "logic column", f"x {fmt(low, 2)} to {fmt(high, 2)}", fmt(high - low, 2), ""])
        for low, high in plan.blocks:
            rows.append([label, "SRAM columns", f"x {fmt(low, 2)} to {fmt(high, 2)}", fmt(high - low, 2),
                         f"{round((high - low) / size[0])} abutted"])
    lines.extend(simple_table(["Floorplan", "Region", "Extent", "Size (um)", "SRAMs facing, [age][bank]"], rows))
    out("")
    out("SRAMs are named by the age and bank indices of their instances, so index 0 is age 1.")
    out("")
    halo_text = f"{compact.halo[0]:g} um in x and {compact.halo[1]:g} um in y" if compact.halo else "not in the DEF"
    out(f"The compact core is x {fmt(compact.core[0], 2)} to {fmt(compact.core[2], 2)} and y {fmt(compact.core[1], 2)} to "
        f"{fmt(compact.core[3], 2)} um.")
    out(f"The macro halos are {halo_text}. Halos keep cells out, not wires, so logic columns are counted to")
    out("the macro edge.")
    out("")

    # Capacity against demand
    out("Capacity against demand")
    out("-----------------------")
    out("")
    h_rate = " + ".join(f"{layer} {1 - adjustments[layer]:.2f}" for layer in HORIZONTAL)
    v_rate = " + ".join(f"{layer} {1 - adjustments[layer]:.2f}" for layer in VERTICAL)
    out(f"Capacity counts tracks at the flow's global routing adjustments, horizontal {h_rate} and vertical")
    out(f"{v_rate} of each track. A mouth is a vertical cut across the channel height where the channel")
    out("meets a logic column. Its capacity counts Metal3 and Metal5 in the open height of the channel, and")
    out("separately Metal5 over the SRAM rows that face the channel, less the tracks beside the supply straps")
    out(f"({len(straps)} straps of {straps[0][1]:g} um per SRAM, each blocking the Metal5 tracks within "
        f"{STRAP_KEEPOUT_UM:.2f} um of its edge).")
    out("A logic column cut is a horizontal cut across the column width between the channels, on Metal2 and")
    out("Metal4.")
    out("")

    sides = {"west": ("write", "read_access"), "east": ("read_data",)}
    port_side = {}
    for prefix in ("cell_", "hist_", "res_"):
        c_edges, c_low, c_high = port_band(compact_ports, prefix)
        name, _ = channel_of(compact_plan, c_low, c_high)
        port_side[prefix] = (next(iter(c_edges)), name, len(compact_ports[prefix]))

    def row_metal5(plan, channel):
        tracks = blocked = 0
        capacity = 0.0
        for row in channel["rows"]:
            count, out_count, cap = plan.metal5_over_row(adjustments, row)
            tracks += count
            blocked += out_count
            capacity += cap
        return capacity, tracks, blocked

    def cut(floorplan, name, direction, capacity, metal5, sram, ports, routed=None):
        return {"floorplan": floorplan, "name": name, "direction": direction, "capacity": capacity,
                "metal5": metal5, "sram": sram, "ports": ports, "routed": routed}

    # Base mouths and spine, with the nets that its routed wires carry across each cut
    progress("counting routed crossings in the base")
    base_cuts = []
    strap_notes = []
    spine_low, spine_high = base_plan.logic_columns[0]
    for channel in base_plan.channels:
        free = base_plan.horizontal_capacity(adjustments, channel["low"], channel["high"])
        metal5, tracks, blocked = row_metal5(base_plan, channel)
        strap_notes.append((f"base {channel['name']}", tracks, blocked))
        for block in base_plan.blocks:
            facing = base_plan.macros_in_block(block, channel["facing"])
            side, mouth_x = ("west", block[1]) if block[1] <= spine_low + 1e-6 else ("east", block[0])
            share = metal5 * len(facing) / max(1, len(channel["facing"]))
            sram = demand_of(facing, ("write", "read_access", "read_data"))
            ports = 0
            for prefix in ("cell_", "hist_", "res_"):
                edges, low, high = port_band(base_ports, prefix)
                name, _ = channel_of(base_plan, low, high)
                if name == channel["name"] and side in edges:
                    ports += len(base_ports[prefix])
            routed = crossings(base, classes, "x", mouth_x, channel["low"], channel["high"], HORIZONTAL)
            routed += sum(crossings(base, classes, "x", mouth_x, row["low"], row["high"], ("Metal5",))
                          for row in channel["rows"])
            base_cuts.append(cut("Base", f"{channel['name']} channel, {side} block mouth", "H", free, share, sram,
                                 ports, routed))
    south, north = base_plan.channels
    middle = (south["high"] + north["low"]) / 2
    routed_spine = crossings(base, classes, "y", middle, spine_low, spine_high, VERTICAL)
    base_cuts.append(cut("Base", "spine between the channels", "V",
                         base_plan.vertical_capacity(adjustments, spine_low, spine_high), None, joins, 0, routed_spine))

    # Routed nets per modelled net in the base, for the scaled ratios of the compact
    mouths = [item for item in base_cuts if item["direction"] == "H"]
    mouth_factor = sum(item["routed"] for item in mouths) / sum(item["sram"] + item["ports"] for item in mouths)
    column_factor = routed_spine / joins

    # Compact mouths and logic columns
    compact_cuts = []
    compact_notes = []
    for channel in compact_plan.channels:
        free = compact_plan.horizontal_capacity(adjustments, channel["low"], channel["high"])
        metal5, tracks, blocked = row_metal5(compact_plan, channel)
        compact_notes.append((f"compact {channel['name']}", tracks, blocked))
        both_sram = both_ports = 0
        for side in ("west", "east"):
            sram = demand_of(channel["facing"], sides[side])
            ports = sum(count for edge, name, count in port_side.values() if edge == side and name == channel["name"])
            both_sram += sram
            both_ports += ports
            compact_cuts.append(cut("Compact", f"{channel['name']} channel, {side} mouth", "H", free, metal5, sram,
                                    ports))
        compact_cuts.append(cut("Compact", f"{channel['name']} channel, both mouths", "H", 2 * free, 2 * metal5,
                                both_sram, both_ports))
        compact_cuts.append(cut("Compact", f"{channel['name']} channel, all through one mouth", "H", free, metal5,
                                both_sram, both_ports))
    column_total = 0.0
    for low, high in compact_plan.logic_columns:
        side = "west" if abs(low - compact.core[0]) < 1e-6 else "east"
        capacity = compact_plan.vertical_capacity(adjustments, low, high)
        column_total += capacity
        compact_cuts.append(cut("Compact", f"{side} logic column", "V", capacity, None, joins, 0))
    compact_cuts.append(cut("Compact", "both logic columns", "V", column_total, None, joins, 0))

    # Full height over one SRAM column, with the seam row between the back-to-back rows
    over_rows = sum(compact_plan.metal5_over_row(adjustments, row)[2] for row in compact_plan.rows)
    seams = [(low, high) for low, high in free_bands(compact.core[1], compact.core[3], compact_plan.row_bands)
             if high - low < MIN_CHANNEL_UM]
    open_height = sum(compact_plan.horizontal_capacity(adjustments, channel["low"], channel["high"])
                      for channel in compact_plan.channels)
    open_height += sum(compact_plan.horizontal_capacity(adjustments, low, high) for low, high in seams)
    compact_cuts.append(cut("Compact", "SRAM column, full height", "H", open_height, over_rows, None, None))

    table = []
    for item in compact_cuts + base_cuts:
        metal5 = item["metal5"] or 0.0
        demand = None if item["sram"] is None else item["sram"] + item["ports"]
        if demand is None:
            row = ["-", "-", "-", "-", "-"]
        else:
            with_metal5 = ratio(demand, item["capacity"] + metal5) if item["metal5"] is not None else "-"
            if item["routed"] is not None:
                routed, judged = str(item["routed"]), ratio(item["routed"], item["capacity"] + metal5)
            else:
                factor = mouth_factor if item["direction"] == "H" else column_factor
                routed, judged = "-", ratio(demand * factor, item["capacity"] + metal5)
            shown = f"{item['sram']} + {item['ports']}" if item["ports"] else str(item["sram"])
            row = [shown, ratio(demand, item["capacity"]), with_metal5, routed, judged]
        table.append([item["floorplan"], item["name"], item["direction"], fmt(item["capacity"]),
                      fmt(item["metal5"]) if item["metal5"] is not None else "-", *row])
    lines.extend(simple_table(["Floorplan", "Cut", "Dir", "Capacity", "Metal5 over SRAMs", "Demand", "Ratio",
                               "With Metal5", "Routed in base", "Routed or scaled"], table))
    out("")
    out("Capacity is in tracks and demand in nets, SRAM nets plus port nets. Ratio is demand over the")
    out("capacity in the open height, and with Metal5 over the sum of both capacities. Routed in base counts the")
    out("signal nets whose routed wires in the base cross the same cut, horizontal wires at a mouth (Metal3 and")
    out("Metal5 in the channel, Metal5 over the SRAM rows) and vertical ones across the spine at the middle of the")
    out("back-to-back rows. The last column is that count over the capacity with Metal5 for the base, and for the")
    out(f"compact the demand scaled by the base's routed nets per modelled net ({mouth_factor:.2f} over all four")
    out(f"mouths, {column_factor:.2f} at the spine) over the same capacity.")
    out("")
    for label, tracks, blocked in compact_notes + strap_notes:
        out(f"* Metal5 over the SRAM rows facing the {label} channel: {tracks} tracks, {blocked} of them beside the")
        out("  supply straps.")
    out(f"* Nets with a pin in the base's south channel and a pin in its north channel: {joins}.")
    out("")

    with open(output_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    progress(f"wrote {output_path}")


if __name__ == "__main__":
    main()
