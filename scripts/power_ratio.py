#!/usr/bin/env python3
# ==============================================================================
# power_ratio.py
# Idle against full-load standard-cell power
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
from pathlib import Path

from simulation import BUILD, ROOT, cell_models, fail, macro_models

CHECK = "power_ratio"
LIMIT = 15.0
COVERAGE = 95.0

parser = argparse.ArgumentParser(description="Compares idle and full-load power on the sustained workload.")
parser.add_argument("netlist", help="final netlist, simulated and analysed")
parser.add_argument("--spef", help="parasitics of that netlist (default: none, pin loads only)")
parser.add_argument("--database", help="analyse this database instead of the netlist")
parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"), help="functional constraints")
parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the bench")
arguments = parser.parse_args()

for path in (arguments.netlist, arguments.spef, arguments.sdc, arguments.design, arguments.database):
    if path and not Path(path).exists():
        fail(CHECK, f"missing {path}")

design = json.loads(Path(arguments.design).read_text())
bench = design["bench"]
workload = [entry for entry in bench["plusargs"] if "workload" in entry]
if not workload:
    fail(CHECK, "no workload run in the bench's plusargs")
plusargs = workload[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]

work = BUILD / f"power_{Path(arguments.netlist).stem}"
work.mkdir(parents=True, exist_ok=True)


def run(command, log, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    (work / log).write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        fail(CHECK, f"{command[0]} exit {result.returncode} in {work / log}")
    return result.stdout


def build(name, sources, options):
    """Verilator build of the testbench on one design, as the sign-off runs build it."""
    sources = [ROOT / file for file in bench["files"]] + sources + macro_models() + [cell_models(CHECK)]
    includes = [f"-I{ROOT / folder}" for folder in bench["inc"]]
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--build-jobs", "2", "-j", "2", "--Mdir", str(work / name), "-o", "bench"]
        + options + includes + [str(path) for path in sources], f"{name}_build.log")
    return str(work / name / "bench")


# Windows from the RTL, which runs the same cycles in a fraction of the time
rtl = build("rtl", [ROOT / file for file in design["files"]], ["--top-module", bench["top"]])
output = run([rtl] + plusargs, "rtl_workload.log", cwd=ROOT)
if not re.search(r"^BENCH PASS$", output, re.MULTILINE):
    fail(CHECK, f"testbench fails on the RTL, see {work / 'rtl_workload.log'}")
figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", output, re.MULTILINE))
windows = {}
for window in ("load", "idle"):
    try:
        windows[window] = (float(figures[f"{window}_start_ns"]), float(figures[f"{window}_end_ns"]))
    except KeyError:
        fail(CHECK, f"no {window} window in the testbench's FIGURE lines")

# Netlist with the pins of every cell traced, and none of the nets inside the
# kit's cell models. Unoptimized C++ builds several times faster, which
# outweighs its slower run on a netlist of this size.
internal = ["*.int_*", "*.adacond*", "*__bar", "*.delayed_*", "*.xcr_*", "*.notifier", "*_state"]
control = work / "trace.vlt"
control.write_text("`verilator_config\n" + "".join(f'tracing_off -scope "{name}"\n' for name in internal))
netlist = build("netlist", [control, Path(arguments.netlist), ROOT / "scripts" / "power_trace_tb.sv"],
                ["--trace", "--trace-underscore", "--top-module", "power_trace_tb", f"-DBENCH_TOP={bench['top']}",
                 "-CFLAGS", "-O0"])

# One traced run and one power analysis for each window
power = {}
for window, (start, end) in windows.items():
    vcd = work / f"{window}.vcd"
    output = run([netlist] + plusargs + [f"+trace_from_ns={start}", f"+trace_to_ns={end}",
                                         f"+trace_file={vcd}"], f"{window}_trace.log", cwd=ROOT)
    if "BENCH FAIL" in output or "TRACE" not in output:
        fail(CHECK, f"testbench fails on the netlist up to the end of the {window} window")

    # Scope of the design under test in the trace
    scopes = []
    with open(vcd) as trace:
        for line in trace:
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
                if scopes[-2:] == ["bench", "dut"]:
                    break
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$enddefinitions"]:
                fail(CHECK, f"no bench.dut scope in {vcd}")

    environment = dict(os.environ, DESIGN=arguments.database or arguments.netlist, SDC=arguments.sdc,
                       SPEF=arguments.spef or "", VCD=str(vcd), SCOPE="/".join(scopes))
    output = run(["openroad", "-exit", "-no_init", "-threads", "2", str(ROOT / "scripts" / "power_window.tcl")],
                 f"{window}_power.log", env=environment)
    match = re.search(r"^POWER stdcell (\S+) macro (\S+) total (\S+)$", output, re.MULTILINE)
    if not match:
        fail(CHECK, f"no power figure in {work / (window + '_power.log')}")
    power[window] = float(match.group(1))

    # Pins annotated from the trace, against all pins
    origins = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)$", output, re.MULTILINE)}
    coverage = 100.0 * origins.get("vcd", 0) / max(1, sum(origins.values()))
    print(f"{window}: {start:.3f} to {end:.3f} ns, standard cells {1e3 * power[window]:.4f} mW, "
          f"macros {1e3 * float(match.group(2)):.4f} mW, pins from the trace {coverage:.1f}%")
    if coverage < COVERAGE:
        fail(CHECK, f"only {coverage:.1f}% of pins annotated in the {window} window")

ratio = 100.0 * power["idle"] / power["load"]
verdict = "PASS" if ratio <= LIMIT else "FAIL"
parasitics = "" if arguments.spef else " without parasitics"
print(f"CHECK {CHECK} idle {1e3 * power['idle']:.4f} mW load {1e3 * power['load']:.4f} mW{parasitics} "
      f"ratio {ratio:.1f}% limit {LIMIT:.0f}% {verdict}")
if verdict != "PASS":
    raise SystemExit(1)
