#!/usr/bin/env python3
# Layer density against the PDK density rules

import argparse
import fnmatch
import json
import math
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

EXPECTED_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FRONT_END_LAYERS = ["Activ", "GatPoly"]

# Cell placement boundary drawn by the standard cells, the SRAM macros and the die area
PLACEMENT_BOUNDARY = (189, 4)

# Fill patterns of the PDK fill macros (sg13g2_filler_ActGatP, sg13g2_filler_Metal and sg13g2_filler_TopMetal):
# spacing kept to drawn shapes and the share of a free area that the pattern covers.
# Metal1 and Metal2 use a 1.5 um gap between fill squares, Metal3 to Metal5 a 2.0 um gap.
FILL_PATTERNS = {
    "Activ": (1.1, 3.4 * 3.4 / (5.0 * 5.0)),
    "GatPoly": (1.1, 5.0 * 1.4 / (10.0 * 2.5)),
    "Metal1": (0.42, 3.5 * 3.5 / (5.0 * 5.0)),
    "Metal2": (0.42, 3.5 * 3.5 / (5.0 * 5.0)),
    "Metal3": (0.42, 4.0 * 4.0 / (6.0 * 6.0)),
    "Metal4": (0.42, 4.0 * 4.0 / (6.0 * 6.0)),
    "Metal5": (0.42, 4.0 * 4.0 / (6.0 * 6.0)),
    "TopMetal1": (3.0, 5.0 * 10.0 / (8.05 * 13.05)),
    "TopMetal2": (3.0, 5.0 * 10.0 / (8.05 * 13.05)),
}

MAX_TILE_UM = 200.0


def fail(message):
    print(f"density: FAIL, {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def progress(message):
    print(f"density: {message}", flush=True)


# Deck parsing

class DeckError(Exception):
    pass


def parse_deck(deck_path):
    try:
        with open(deck_path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise DeckError(f"cannot read the density deck {deck_path}: {error}") from error
    lines = text.splitlines()

    reads = {}
    derived = {}
    env = {}
    lists = {}
    names = {}
    rules = []
    block = None
    loop = None

    def finish_block():
        if block is not None:
            rules.extend(resolve_rule(block, env, lists, loop_of_block(block)))

    def loop_of_block(current):
        return current.get("loop")

    for number, line in enumerate(lines, 1):
        stripped = line.strip()

        # Start or end of a rule block
        rule_match = re.match(r"#\s*Rule ([\w.()]+):\s*(.*)$", stripped)
        if rule_match or re.match(r"#={5,}", stripped):
            finish_block()
            block = None
            if rule_match:
                block = {"name": rule_match.group(1), "text": rule_match.group(2), "line": number,
                         "body": [], "loop": loop}
            continue
        if block is not None:
            block["body"].append(line)

        # Loops over layer lists
        loop_match = re.match(r"(\w+)\.each_with_index do \|(\w+), index\|", stripped)
        if loop_match:
            loop = {"list": loop_match.group(1), "element": loop_match.group(2), "start": None}
            if block is not None:
                block["loop"] = loop
            continue
        if loop is not None and line.startswith("end"):
            loop = None
            continue
        if loop is not None:
            start_match = re.match(r"(\w+) = index \+ (\w+)$", stripped)
            if start_match:
                if start_match.group(2) not in env:
                    raise DeckError(f"line {number}: unknown loop start {start_match.group(2)}")
                loop["start"] = (start_match.group(1), env[start_match.group(2)])

        # Plain assignments
        match = re.match(r"(\w+) = get_polygons\((\d+), (\d+)\)$", stripped)
        if match:
            reads[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = re.match(r"(\w+) = (\w+)((?:\.(?:join|not)\(\w+\))+)$", stripped)
        if match and match.group(2) in reads:
            terms = [("+", match.group(2))]
            for operation, operand in re.findall(r"\.(join|not)\((\w+)\)", match.group(3)):
                if operand not in reads:
                    raise DeckError(f"line {number}: {operand} is not a layer read by the deck")
                terms.append(("+" if operation == "join" else "-", operand))
            derived[match.group(1)] = terms
            continue
        match = re.match(r"(\w+) = drc_rules\['(\w+)'\]\.to_f$", stripped)
        if match:
            env[match.group(1)] = ("key", match.group(2))
            continue
        match = re.match(r"(\w+) = (\w+)\.area$", stripped)
        if match:
            env[match.group(1)] = ("area", match.group(2))
            continue
        match = re.match(r"(\w+) = (\w+) / chip_area$", stripped)
        if match:
            env[match.group(1)] = ("ratio", match.group(2))
            continue
        match = re.match(r"(\w+) = (\w+)\.um$", stripped)
        if match:
            env[match.group(1)] = ("um", match.group(2))
            continue
        match = re.match(r"(\w+) = ([\d.]+) \* (\w+)(\.um)?$", stripped)
        if match:
            env[match.group(1)] = ("scaled", float(match.group(2)), match.group(3))
            continue
        match = re.match(r"(\w+) = ([\d.]+) / (\w+)$", stripped)
        if match:
            env[match.group(1)] = ("inverse", float(match.group(2)), match.group(3))
            continue
        match = re.match(r"(\w+) = tile_(size|step)\((\w+)\)$", stripped)
        if match:
            env[match.group(1)] = ("tile", match.group(3))
            continue
        match = re.match(r"(\w+) = (\d+)$", stripped)
        if match:
            env[match.group(1)] = ("int", int(match.group(2)))
            continue
        match = re.match(r"(\w+) = \[([\w, ]+)\]$", stripped)
        if match:
            lists[match.group(1)] = [item.strip() for item in match.group(2).split(",")]
            continue
        match = re.match(r"(\w+) = %w\[([^\]]*)\]$", stripped)
        if match:
            lists[match.group(1)] = match.group(2).split()
            continue
        match = re.match(r"log_layer_density\(logger, '(\w+)',\s*(\w+),", stripped)
        if match:
            names[match.group(2)] = match.group(1)
    finish_block()

    if not reads:
        raise DeckError("the deck reads no layer through get_polygons")
    if not rules:
        raise DeckError("the deck holds no density rule")

    # Chip area in the order of the deck
    chip_sources = re.findall(r"chip_for_density = (\w+)", text)
    if not chip_sources or chip_sources[-1] != "CHIP" or "CHIP = extent" not in text:
        raise DeckError("cannot follow the chip area selection (chip_for_density)")
    boundaries = []
    for source in chip_sources[:-1]:
        if source not in reads:
            raise DeckError(f"chip area source {source} is not a layer read by the deck")
        boundaries.append(reads[source])

    # Rule value files
    json_files = re.findall(r"File\.join\(script_dir, '([^']+)'\)", text)
    if len(json_files) != 2:
        raise DeckError("cannot find the default and the technology rule value files")

    # Layer names through the area variables of the density table
    layers = {}
    for variable, terms in derived.items():
        layers[variable] = terms
    for variable, value in env.items():
        if value[0] == "area" and value[1] in reads and value[1] not in layers:
            layers[value[1]] = [("+", value[1])]
    layer_names = {}
    for area_variable, name in names.items():
        value = env.get(area_variable)
        if value is not None and value[0] == "area" and value[1] in layers:
            layer_names[value[1]] = name

    return {"reads": reads, "layers": layers, "layer_names": layer_names, "rules": rules,
            "boundaries": boundaries, "json_files": json_files}


def resolve_key(env, variable, context):
    value = env.get(variable)
    if value is None or value[0] != "key":
        raise DeckError(f"{context}: {variable} is not a rule value")
    return value[1]


def resolve_window(env, variable, context):
    tile = env.get(variable)
    if tile is None or tile[0] != "tile":
        raise DeckError(f"{context}: {variable} is not a tile size or step")
    size = env.get(tile[1])
    scale = 1.0
    if size is not None and size[0] == "scaled":
        scale = size[1]
        size = env.get(size[2])
    if size is None or size[0] != "um":
        raise DeckError(f"{context}: cannot follow the window size {tile[1]}")
    return resolve_key(env, size[1], context), scale


def resolve_rule(block, env, lists, loop):
    body = "\n".join(block["body"])
    context = f"rule {block['name']} (deck line {block['line']})"
    section_match = re.search(r'"(\d+\.\d+)\. ', body)
    section = section_match.group(1) if section_match else ""

    # Name template and the layer per loop step
    name_match = re.search(r"(?:output_\w+\(report_channel,\s*logger,\s*|\.output\()(['\"])(.*?)\1", body)
    if not name_match:
        raise DeckError(f"{context}: no report output found")
    template = name_match.group(2)

    def expand(element_variable):
        if loop is None or element_variable != loop["element"]:
            return [(template, element_variable)]
        if loop["start"] is None or loop["list"] not in lists:
            raise DeckError(f"{context}: cannot expand the loop over {loop['list']}")
        index_name, start = loop["start"]
        if start[0] != "int":
            raise DeckError(f"{context}: loop start is not a number")
        expanded = []
        for index, item in enumerate(lists[loop["list"]]):
            expanded.append((template.replace("#{" + index_name + "}", str(index + start[1])), item))
        return expanded

    # Global rule
    match = re.search(r"if (\w+) ([<>]) (\w+)", body)
    if match and "with_density_backup" not in body:
        key = resolve_key(env, match.group(3), context)
        bound = "min" if match.group(2) == "<" else "max"
        resolved = []
        for name, ratio_variable in expand(match.group(1)):
            ratio = env.get(ratio_variable)
            area = env.get(ratio[1]) if ratio and ratio[0] == "ratio" else None
            if area is None or area[0] != "area":
                raise DeckError(f"{context}: cannot follow the density {ratio_variable} to a layer")
            resolved.append({"name": name, "kind": "global", "bound": bound, "key": key,
                             "layer": area[1], "section": section, "text": block["text"]})
        return resolved

    # Window rule
    match = re.search(r"(\w+)\.with_density_backup\(\s*([\w.]+)\.\.([\w.]+),\s*(\w+),\s*(\w+),", body)
    if match:
        low, high = match.group(2), match.group(3)
        if re.fullmatch(r"0(\.0)?", low):
            bound, key = "min", resolve_key(env, high, context)
        elif re.fullmatch(r"1(\.0)?", high):
            bound, key = "max", resolve_key(env, low, context)
        else:
            raise DeckError(f"{context}: density range {low}..{high} is neither a minimum nor a maximum")
        size_key, size_scale = resolve_window(env, match.group(4), context)
        step_key, step_scale = resolve_window(env, match.group(5), context)
        resolved = []
        for name, layer_variable in expand(match.group(1)):
            resolved.append({"name": name, "kind": "window", "bound": bound, "key": key, "layer": layer_variable,
                             "window_key": size_key, "window_scale": size_scale,
                             "step_key": step_key, "step_scale": step_scale,
                             "section": section, "text": block["text"]})
        return resolved

    # Slit rule over wide metal plates
    zip_match = re.search(r"(\w+)\.zip\((\w+), (\w+), (\w+)\)\.each do \|(\w+), (\w+), (\w+), (\w+)\|", body)
    check_match = re.search(r"antenna_check\(\w+, \w+, (\w+)\)", body)
    plate_match = re.search(r"\.sized\(-(\w+)\)\.sized\(\1\)", body)
    if zip_match and check_match and plate_match:
        inverse = env.get(check_match.group(1))
        plate = env.get(plate_match.group(1))
        if inverse is None or inverse[0] != "inverse" or plate is None or plate[0] != "scaled":
            raise DeckError(f"{context}: cannot follow the slit ratio or the plate size")
        key = resolve_key(env, inverse[2], context)
        plate_key = resolve_key(env, plate[2], context)
        list_names = zip_match.group(1, 2, 3, 4)
        bindings = zip_match.group(5, 6, 7, 8)
        for list_name in list_names:
            if list_name not in lists:
                raise DeckError(f"{context}: unknown list {list_name}")
        resolved = []
        for elements in zip(*(lists[list_name] for list_name in list_names)):
            name = template
            for binding, element in zip(bindings, elements):
                name = name.replace("#{" + binding + "}", element)
            slit, metal = elements[0], elements[1]
            resolved.append({"name": name, "kind": "slit", "bound": "min",
                             "key": key, "plate_key": plate_key, "layer": metal, "slit": slit,
                             "section": section, "text": block["text"]})
        return resolved

    raise DeckError(f"cannot parse {context}: {block['text']}")


def load_rule_values(deck_path, json_files):
    deck_dir = os.path.dirname(os.path.abspath(deck_path))
    default_path = os.path.normpath(os.path.join(deck_dir, json_files[0]))
    tech_path = os.path.normpath(os.path.join(deck_dir, json_files[1]))
    values = {}
    used = []
    for path, required in ((default_path, True), (tech_path, False)):
        if not os.path.exists(path):
            if required:
                raise DeckError(f"rule value file {path} is missing")
            continue
        try:
            with open(path, encoding="utf-8") as handle:
                values.update(json.load(handle)["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise DeckError(f"cannot read rule values from {path}: {error}") from error
        used.append(path)
    return values, used


# Window placement of the deck

def axis_positions(low, high, size, step):
    extent = high - low
    if extent < size:
        return []
    count = max(1 + (extent - size) // step, 1)
    positions = [low + index * step for index in range(count)]
    if extent > size + (count - 1) * step:
        positions.append(high - size)
    return positions


def cut_grid(low, high, edges, max_tile):
    cuts = sorted({low, high} | {edge for edge in edges if low < edge < high})
    grid = [cuts[0]]
    for start, end in zip(cuts, cuts[1:]):
        pieces = max(1, math.ceil((end - start) / max_tile))
        for piece in range(1, pieces + 1):
            grid.append(start + (end - start) * piece // pieces)
    return grid


# Layout measurement, shared with the worker processes

LAYOUT = None
TOP = None
JOBS_LAYERS = None
FOOTPRINTS = None


def shapes_in(layer_indexes, box):
    if not layer_indexes:
        return db.Region()
    iterator = db.RecursiveShapeIterator(LAYOUT, TOP, layer_indexes, box, False)
    return db.Region(iterator)


def measure_tile(tile):
    box = db.Box(*tile)
    clip = db.Region(box)
    chip = FOOTPRINTS["chip"] & clip
    cells = FOOTPRINTS["cells"] & clip
    macros = FOOTPRINTS["macros"] & clip
    result = {"chip": chip.area(), "cells": cells.area(), "macros": macros.area(), "layers": {}}
    for name, job in JOBS_LAYERS.items():
        margin = job["margin"]
        outer = box.enlarged(margin, margin)
        shapes = shapes_in(job["plus"], outer)
        if job["minus"]:
            shapes = shapes - shapes_in(job["minus"], outer)
        inside = shapes & chip
        entry = {"area": inside.area()}
        if name in FRONT_END_LAYERS:
            entry["cells"] = (inside & cells).area()
            entry["macros"] = (inside & macros).area()
        if job["spacing"] is not None:
            blocked = shapes + FOOTPRINTS["macros_by_layer"][name]
            if name in FRONT_END_LAYERS:
                blocked += FOOTPRINTS["cells"]
            blocked = (blocked & db.Region(outer)).sized(job["spacing"])
            entry["free"] = (chip - blocked).area()
        if job["plate"] is not None:
            drawn = shapes_in(job["drawn"], outer)
            half = job["plate"] // 2
            plates = drawn.sized(-half).sized(half) & chip
            entry["plates"] = plates.area()
            entry["slit_in_plates"] = (shapes_in(job["slit"], outer) & plates).area() if entry["plates"] else 0
        result["layers"][name] = entry
    return tile, result


def footprints(layout, top, std_pattern):
    boundary_layer = layout.find_layer(*PLACEMENT_BOUNDARY)
    cells = db.Region()
    macros = db.Region()
    macro_boxes = []
    cell_count = 0
    for instance in top.each_inst():
        cell = instance.cell
        if fnmatch.fnmatch(cell.name, std_pattern):
            box = instance.bbox(boundary_layer) if boundary_layer is not None else db.Box()
            if box.empty():
                box = instance.bbox()
            cells.insert(box)
            cell_count += 1
        elif boundary_layer is not None and not cell.bbox_per_layer(boundary_layer).empty():
            box = instance.bbox(boundary_layer)
            macros.insert(box)
            macro_boxes.append((cell, box))
    cells.merge()
    macros.merge()
    return cells - macros, macros, cell_count, macro_boxes


def layer_indexes(layout, pairs):
    indexes = []
    for pair in pairs:
        index = layout.find_layer(*pair)
        if index is not None:
            indexes.append(index)
    return indexes


# Report

def percent(value):
    return "n/a" if value is None else f"{100.0 * value:.2f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, report):
    lines = []
    title = f"Layer density of {report['name']}"
    lines += [title, "=" * len(title), ""]
    die = report["chip"]
    lines.append(f"The layout {report['layout']} ({report['layout_bytes']} bytes, written "
                 f"{report['layout_modified']}, top cell ``{report['top']}``) was measured against "
                 f"the rules of {report['deck']}. The chip area is the {die['source']}, "
                 f"{die['width_um']:.2f} x {die['height_um']:.2f} um ({die['area_um2']:.0f} um2), "
                 f"as in the deck. The run took {report['seconds']:.0f} s with {report['jobs']} worker processes.")
    lines.append("")

    lines += ["Global rules", "------------", ""]
    rows = []
    for rule in report["rules"]:
        if rule["kind"] != "global":
            continue
        rows.append([rule["name"], rule["layer"], percent(rule["density"]), rule["bound"], percent(rule["limit"]),
                     "yes" if rule["pass"] else "no", rule["fill"]])
    lines += rst_table(["Rule", "Layer", "Die %", "Bound", "Limit %", "Met", "Fill of the chip"], rows)
    lines.append("")

    lines += ["Window rules", "------------", ""]
    rows = []
    for rule in report["rules"]:
        if rule["kind"] != "window":
            continue
        worst = rule["worst"]
        where = f"({worst['x0']:.0f}, {worst['y0']:.0f})" if worst else "none"
        rows.append([rule["name"], rule["layer"], f"{rule['window_um']:.0f}/{rule['step_um']:.0f}", rule["bound"],
                     percent(rule["limit"]), percent(rule["min_density"]), percent(rule["mean_density"]),
                     percent(rule["max_density"]), f"{rule['failing']}/{len(rule['windows'])}", where, rule["fill"]])
    lines += rst_table(["Rule", "Layer", "Window/step um", "Bound", "Limit %", "Min %", "Mean %", "Max %",
                        "Failing", "Worst window", "Fill of the chip"], rows)
    lines.append("")
    lines.append("A window is named by its lower left corner in um. Fill is estimated from the area that is "
                 "free of the layer's own shapes plus the fill spacing, covered at the share of the PDK fill "
                 "pattern. Cell rows are taken as closed to Activ and GatPoly fill, and a macro as closed to "
                 "every layer it draws.")
    lines.append("")

    slits = [rule for rule in report["rules"] if rule["kind"] == "slit"]
    if slits:
        lines += ["Slit rules", "----------", ""]
        rows = []
        for rule in slits:
            rows.append([rule["name"], rule["layer"], f"{rule['plate_um']:.0f}", f"{rule['plate_area_um2']:.0f}",
                         percent(rule["density"]), percent(rule["limit"]), "yes" if rule["pass"] else "no"])
        lines += rst_table(["Rule", "Layer", "Plate um", "Plate area um2", "Slit %", "Min %", "Met"], rows)
        lines.append("")

    lines += ["Standard-cell rows", "------------------", ""]
    core = report["core"]
    lines.append(f"The rows hold {core['cells']} cells over {core['cells_um2']:.0f} um2 and the macros "
                 f"({', '.join(core['macro_cells']) or 'none'}) cover {core['macros_um2']:.0f} um2. Activ and "
                 "GatPoly fill can never reach these areas, so their density there is set by the block.")
    lines.append("")
    rows = []
    for name, entry in core["layers"].items():
        rows.append([name, percent(entry["cells"]), percent(entry["macros"]), percent(entry["outside"])])
    lines += rst_table(["Layer", "Rows %", "Macros %", "Outside both %"], rows)
    lines.append("")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


# Main run

def main():
    global LAYOUT, TOP, JOBS_LAYERS, FOOTPRINTS
    parser = argparse.ArgumentParser(description="Layer density of a layout against the PDK density deck")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", default="layout")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"))
    parser.add_argument("--std-cells", default="sg13g2_*", help="name pattern of the standard cells")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()
    started = time.time()

    # Read the deck and its rule values
    progress(f"reading the deck {arguments.deck}")
    try:
        deck = parse_deck(arguments.deck)
        values, value_files = load_rule_values(arguments.deck, deck["json_files"])
    except DeckError as error:
        fail(str(error))
    names = deck["layer_names"]
    missing = [name for name in EXPECTED_LAYERS if name not in names.values()]
    if missing:
        fail(f"layer {', '.join(missing)} is not in the deck's density layers")
    for rule in deck["rules"]:
        rule["layer_name"] = names.get(rule["layer"]) or next(
            (label for variable, label in names.items()
             if any(term == rule["layer"] for sign, term in deck["layers"][variable])), None)
        if rule["layer_name"] is None:
            fail(f"rule {rule['name']} measures {rule['layer']}, which is not a density layer of the deck")
        for key in ("key", "window_key", "step_key", "plate_key"):
            if key in rule and rule[key] not in values:
                fail(f"rule {rule['name']} uses the value {rule[key]}, which the rule value files lack")
    progress(f"{len(deck['rules'])} rules on {len(names)} layers")

    # Read the layout
    if not os.path.isfile(arguments.gds):
        fail(f"no layout file {arguments.gds}")
    progress(f"reading {arguments.gds}")
    layout_stat = os.stat(arguments.gds)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"top cell {arguments.top} is not in {arguments.gds} (top cells: "
             f"{', '.join(cell.name for cell in layout.top_cells())})")
    dbu = layout.dbu
    LAYOUT, TOP = layout, top

    # Chip area as chosen by the deck
    chip_region, chip_source = None, None
    for pair in deck["boundaries"]:
        index = layout.find_layer(*pair)
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                chip_region, chip_source = region.merged(), f"boundary on {pair[0]}/{pair[1]}"
                break
    if chip_region is None:
        chip_region, chip_source = db.Region(top.bbox()), "layout extent"
    chip_box = chip_region.bbox()
    chip_area = chip_region.area()
    if chip_area <= 0:
        fail("the layout is empty")

    # Cell rows and macros
    cells, macros, cell_count, macro_boxes = footprints(layout, top, arguments.std_cells)
    macro_names = sorted({cell.name for cell, box in macro_boxes})
    if cell_count == 0:
        fail(f"no standard cell matching {arguments.std_cells} is placed in {arguments.top}")
    FOOTPRINTS = {"chip": chip_region, "cells": cells & chip_region, "macros": macros & chip_region}
    progress(f"{cell_count} standard cells, macros {', '.join(macro_names) or 'none'}")

    # Layers to measure
    jobs = {}
    slit_rules = {rule["layer"]: rule for rule in deck["rules"] if rule["kind"] == "slit"}
    for variable, name in names.items():
        terms = deck["layers"][variable]
        plus = [deck["reads"][term] for sign, term in terms if sign == "+"]
        minus = [deck["reads"][term] for sign, term in terms if sign == "-"]
        spacing, coverage = FILL_PATTERNS.get(name, (None, None))
        job = {"plus": layer_indexes(layout, plus), "minus": layer_indexes(layout, minus),
               "gds": [f"{layer}/{datatype}" for layer, datatype in plus]
               + [f"-{layer}/{datatype}" for layer, datatype in minus],
               "spacing": None if spacing is None else int(round(spacing / dbu)), "coverage": coverage,
               "plate": None, "drawn": [], "slit": [], "variable": variable}
        drawn_variable = next((term for sign, term in terms if term in slit_rules), None)
        if drawn_variable is not None:
            slit_rule = slit_rules[drawn_variable]
            job["plate"] = int(round(values[slit_rule["plate_key"]] / dbu))
            job["drawn"] = layer_indexes(layout, [deck["reads"][drawn_variable]])
            job["slit"] = layer_indexes(layout, [deck["reads"][slit_rule["slit"]]])
        job["margin"] = max(job["spacing"] or 0, job["plate"] or 0)
        jobs[name] = job
    JOBS_LAYERS = jobs

    # Block fill over a macro on every front-end layer, and on a metal only where the macro draws that metal
    FOOTPRINTS["macros_by_layer"] = {}
    for name, job in jobs.items():
        region = db.Region()
        for cell, box in macro_boxes:
            if name in FRONT_END_LAYERS or any(not cell.bbox_per_layer(index).empty() for index in job["plus"]):
                region.insert(box)
        FOOTPRINTS["macros_by_layer"][name] = region.merged()

    # Windows of every window rule
    window_sets = {}
    x_edges, y_edges = set(), set()
    for rule in deck["rules"]:
        if rule["kind"] != "window":
            continue
        size = int(round(values[rule["window_key"]] * rule["window_scale"] / dbu))
        step = int(round(values[rule["step_key"]] * rule["step_scale"] / dbu))
        if size <= 0 or step <= 0:
            fail(f"rule {rule['name']} has a window of {size * dbu} um stepped by {step * dbu} um")
        xs = axis_positions(chip_box.left, chip_box.right, size, step)
        ys = axis_positions(chip_box.bottom, chip_box.top, size, step)
        window_sets[(size, step)] = [(x, y, x + size, y + size) for y in ys for x in xs]
        x_edges |= {x for x in xs} | {x + size for x in xs}
        y_edges |= {y for y in ys} | {y + size for y in ys}
    max_tile = int(MAX_TILE_UM / dbu)
    grid_x = cut_grid(chip_box.left, chip_box.right, x_edges, max_tile)
    grid_y = cut_grid(chip_box.bottom, chip_box.top, y_edges, max_tile)
    tiles = [(x0, y0, x1, y1) for y0, y1 in zip(grid_y, grid_y[1:]) for x0, x1 in zip(grid_x, grid_x[1:])]

    # Measure every tile
    progress(f"measuring {len(jobs)} layers in {len(tiles)} tiles with {arguments.jobs} processes")
    results = {}
    if arguments.jobs > 1:
        context = multiprocessing.get_context("fork")
        with context.Pool(arguments.jobs) as pool:
            for done, (tile, result) in enumerate(pool.imap_unordered(measure_tile, tiles), 1):
                results[tile] = result
                if done % max(1, len(tiles) // 10) == 0 or done == len(tiles):
                    progress(f"{done}/{len(tiles)} tiles, {time.time() - started:.0f} s")
    else:
        for done, tile in enumerate(tiles, 1):
            results[tile] = measure_tile(tile)[1]
            if done % max(1, len(tiles) // 10) == 0 or done == len(tiles):
                progress(f"{done}/{len(tiles)} tiles, {time.time() - started:.0f} s")
    if len(results) != len(tiles):
        fail(f"{len(tiles) - len(results)} tiles were not measured")

    def summed(window, field, layer=None):
        total = 0
        for tile, result in results.items():
            if tile[0] >= window[0] and tile[2] <= window[2] and tile[1] >= window[1] and tile[3] <= window[3]:
                total += result["layers"][layer].get(field, 0) if layer else result[field]
        return total

    whole = (chip_box.left, chip_box.bottom, chip_box.right, chip_box.top)
    um2 = dbu * dbu

    # Evaluate the rules
    evaluated = []
    for rule in deck["rules"]:
        name = rule["layer_name"]
        job = jobs[name]
        limit = values[rule["key"]]
        entry = {"name": rule["name"], "layer": name, "gds": job["gds"], "kind": rule["kind"],
                 "bound": rule["bound"], "limit": limit, "section": rule["section"], "text": rule["text"]}

        if rule["kind"] == "global":
            area = summed(whole, "area", name)
            density = area / chip_area
            passed = density >= limit if rule["bound"] == "min" else density <= limit
            entry.update({"density": density, "area_um2": area * um2, "pass": passed})
            if passed:
                entry["fill"] = "none needed"
            elif rule["bound"] == "max":
                entry["fill"] = f"{100 * (density - limit):.2f} points over, fill cannot lower it"
            else:
                missing_points = limit - density
                entry["missing_points"] = 100 * missing_points
                if job["coverage"] is None:
                    entry["fill"] = f"{100 * missing_points:.2f} points short, no fill pattern for this layer"
                else:
                    free = summed(whole, "free", name)
                    reach = (area + job["coverage"] * free) / chip_area
                    entry["reachable_density"] = reach
                    verdict = "fill can reach it" if reach >= limit else "fill cannot reach it"
                    entry["fill"] = f"add {100 * missing_points:.2f} points, up to {100 * reach:.1f} %, {verdict}"

        elif rule["kind"] == "window":
            size = int(round(values[rule["window_key"]] * rule["window_scale"] / dbu))
            step = int(round(values[rule["step_key"]] * rule["step_scale"] / dbu))
            windows = []
            for window in window_sets[(size, step)]:
                window_area = summed(window, "chip")
                area = summed(window, "area", name)
                density = area / window_area if window_area else 0.0
                record = {"x0": window[0] * dbu, "y0": window[1] * dbu, "x1": window[2] * dbu,
                          "y1": window[3] * dbu, "density": density}
                if rule["bound"] == "min":
                    record["fails"] = density < limit
                    if record["fails"] and job["coverage"] is not None:
                        record["reachable_density"] = (area + job["coverage"] * summed(window, "free", name)) \
                            / window_area
                else:
                    record["fails"] = density >= limit
                windows.append(record)
            densities = [window["density"] for window in windows]
            failing = [window for window in windows if window["fails"]]
            worst = None
            if windows:
                worst = min(windows, key=lambda item: item["density"]) if rule["bound"] == "min" \
                    else max(windows, key=lambda item: item["density"])
            entry.update({"window_um": size * dbu, "step_um": step * dbu, "windows": windows,
                          "failing": len(failing), "worst": worst,
                          "min_density": min(densities) if densities else None,
                          "max_density": max(densities) if densities else None,
                          "mean_density": sum(densities) / len(densities) if densities else None,
                          "pass": not failing})
            if not windows:
                entry["fill"] = "no window fits the chip"
            elif not failing:
                entry["fill"] = "none needed"
            elif rule["bound"] == "max":
                entry["fill"] = f"{len(failing)} windows over, fill cannot lower them"
            elif job["coverage"] is None:
                entry["fill"] = f"{len(failing)} windows under, no fill pattern for this layer"
            else:
                stuck = [window for window in failing if window["reachable_density"] < limit]
                lowest = min(window["reachable_density"] for window in failing)
                if stuck:
                    entry["fill"] = f"{len(stuck)} of {len(failing)} windows stay under, best {100 * lowest:.1f} %"
                else:
                    entry["fill"] = f"fill can lift all {len(failing)}, to {100 * lowest:.1f} % at least"

        else:
            plates = summed(whole, "plates", name) * um2
            slit = summed(whole, "slit_in_plates", name) * um2
            density = slit / plates if plates else None
            entry.update({"plate_um": values[rule["plate_key"]], "plate_area_um2": plates,
                          "density": density, "pass": density is None or density >= limit})
        evaluated.append(entry)

    # Density inside the rows and the macros
    cells_area = FOOTPRINTS["cells"].area()
    macros_area = FOOTPRINTS["macros"].area()
    core_layers = {}
    for name in FRONT_END_LAYERS:
        area = summed(whole, "area", name)
        in_cells = summed(whole, "cells", name)
        in_macros = summed(whole, "macros", name)
        outside_area = chip_area - cells_area - macros_area
        core_layers[name] = {
            "cells": in_cells / cells_area if cells_area else None,
            "macros": in_macros / macros_area if macros_area else None,
            "outside": (area - in_cells - in_macros) / outside_area if outside_area > 0 else None,
        }

    report = {
        "name": arguments.name, "layout": arguments.gds, "layout_bytes": layout_stat.st_size,
        "layout_modified": time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(layout_stat.st_mtime)),
        "top": arguments.top, "deck": arguments.deck,
        "rule_values": value_files, "jobs": arguments.jobs, "tiles": len(tiles),
        "chip": {"source": chip_source, "x0": chip_box.left * dbu, "y0": chip_box.bottom * dbu,
                 "width_um": chip_box.width() * dbu, "height_um": chip_box.height() * dbu,
                 "area_um2": chip_area * um2},
        "layers": {name: {"gds": job["gds"], "density": summed(whole, "area", name) / chip_area}
                   for name, job in jobs.items()},
        "rules": evaluated,
        "core": {"cells": cell_count, "cells_um2": cells_area * um2, "macros_um2": macros_area * um2,
                 "macro_cells": macro_names, "layers": core_layers},
    }
    report["seconds"] = time.time() - started

    # Write the reports
    os.makedirs(os.path.dirname(os.path.abspath(arguments.json)), exist_ok=True)
    with open(arguments.json, "w", encoding="utf-8") as handle:
        json.dump(report, handle, indent=1)
    write_rst(arguments.rst, report)
    failing = [rule["name"] for rule in evaluated if not rule["pass"]]
    progress(f"{len(evaluated)} rules, {len(failing)} not met in the block alone: {' '.join(failing) or 'none'}")
    progress(f"wrote {arguments.rst} and {arguments.json} in {report['seconds']:.0f} s")


if __name__ == "__main__":
    main()
