#!/usr/bin/env python3
"""Hand-off view checks."""
import os
import re
import subprocess
import sys
import tempfile

TOP = "scan_integrator"
MIN_LEF_PINS = 300
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
OUTPUT_PORT = "res_valid"
CLOCK = "clk_core"
STA_TIMEOUT_S = 300

if len(sys.argv) != 3:
    sys.exit("usage: check_handoff.py HANDOFF_DIR FINAL.def")
handoff, def_path = sys.argv[1:]
failures = []


def fail(message):
    print("FAIL %s" % message)
    failures.append(message)


def view(suffix):
    return os.path.join(handoff, TOP + suffix)


# Check that every view is there
views = [".gds", ".lef", ".v", ".spef", ".sdc", ".pin_order.txt"] + ["_%s.lib" % corner for corner in CORNERS]
for suffix in views:
    path = view(suffix)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("%s is missing or empty" % path)
    else:
        print("found %s (%d bytes)" % (path, os.path.getsize(path)))

# Read the die and pins of the final DEF
die = None
def_pins = set()
try:
    with open(def_path) as stream:
        units = 1000
        in_pins = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = ((max(numbers[0::2]) - min(numbers[0::2])) / units,
                       (max(numbers[1::2]) - min(numbers[1::2])) / units)
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                def_pins.add(line.split()[1])
except OSError as error:
    fail("cannot read %s: %s" % (def_path, error))
if die is None or not def_pins:
    fail("%s has no die area or pins" % def_path)
else:
    print("DEF: die %.3f x %.3f um, %d pins" % (die[0], die[1], len(def_pins)))

# Check the LEF's size and pins against the DEF
try:
    lef = open(view(".lef")).read()
    macro = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (TOP, TOP), lef, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO %s" % TOP)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
    lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)", macro.group(1), re.M))
    print("LEF: size %s x %s um, %d pins" % (size.group(1), size.group(2), len(lef_pins)))
    if len(lef_pins) < MIN_LEF_PINS:
        fail("LEF has %d pins, fewer than %d" % (len(lef_pins), MIN_LEF_PINS))
    if die and (abs(float(size.group(1)) - die[0]) > 0.0005 or abs(float(size.group(2)) - die[1]) > 0.0005):
        fail("LEF size %s x %s differs from the die %.3f x %.3f" % (size.group(1), size.group(2), *die))
    if def_pins and lef_pins != def_pins:
        fail("LEF and DEF pins differ: %s" % sorted(lef_pins ^ def_pins)[:10])
except (OSError, ValueError, AttributeError) as error:
    fail("cannot read the LEF: %s" % error)

# Read the top's ports from the netlist, one name a bit
netlist_ports = set()
try:
    text = open(view(".v")).read()
    module = re.search(r"^module %s\b(.*?)^endmodule" % TOP, text, re.S | re.M)
    for msb, lsb, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                     module.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            netlist_ports.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
        else:
            netlist_ports.add(name)
    print("netlist: %d ports of %s" % (len(netlist_ports), TOP))
except (OSError, AttributeError) as error:
    fail("cannot read the ports of %s from the netlist: %s" % (TOP, error))
if not netlist_ports:
    fail("the netlist has no ports")


# Read a view in OpenSTA and list its pins
def sta_ports(path):
    script = ("read_liberty {%s}\n"
              "foreach pin [get_lib_pins %s/%s/*] { puts \"port [get_name $pin]\" }\n" % (path, TOP, TOP))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", stream.name],
                                capture_output=True, text=True, timeout=STA_TIMEOUT_S)
    finally:
        os.unlink(stream.name)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line]
    if result.returncode or errors:
        raise RuntimeError("sta exit %d: %s" % (result.returncode, " ".join(errors[:3])))
    names = {line.split(None, 1)[1] for line in result.stdout.splitlines() if line.startswith("port ")}
    # Keep the bits of each bus and drop the bus itself
    return {name for name in names if "[" in name or not any(other.startswith(name + "[") for other in names)}


# Take the largest clock-to-output delay of a port from the Liberty text
def clock_to_output(path, port, clock):
    text = open(path).read()
    start = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(port), text)
    if not start:
        raise ValueError("no pin %s" % port)
    depth = 0
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start.end():end]
    delays = []
    for timing in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
        if not re.search(r"related_pin\s*:\s*\"?%s\"?\s*;" % clock, timing):
            continue
        if not re.search(r"timing_type\s*:\s*rising_edge", timing):
            continue
        for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;", timing, re.S):
            delays += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table)]
    if not delays:
        raise ValueError("no %s to %s arc" % (clock, port))
    return max(delays), min(delays)


# Check each Liberty view
delays = {}
for corner in CORNERS:
    path = view("_%s.lib" % corner)
    print("reading %s in OpenSTA" % path)
    try:
        ports = sta_ports(path)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        fail("%s does not read in OpenSTA: %s" % (path, error))
        continue
    print("  %d ports" % len(ports))
    if netlist_ports and ports != netlist_ports:
        fail("%s: ports differ from the netlist's: missing %s, extra %s"
             % (corner, sorted(netlist_ports - ports)[:10], sorted(ports - netlist_ports)[:10]))
    try:
        latest, earliest = clock_to_output(path, OUTPUT_PORT, CLOCK)
        delays[corner] = latest
        print("  %s to %s: %.3f to %.3f ns" % (CLOCK, OUTPUT_PORT, earliest, latest))
    except (OSError, ValueError) as error:
        fail("%s: %s" % (corner, error))

# Compare the corners, each of which was written alone
if len(delays) == len(CORNERS):
    slow, typical, fast = (delays[corner] for corner in CORNERS)
    if not slow > fast:
        fail("clock-to-output on %s is %.3f ns slow and %.3f ns fast, so the views share a corner"
             % (OUTPUT_PORT, slow, fast))
    if not slow > typical > fast:
        fail("clock-to-output on %s does not fall from slow to typical to fast" % OUTPUT_PORT)
    print("clock-to-output on %s: slow %.3f, typical %.3f, fast %.3f ns" % (OUTPUT_PORT, slow, typical, fast))
else:
    fail("clock-to-output on %s was read at %d of %d corners" % (OUTPUT_PORT, len(delays), len(CORNERS)))

# Check the pin order against the DEF
try:
    lines = open(view(".pin_order.txt")).read().splitlines()
    if not lines or not lines[0].startswith("# Generated by scripts/pin_order.py"):
        fail("the pin order does not say that it is generated")
    rows = [line.split() for line in lines if line and not line.startswith("#")][1:]
    listed = {row[2] for row in rows}
    signals = netlist_ports or def_pins
    if listed != signals:
        fail("the pin order lists %d ports, the netlist has %d" % (len(listed), len(signals)))
    print("pin order: %d ports" % len(listed))
except (OSError, IndexError) as error:
    fail("cannot read the pin order: %s" % error)

if failures:
    print("check_handoff: FAIL, %d problems" % len(failures))
    sys.exit(1)
print("check_handoff: PASS")
