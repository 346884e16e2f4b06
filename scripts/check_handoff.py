#!/usr/bin/env python3
"""Hand-off view checks."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

TOP = "scan_integrator"
MIN_LEF_PINS = 300
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
TIMING_CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
OUTPUT_PORT = "res_valid"
CLOCKS = ["clk_core", "clk_cfg"]
SUPPLY_LAYER = "TopMetal1"
SLACK_TOLERANCE_NS = 0.002
STA_THREADS = 4
STA_TIMEOUT_S = 900
SECTIONS = ["views", "lef", "liberty", "spef", "sdc", "pins"]
SCRIPTS = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser(description="Check the hand-off views of one revision.")
parser.add_argument("handoff", help="folder of the views")
parser.add_argument("def_path", help="final DEF of the revision")
parser.add_argument("--constraints", required=True,
                    help="folder of the repository's constraints of the revision, with func.sdc and shift.sdc")
parser.add_argument("--only", default=",".join(SECTIONS), help="sections to check, of %s" % ",".join(SECTIONS))
parser.add_argument("--modes", default=",".join(MODES), help="modes to time, of %s" % ",".join(MODES))
args = parser.parse_args()
sections = args.only.split(",")
modes = args.modes.split(",")
if set(sections) - set(SECTIONS) or set(modes) - set(MODES):
    sys.exit("check_handoff: unknown section or mode in %s, %s" % (args.only, args.modes))
skipped = [section for section in SECTIONS if section not in sections]
if skipped:
    print("check_handoff: sections left out by --only: %s" % ", ".join(skipped))
failures = []


def fail(message):
    print("FAIL %s" % message)
    failures.append(message)


def view(suffix):
    return os.path.join(args.handoff, TOP + suffix)


# Check that every view is there
views = [".gds", ".lef", ".v", ".pin_order.txt"] + [".%s.sdc" % mode for mode in MODES] + \
    ["_%s.lib" % corner for corner in CORNERS] + ["_%s.spef" % corner for corner in CORNERS]
if "views" in sections:
    for suffix in views:
        path = view(suffix)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("%s is missing or empty" % path)
        else:
            print("found %s (%d bytes)" % (path, os.path.getsize(path)))

# Read the die, the pins and what each pin's net connects inside the final DEF
die = None
def_pins = {}
pin_nets = {}
inside = {}
try:
    with open(args.def_path) as stream:
        units = 1000
        section = None
        net = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = ((max(numbers[0::2]) - min(numbers[0::2])) / units,
                       (max(numbers[1::2]) - min(numbers[1::2])) / units)
            elif line.startswith(("PINS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith(("END PINS", "END NETS")):
                section = None
            elif section == "PINS" and line.lstrip().startswith("- "):
                use = re.search(r"\+ USE (\w+)", line)
                net = re.search(r"\+ NET (\S+)", line)
                def_pins[line.split()[1]] = use.group(1) if use else "SIGNAL"
                pin_nets[line.split()[1]] = net.group(1) if net else line.split()[1]
                net = None
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                    inside[net] = 0
                if net is not None:
                    head = line.split("+")[0].split(";")[0]
                    inside[net] += sum(1 for owner, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                       if owner != "PIN")
                    if "+" in line or ";" in line:
                        net = None
except OSError as error:
    fail("cannot read %s: %s" % (args.def_path, error))
if die is None or not def_pins or not inside:
    fail("%s has no die area, pins or nets" % args.def_path)
else:
    print("DEF: die %.3f x %.3f um, %d pins, %d nets" % (die[0], die[1], len(def_pins), len(inside)))
supplies = sorted(name for name, use in def_pins.items() if use in ("POWER", "GROUND"))


# Read the pins of the LEF macro, each with its direction, use, layers and antenna statements
def lef_pins(text):
    macro = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (TOP, TOP), text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO %s" % TOP)
    pins = {}
    name = None
    for line in macro.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if name is None and words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": "", "use": "SIGNAL", "layers": set(), "rects": 0, "antenna": set()}
        elif name is not None and words[:2] == ["END", name]:
            name = None
        elif name is not None:
            pin = pins[name]
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                pin["layers"].add(words[1])
            elif words[0] == "RECT":
                pin["rects"] += 1
            elif words[0].startswith("ANTENNA"):
                pin["antenna"].add(words[0])
    return macro.group(1), pins


# Check the LEF's size and pins against the DEF, its supply pins and the antenna data of its signal pins
if "lef" in sections:
    try:
        body, pins = lef_pins(open(view(".lef")).read())
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        print("LEF: size %s x %s um, %d pins" % (size.group(1), size.group(2), len(pins)))
        if len(pins) < MIN_LEF_PINS:
            fail("LEF has %d pins, fewer than %d" % (len(pins), MIN_LEF_PINS))
        if die and (abs(float(size.group(1)) - die[0]) > 0.0005 or abs(float(size.group(2)) - die[1]) > 0.0005):
            fail("LEF size %s x %s differs from the die %.3f x %.3f" % (size.group(1), size.group(2), *die))
        if def_pins and set(pins) != set(def_pins):
            fail("LEF and DEF pins differ: %s" % sorted(set(pins) ^ set(def_pins))[:10])

        # The top level connects its grid to the supply straps from TopMetal2
        if not supplies:
            fail("the DEF has no supply pins")
        for name in supplies:
            pin = pins.get(name)
            if pin is None:
                fail("LEF has no supply pin %s" % name)
            elif pin["use"] != def_pins[name] or not pin["rects"]:
                fail("LEF supply pin %s has use %s and %d shapes" % (name, pin["use"], pin["rects"]))
            elif pin["layers"] != {SUPPLY_LAYER}:
                fail("LEF supply pin %s is on %s, not on %s only"
                     % (name, " ".join(sorted(pin["layers"])), SUPPLY_LAYER))
            else:
                print("LEF: supply %s on %s, %d shapes" % (name, SUPPLY_LAYER, pin["rects"]))

        # An input needs its gate area and an output its diffusion area; a pin that reaches nothing inside has neither
        unconnected = []
        carried = 0
        for name, pin in sorted(pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if inside.get(pin_nets.get(name), 1) == 0:
                unconnected.append(name)
                continue
            needed = {"INPUT": ["ANTENNAGATEAREA"], "OUTPUT": ["ANTENNADIFFAREA"]}.get(pin["direction"], [])
            missing = [statement for statement in needed if statement not in pin["antenna"]]
            if not pin["antenna"] or missing:
                fail("LEF pin %s has no %s" % (name, " or ".join(missing) or "antenna data"))
            else:
                carried += 1
        print("LEF: antenna data on %d signal pins; %d pins reach nothing inside: %s"
              % (carried, len(unconnected), " ".join(unconnected) or "none"))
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


# Give the body of a pin group of a Liberty file
def liberty_pin(text, port):
    start = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(port), text)
    if not start:
        raise ValueError("no pin %s" % port)
    depth = 0
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    return text[start.end():end]


# Give the values of the delay tables of a pin's timing groups of one type
def liberty_delays(body, timing_type, related=None, tables="cell_(?:rise|fall)"):
    delays = []
    for timing in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
        if related and not re.search(r"related_pin\s*:\s*\"?%s\"?\s*;" % related, timing):
            continue
        if not re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, timing):
            continue
        for table in re.findall(r"%s\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;" % tables, timing, re.S):
            delays.append([float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table)])
    return delays


# Check each Liberty view, and note the clock latency that it carries
delays = {}
if "liberty" in sections:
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
            text = open(path).read()
            output = [value for table in liberty_delays(liberty_pin(text, OUTPUT_PORT), "rising_edge", "clk_core")
                      for value in table]
            if not output:
                raise ValueError("no clk_core to %s arc" % OUTPUT_PORT)
            delays[corner] = max(output)
            print("  clk_core to %s: %.3f to %.3f ns" % (OUTPUT_PORT, min(output), max(output)))
            for clock in CLOCKS:
                body = liberty_pin(text, clock)
                early = liberty_delays(body, "min_clock_tree_path", tables="cell_rise")
                late = liberty_delays(body, "max_clock_tree_path", tables="cell_rise")
                if not early or not late:
                    raise ValueError("no clock tree path on %s" % clock)
                print("  %s rising latency: min %.3f to %.3f ns, max %.3f to %.3f ns over the input transitions"
                      % (clock, early[0][0], early[0][-1], late[0][0], late[0][-1]))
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

# Check that each corner has parasitics of its own design, with as many nets as the others
if "spef" in sections:
    totals = {}
    for corner in CORNERS:
        path = view("_%s.spef" % corner)
        try:
            design, scale, nets, total = None, None, 0, 0.0
            with open(path) as stream:
                for line in stream:
                    if line.startswith("*D_NET"):
                        nets += 1
                        total += float(line.split()[2])
                    elif line.startswith("*DESIGN "):
                        design = line.split(None, 1)[1].strip().strip('"')
                    elif line.startswith("*C_UNIT"):
                        value, unit = line.split()[1:3]
                        scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            if design != TOP or scale is None or not nets:
                raise ValueError("design %s, capacitance unit %s, %d nets" % (design, scale, nets))
            totals[corner] = (nets, total * scale)
            print("SPEF %s: %d nets, %.1f pF of wire" % (corner, nets, total * scale))
        except (OSError, ValueError, KeyError, IndexError) as error:
            fail("cannot read the SPEF of %s: %s" % (corner, error))
    if len(totals) == len(CORNERS):
        if len({nets for nets, _ in totals.values()}) != 1:
            fail("the corners' SPEF files hold different nets: %s"
                 % ", ".join("%s %d" % (corner, totals[corner][0]) for corner in CORNERS))
        slow, typical, fast = (totals[corner][1] for corner in CORNERS)
        if not slow >= typical >= fast:
            fail("wire capacitance does not fall from slow to typical to fast: %.1f, %.1f, %.1f pF"
                 % (slow, typical, fast))


# Time one constraint file in a fresh session and return its messages, check_setup findings and slacks
def time_constraints(sdc, repository):
    environment = dict(os.environ, HANDOFF_DIR=os.path.abspath(args.handoff), CHECK_SDC=os.path.abspath(sdc),
                       CHECK_REPOSITORY="1" if repository else "0")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(STA_THREADS), "-exit",
               os.path.join(SCRIPTS, "check_handoff_sdc.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=STA_TIMEOUT_S, env=environment)
    lines = (result.stdout + result.stderr).splitlines()
    for line in lines:
        if line.startswith(("session:", "check_handoff_sdc:")):
            print("  " + line)
    messages = [line[5:] if line.startswith("sdc: ") else line for line in lines
                if line.startswith(("sdc: ", "sdc error: "))]
    if result.returncode or "check_handoff_sdc: done" not in lines:
        if any(line.startswith("sdc error: ") for line in lines):
            return messages, [], {}
        errors = [line for line in lines if "rror" in line][:3]
        raise RuntimeError("sta exit %d: %s" % (result.returncode, " ".join(errors or lines[-1:])))
    findings = [line[13:] for line in lines if line.startswith("check_setup: ")]
    slacks = {}
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[0] == "slack":
            slacks[tuple(words[1:4])] = None if words[4] == "none" else float(words[4])
    return messages, findings, slacks


# Endpoints that the constraints leave without a check on purpose, by mode
KNOWN_UNCONSTRAINED = {
    "shift": {
        "u_config_registers.u_reset_sense.first_stage$_DFF_P_/D":
            "a synchronizer's first stage, which samples the raw rst_cfg_n through the test_mode bypass; the raw "
            "reset has no clock, so its hold check is cut (constraints/scan_integrator.sdc, Resets)",
    },
}


# Give the endpoints that check_setup lists as unconstrained
def unconstrained(findings):
    endpoints = set()
    listing = False
    for line in findings:
        if not line.startswith(" "):
            listing = "unconstrained endpoint" in line
        elif listing:
            endpoints.add(line.strip())
    if any("unconstrained endpoint" in line for line in findings) and not endpoints:
        endpoints.add("(check_setup named none)")
    return endpoints


# Read each mode's hand-off constraints alone and compare them with the repository's
table = []
if "sdc" in sections:
    for mode in modes:
        delivered_path = view(".%s.sdc" % mode)
        repository_path = os.path.join(args.constraints, "%s.sdc" % mode)
        try:
            lines = open(delivered_path).read().splitlines()
            if len(lines) < 2 or not lines[1].startswith("# Generated by scripts/handoff_sdc.tcl"):
                fail("%s does not say that it is generated" % delivered_path)
            for word, pattern in (("at_mean_arrival", r"\bat_mean_arrival\b"),
                                  ("clock_tree_built", r"\bclock_tree_built\b"), ("source", r"^\s*source\s")):
                if any(re.search(pattern, line) for line in lines if not line.lstrip().startswith("#")):
                    fail("%s still uses %s" % (delivered_path, word))
            if not any(line.startswith("set_propagated_clock") for line in lines):
                fail("%s does not propagate the clocks" % delivered_path)
            print("timing %s with %s" % (mode, delivered_path))
            messages, findings, delivered = time_constraints(delivered_path, False)
            print("timing %s with %s" % (mode, repository_path))
            reference_messages, reference_findings, repository = time_constraints(repository_path, True)
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            fail("%s: cannot time the constraints: %s" % (mode, error))
            continue
        unmatched = [line for line in messages
                     if re.search(r"not found|does nothing|matches nothing|error", line, re.I)]
        if unmatched:
            fail("%s: the hand-off constraints name objects that do not exist: %s" % (mode, "; ".join(unmatched[:3])))
        if reference_messages:
            fail("%s: the repository's constraints report %s" % (mode, "; ".join(reference_messages[:3])))
        # Every unconstrained endpoint fails unless it is listed with its reason
        known = KNOWN_UNCONSTRAINED.get(mode, {})
        for label, endpoints in (("hand-off", unconstrained(findings)),
                                 ("repository's", unconstrained(reference_findings))):
            for endpoint in sorted(endpoints):
                if endpoint in known:
                    print("%s: unconstrained endpoint %s with the %s constraints, as listed: %s"
                          % (mode, endpoint, label, known[endpoint]))
                else:
                    fail("%s: unconstrained endpoint %s with the %s constraints" % (mode, endpoint, label))
        if findings != reference_findings:
            fail("%s: check_setup finds with the hand-off constraints only: %s, with the repository's only: %s"
                 % (mode, " ".join(line.strip() for line in findings if line not in reference_findings) or "nothing",
                    " ".join(line.strip() for line in reference_findings if line not in findings) or "nothing"))
        if not delivered or not repository:
            fail("%s: no slacks with the %s constraints" % (mode, "hand-off" if not delivered else "repository's"))
            continue
        for key in sorted(repository, key=lambda key: (TIMING_CORNERS.index(key[0]), key[1], key[2])):
            ours, theirs = delivered.get(key), repository[key]
            if ours is None or theirs is None:
                if ours != theirs:
                    fail("%s %s: %s slack over %s paths is %s, the repository's %s" % (mode, *key, ours, theirs))
                continue
            table.append((mode, *key, ours, theirs))
            if abs(ours - theirs) > SLACK_TOLERANCE_NS:
                fail("%s %s: %s slack over %s paths is %.4f ns, the repository's constraints give %.4f ns"
                     % (mode, key[0], key[1], key[2], ours, theirs))
        if len(repository) != 2 * 3 * len(TIMING_CORNERS):
            fail("%s: %d slacks reported, expected %d" % (mode, len(repository), 2 * 3 * len(TIMING_CORNERS)))
    if table:
        print("%-6s %-5s %-5s %-8s %10s %10s %8s" % ("mode", "corner", "check", "paths", "hand-off", "repository",
                                                   "diff_ps"))
        for mode, corner, check, group, ours, theirs in table:
            print("%-6s %-5s %-5s %-8s %10.4f %10.4f %8.1f" % (mode, corner, check, group, ours, theirs,
                                                             1000 * (ours - theirs)))

# Check the pin order against the DEF
if "pins" in sections:
    try:
        lines = open(view(".pin_order.txt")).read().splitlines()
        if not lines or not lines[0].startswith("# Generated by scripts/pin_order.py"):
            fail("the pin order does not say that it is generated")
        rows = [line.split() for line in lines if line and not line.startswith("#")][1:]
        listed = {row[2] for row in rows}
        signals = netlist_ports or {name for name, use in def_pins.items() if use not in ("POWER", "GROUND")}
        if listed != signals:
            fail("the pin order lists %d ports, the netlist has %d" % (len(listed), len(signals)))
        print("pin order: %d ports" % len(listed))
    except (OSError, IndexError) as error:
        fail("cannot read the pin order: %s" % error)

if failures:
    print("check_handoff: FAIL, %d problems" % len(failures))
    sys.exit(1)
print("check_handoff: PASS")
