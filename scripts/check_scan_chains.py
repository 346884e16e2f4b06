#!/usr/bin/env python3
"""Scan chain targets."""
import collections
import sys

# Targets of the specification's scan plan
CHAINS = 8
BALANCE = 0.02
# The constraints time chains 0 to 5 on clk_core and chains 6 and 7 on clk_cfg
CHAIN_CLOCK = {chain: "clk_core" if chain < 6 else "clk_cfg" for chain in range(CHAINS)}

if len(sys.argv) != 2:
    sys.exit("usage: check_scan_chains.py scan_chains.txt")
path = sys.argv[1]
print("Checking scan chains in %s" % path)

# Read the chain list
chains = collections.defaultdict(list)
try:
    lines = open(path).read().splitlines()
except OSError as error:
    sys.exit("FAIL scan chains: %s" % error)
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit("FAIL scan chains: line %d cannot be read: %s" % (number, line))
    chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3]))

failures = []

# Count the chains
if sorted(chains) != list(range(CHAINS)):
    failures.append("chains %s, expected 0 to %d" % (sorted(chains), CHAINS - 1))

# Hold each chain to one clock, an unbroken order and a safe last flop
lengths = {}
for chain, links in sorted(chains.items()):
    links.sort()
    lengths[chain] = len(links)
    if [link[0] for link in links] != list(range(len(links))):
        failures.append("chain %d: order is not 0 to %d" % (chain, len(links) - 1))
    clocks = sorted({link[2] for link in links})
    if len(clocks) != 1:
        failures.append("chain %d mixes clocks %s" % (chain, " ".join(clocks)))
    if clocks and clocks != [CHAIN_CLOCK.get(chain)]:
        failures.append("chain %d is on %s, the constraints expect %s" % (chain, " ".join(clocks), CHAIN_CLOCK.get(chain)))
    last = links[-1][1] if links else ""
    if "first_stage" in last:
        failures.append("chain %d ends on a synchronizer's first stage %s" % (chain, last))
    print("chain %d: %d flops on %s" % (chain, len(links), " ".join(clocks)))

# Balance the lengths within each clock
by_clock = collections.defaultdict(list)
for chain, links in chains.items():
    if links:
        by_clock[links[0][2]].append(lengths[chain])
for clock, sizes in sorted(by_clock.items()):
    if max(sizes) > min(sizes) * (1 + BALANCE) + 1:
        failures.append("%s chains unbalanced: %d to %d flops" % (clock, min(sizes), max(sizes)))

for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(1)
print("PASS scan chains: %d chains, %d flops" % (len(chains), sum(lengths.values())))
