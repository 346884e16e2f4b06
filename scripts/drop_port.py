#!/usr/bin/env python3
"""Netlist copy without one port."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_port.py PORT IN.v OUT.v")
port, source, target = sys.argv[1:]
text = open(source).read()

# Take the port off the first module's header
header_end = text.index(");")
header = text[:header_end]
new_header, count = re.subn(r",\s*\b%s\b" % re.escape(port), "", header, count=1)
if count == 0:
    new_header, count = re.subn(r"\b%s\b\s*,\s*" % re.escape(port), "", header, count=1)
if count == 0:
    sys.exit("drop_port.py: %s is not in the port list of %s" % (port, source))

# Turn its declaration into a wire
body = text[header_end:]
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
if count == 0:
    sys.exit("drop_port.py: no output declaration of %s in %s" % (port, source))

open(target, "w").write(new_header + body)
print("drop_port.py: %s taken off %s" % (port, target))
