#!/usr/bin/env python3
# ==============================================================================
# routing_layers.py
# Signal routing layers of a routed DEF
# ==============================================================================

import argparse
import re
from collections import Counter

CHECK = "routing_layers"
ALLOWED = {f"M{index}" for index in range(1, 8)}

parser = argparse.ArgumentParser(description="Lists the layers and vias of every signal net in a DEF.")
parser.add_argument("def_file", help="routed DEF")
arguments = parser.parse_args()

# Regular nets only. Wires start at ROUTED or NEW with their layer, and a via
# named VIAnm joins Mn to Mm.
layers = Counter()
nets = 0
routed_nets = 0
section = None
offenders = []
statement = ""
with open(arguments.def_file) as definition:
    for line in definition:
        if re.match(r"\s*NETS\s+\d+", line):
            section = "nets"
            continue
        if re.match(r"\s*END NETS", line):
            section = None
            continue
        if section != "nets":
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        tokens = statement.split()
        statement = ""
        if not tokens or tokens[0] != "-":
            continue
        nets += 1
        used = set()
        for index, token in enumerate(tokens[:-1]):
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                used.add(tokens[index + 1])
            match = re.fullmatch(r"VIA(\d)(\d)\w*", token)
            if match:
                used.update({f"M{match.group(1)}", f"M{match.group(2)}"})
        if used:
            routed_nets += 1
        layers.update(used)
        if used - ALLOWED:
            offenders.append((tokens[1], sorted(used - ALLOWED)))

if nets == 0 or routed_nets == 0:
    print(f"CHECK {CHECK} no routed signal net in {arguments.def_file} FAIL")
    raise SystemExit(1)

print(f"{nets} signal nets, {routed_nets} with wires")
for layer in sorted(layers):
    print(f"  {layer:4s} {layers[layer]:8d} nets")
for name, extra in offenders[:20]:
    print(f"  {name} on {' '.join(extra)}")
verdict = "FAIL" if offenders else "PASS"
print(f"CHECK {CHECK} nets above M7 {len(offenders)} {verdict}")
if offenders:
    raise SystemExit(1)
