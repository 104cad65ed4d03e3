#!/usr/bin/env python3
# ==============================================================================
# fourstate.py
# Four-state reset check of the control outputs
# ==============================================================================

import argparse
import re
from pathlib import Path

from simulation import ROOT, design_sources, icarus

CHECK = "fourstate"

parser = argparse.ArgumentParser(description="Checks res_ready, spd_ready and opd_valid for X after reset.")
parser.add_argument("designs", nargs="*", default=["rtl"],
                    help="'rtl' or a netlist file (default: rtl)")
arguments = parser.parse_args()

figures = []
verdict = "PASS"
for design in arguments.designs:
    name = "rtl" if design == "rtl" else Path(design).stem
    sources = design_sources(CHECK, design) + [ROOT / "scripts" / "fourstate_tb.sv"]
    lines = icarus(CHECK, f"fourstate_{name}", "fourstate_tb", sources)

    # First unknown cycles, and the count
    unknown = [line for line in lines if line.startswith("FOURSTATE cycle")]
    for line in unknown[:10]:
        print(f"{name}: {line}")
    checked = re.search(r"^FOURSTATE checked (\d+) cycles", "\n".join(lines), re.MULTILINE)
    if not checked or int(checked.group(1)) < 64 or unknown:
        verdict = "FAIL"
    figures.append(f"{name} {len(unknown)}/{checked.group(1) if checked else 'none'}")

print(f"CHECK {CHECK} unknown cycles {', '.join(figures)} limit 0 {verdict}")
if verdict != "PASS":
    raise SystemExit(1)
