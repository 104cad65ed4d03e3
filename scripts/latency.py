#!/usr/bin/env python3
# ==============================================================================
# latency.py
# Pass-2 latency on the RTL and on netlists
# ==============================================================================

import argparse
import re
from pathlib import Path

from simulation import ROOT, design_sources, icarus

CHECK = "latency"
REQUIRED = 14

parser = argparse.ArgumentParser(description="Measures the pass-2 latency by simulation.")
parser.add_argument("designs", nargs="*", default=["rtl"],
                    help="'rtl' or a netlist file (default: rtl)")
arguments = parser.parse_args()

figures = []
verdict = "PASS"
for design in arguments.designs:
    name = "rtl" if design == "rtl" else Path(design).stem
    sources = design_sources(CHECK, design) + [ROOT / "scripts" / "latency_tb.sv"]
    lines = icarus(CHECK, f"latency_{name}", "latency_tb", sources)

    # Cycles and operand of each mode
    cycles = {}
    for line in lines:
        if line.startswith(("LATENCY", "OPERAND")):
            print(f"{name}: {line}")
        match = re.match(r"LATENCY (\w+) row \d+ cycles (\d+)", line)
        if match:
            cycles[match.group(1)] = int(match.group(2))
        match = re.match(r"OPERAND (\w+) row \d+ col \d+ data (\S+)", line)
        if match and (not re.fullmatch(r"[0-9a-f]+", match.group(2)) or int(match.group(2), 16) == 0):
            print(f"{name}: {match.group(1)} operand is unknown or zero, so the row was not applied")
            verdict = "FAIL"
        if re.match(r"LATENCY (watchdog|\w+ opd_valid)", line):
            verdict = "FAIL"

    for mode in ("layer_norm", "softmax"):
        figure = cycles.get(mode)
        figures.append(f"{name} {mode} {figure if figure and figure <= 64 else 'none'}")
        if figure != REQUIRED:
            verdict = "FAIL"

print(f"CHECK {CHECK} {', '.join(figures)} required {REQUIRED} {verdict}")
if verdict != "PASS":
    raise SystemExit(1)
