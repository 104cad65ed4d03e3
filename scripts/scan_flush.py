#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py
# Scan shift simulation through every chain
# ==============================================================================

import argparse
import re
from pathlib import Path

from simulation import ROOT, design_sources, fail, icarus

CHECK = "scan_flush"
CHAINS = 16
OVERLAP = 64
MARKS = 8

parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
parser.add_argument("netlist", help="scan-inserted netlist")
parser.add_argument("--cycles", type=int, help="shift cycles (default: twice the mean chain plus 128, at least 1024)")
arguments = parser.parse_args()

# Flip-flops in the netlist
if not Path(arguments.netlist).exists():
    fail(CHECK, f"missing {arguments.netlist}")
text = Path(arguments.netlist).read_text()
scan_flops = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", text, re.MULTILINE))
other_flops = len(re.findall(r"^\s*DFF\w+_ASAP7_75t_\w+\s", text, re.MULTILINE))
flops = scan_flops + other_flops
cycles = arguments.cycles or max(1024, 2 * -(-flops // CHAINS) + 128)

sources = design_sources(CHECK, arguments.netlist) + [ROOT / "scripts" / "scan_flush_tb.sv"]
lines = icarus(CHECK, f"scan_flush_{Path(arguments.netlist).stem}", "scan_flush_tb", sources,
               [f"+cycles={cycles}"])
shifts = [line.split()[1:] for line in lines if line.startswith("SHIFT")]
if len(shifts) != cycles:
    fail(CHECK, f"{len(shifts)} of {cycles} shift cycles printed")

# Each chain's output is its input delayed by the chain length, maybe
# inverted, over a stretch that holds enough ones and zeros to be told apart
invert = str.maketrans("01", "10")
lengths = []
for chain in range(CHAINS):
    column = CHAINS - 1 - chain
    pattern = "".join(shift[0][column] for shift in shifts)
    output = "".join(shift[1][column] for shift in shifts)
    found = None
    for length in range(1, cycles - OVERLAP + 1):
        sent = pattern[:cycles - length]
        if min(sent.count("0"), sent.count("1")) < MARKS:
            break
        if output[length:] == sent:
            found = (length, "no")
        elif output[length:] == sent.translate(invert):
            found = (length, "yes")
        if found:
            break
    if found:
        lengths.append(found[0])
        print(f"chain {chain:2d} length {found[0]:5d} inverted {found[1]}")
    else:
        print(f"chain {chain:2d} broken: no delayed copy of the pattern in {cycles} cycles")

chained = sum(lengths)
verdict = "PASS" if len(lengths) == CHAINS and chained == flops else "FAIL"
span = f"{min(lengths)}..{max(lengths)}" if lengths else "none"
print(f"CHECK {CHECK} chains {len(lengths)}/{CHAINS} lengths {span} flops {chained}/{flops} {verdict}")
if verdict != "PASS":
    raise SystemExit(1)
