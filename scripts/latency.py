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
MODES = ("layer_norm", "softmax")

parser = argparse.ArgumentParser(description="Measures the pass-2 latency of read bursts by simulation.")
parser.add_argument("designs", nargs="*", default=["rtl"],
                    help="'rtl' or a netlist file (default: rtl)")
arguments = parser.parse_args()

BEAT = re.compile(r"BEAT (\w+) (\d+) row (\d+) col (\d+) accepted (\d+) operand (\d+) in_flight (\d+) "
                  r"tags (\S+) (\S+) data (\S+)$")

figures = []
verdict = "PASS"
for design in arguments.designs:
    name = "rtl" if design == "rtl" else Path(design).stem
    sources = design_sources(CHECK, design) + [ROOT / "scripts" / "latency_tb.sv"]
    lines = icarus(CHECK, f"latency_{name}", "latency_tb", sources)

    # Bursts, beats and faults
    bursts = {}
    beats = {mode: [] for mode in MODES}
    finished = False
    for line in lines:
        match = re.match(r"BURST (\w+) row \d+ beats (\d+)$", line)
        if match:
            bursts[match.group(1)] = int(match.group(2))
            continue
        match = BEAT.match(line)
        if match:
            mode, index, row, col, accepted, operand, flight, opd_row, opd_col, data = match.groups()
            beat = {"index": int(index), "row": int(row), "col": int(col), "accepted": int(accepted),
                    "operand": int(operand), "flight": int(flight)}
            beat["latency"] = beat["operand"] - beat["accepted"]
            beats.setdefault(mode, []).append(beat)
            if beat["latency"] != REQUIRED:
                print(f"{name}: {mode} beat {index} (row {row} col {col}) latency {beat['latency']}")
                verdict = "FAIL"
            if opd_row != row or opd_col != col:
                print(f"{name}: {mode} beat {index} operand tags row {opd_row} col {opd_col}, "
                      f"expected row {row} col {col}")
                verdict = "FAIL"
            if not re.fullmatch(r"[0-9a-f]+", data) or int(data, 16) == 0:
                print(f"{name}: {mode} beat {index} operand {data} is unknown or zero, so the row was not applied")
                verdict = "FAIL"
            continue
        if line.startswith("LATENCY done"):
            finished = True
        elif line.startswith("LATENCY"):
            print(f"{name}: {line}")
            verdict = "FAIL"
    if not finished:
        print(f"{name}: the testbench stopped before the end of its sequence")
        verdict = "FAIL"

    # First and last beat of each burst, and the first beat accepted while
    # the previous one is still in the lanes. In flight counts the earlier
    # beats whose operand had not yet been sampled at the acceptance.
    print(f"{name}: beats of each read burst, edges counted from the start of the simulation")
    print(f"  {'mode':<11} {'beat':>4}  {'role':<27} {'row':>3} {'col':>4} {'accepted':>8} "
          f"{'opd_valid':>9} {'latency':>7} {'previous opd_valid':>18} {'in flight':>9}")
    for mode in MODES:
        rows = []
        if beats[mode]:
            rows.append(("first of burst", 0))
            overlapped = [index for index, beat in enumerate(beats[mode])
                          if index > 0 and beats[mode][index - 1]["operand"] > beat["accepted"]]
            if overlapped:
                rows.append(("previous beat in the lanes", overlapped[0]))
            rows.append(("last of burst", len(beats[mode]) - 1))
        for role, position in rows:
            beat = beats[mode][position]
            previous = str(beats[mode][position - 1]["operand"]) if position > 0 else "-"
            print(f"  {mode:<11} {beat['index']:>4}  {role:<27} {beat['row']:>3} {beat['col']:>4} "
                  f"{beat['accepted']:>8} {beat['operand']:>9} {beat['latency']:>7} {previous:>18} "
                  f"{beat['flight']:>9}")

        # Every beat of the burst, at exactly the required latency
        expected = bursts.get(mode, 0)
        latencies = sorted({beat["latency"] for beat in beats[mode]})
        if expected == 0 or len(beats[mode]) != expected:
            print(f"{name}: {mode} burst of {expected} beats returned {len(beats[mode])} operands")
            verdict = "FAIL"
        if not any(role == "previous beat in the lanes" for role, _ in rows):
            print(f"{name}: {mode} burst has no beat accepted while another was in the lanes")
            verdict = "FAIL"
        if not latencies:
            figure = "none"
        elif len(latencies) == 1:
            figure = str(latencies[0])
        else:
            figure = f"{latencies[0]}..{latencies[-1]}"
        figures.append(f"{name} {mode} {figure} on {len(beats[mode])}/{expected} beats")

print(f"CHECK {CHECK} {', '.join(figures)} required {REQUIRED} {verdict}")
if verdict != "PASS":
    raise SystemExit(1)
