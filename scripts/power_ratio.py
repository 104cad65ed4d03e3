#!/usr/bin/env python3
# ==============================================================================
# power_ratio.py
# Idle against full-load standard-cell power
# ==============================================================================

import argparse
import gzip
import json
import os
import re
import subprocess
import textwrap
import tomllib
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
parser.add_argument("--report", help="folder for a power report of each window")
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
GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")
power = {}
groups = {}
coverages = {}
libraries = []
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
    log = work / f"{window}_power.log"
    output = run(["openroad", "-exit", "-no_init", "-threads", "2", str(ROOT / "scripts" / "power_window.tcl")],
                 log.name, env=environment)
    match = re.search(r"^POWER stdcell (\S+) macro (\S+) total (\S+)$", output, re.MULTILINE)
    if not match:
        fail(CHECK, f"no power figure in {log}")
    power[window] = float(match.group(1))

    # Internal, switching, leakage and total of each group, in mW
    groups[window] = {}
    for group, *figures in re.findall(r"^POWER group (\w+) internal (\S+) switching (\S+) leakage (\S+) "
                                      r"total (\S+)$", output, re.MULTILINE):
        groups[window][group] = [1e3 * float(figure) for figure in figures]
    if set(groups[window]) != set(GROUPS):
        fail(CHECK, f"power groups missing in {log}")
    libraries = re.findall(r"^LIBERTY (\S+)$", output, re.MULTILINE)
    if not libraries:
        fail(CHECK, f"no Liberty files named in {log}")

    # Pins annotated from the trace, against all pins
    origins = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)$", output, re.MULTILINE)}
    coverages[window] = 100.0 * origins.get("vcd", 0) / max(1, sum(origins.values()))
    split = groups[window]
    print(f"{window}: {start:.3f} to {end:.3f} ns, standard cells {1e3 * power[window]:.4f} mW, "
          f"macros {1e3 * float(match.group(2)):.4f} mW, pins from the trace {coverages[window]:.1f}%")
    print(f"{window}: clock network {split['clock'][3]:.4f} mW, registers {split['sequential'][3]:.4f} mW, "
          f"logic {split['combinational'][3]:.4f} mW, macros {split['macro'][3]:.4f} mW (estimate), "
          f"leakage {split['total'][2]:.4f} mW")
    if coverages[window] < COVERAGE:
        fail(CHECK, f"only {coverages[window]:.1f}% of pins annotated in the {window} window")

ratio = 100.0 * power["idle"] / power["load"]
verdict = "PASS" if ratio <= LIMIT else "FAIL"


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def liberty_corner(path):
    """Nominal process, voltage and temperature from a Liberty file's header."""
    opener = gzip.open if path.endswith(".gz") else open
    corner = {}
    with opener(path, "rt") as liberty:
        for number, line in enumerate(liberty):
            match = re.match(r"\s*nom_(process|voltage|temperature)\s*:\s*([-\d.]+)", line)
            if match:
                corner[match.group(1)] = float(match.group(2))
            if len(corner) == 3 or number > 200:
                break
    if len(corner) != 3:
        fail(CHECK, f"no nominal corner in the header of {path}")
    return corner["process"], corner["voltage"], corner["temperature"]


def signoff_power():
    """Sign-off's power settings: files.odb, window, mode, corner and macro powers."""
    configuration = tomllib.loads((ROOT / "signoff" / "nsu.toml").read_text())
    settings = dict(configuration.get("power", {}))
    includes = configuration.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        settings.update(tomllib.loads((ROOT / include).read_text()).get("power", {}))
    database = configuration["files"]["odb"]
    for name, value in configuration.get("vars", {}).items():
        database = database.replace(f"${name}", value)
    mode = settings.get("mode", configuration["mode"][0]["name"])
    return database, settings, mode


def write_report(window):
    start, end = windows[window]
    split = groups[window]
    title = {"load": "full-load window", "idle": "idle window"}[window]
    activity = {"load": "both passes streaming", "idle": "clock running, no traffic"}[window]

    # Corner of each Liberty file
    corners = {}
    for library in libraries:
        corners.setdefault(liberty_corner(library), []).append(Path(library).name)

    rows = [("clock network", split["clock"]),
            ("registers", split["sequential"]),
            ("logic", split["combinational"]),
            ("pads", split["pad"])]
    standard = [sum(figures[column] for _, figures in rows) for column in range(4)]
    rows += [("standard cells", standard),
             ("macros (estimate)", split["macro"]),
             ("total (estimate)", split["total"])]

    def paragraph(text, indent=""):
        return textwrap.wrap(text, 78, initial_indent=indent, subsequent_indent=indent)

    lines = [
        f"Power report of the nsu block, {title}",
        "",
        f"{'Window':<13}{start:.3f} to {end:.3f} ns, {activity}",
        f"{'Bench run':<13}{' '.join(plusargs)}",
        f"{'Activity':<13}netlist simulation (Verilator, zero delay), {coverages[window]:.1f}% of pins from the trace",
        f"{'Netlist':<13}{Path(arguments.database or arguments.netlist).resolve()}",
        f"{'Parasitics':<13}{Path(arguments.spef).resolve() if arguments.spef else 'none, pin loads only'}",
        f"{'Constraints':<13}{Path(arguments.sdc).resolve()}",
    ]
    for (process, voltage, temperature), names in corners.items():
        lines.append(f"{'Corner':<13}typical Liberty, process {process:g}, {voltage:g} V, {temperature:g} C, "
                     f"{len(names)} files")
        lines += paragraph(", ".join(names), " " * 13)
    lines += [
        "",
        "Power by group, in mW, from OpenSTA's design_power:",
        "",
        f"{'Group':<20}{'Internal':>12}{'Switching':>12}{'Leakage':>12}{'Total':>12}",
    ]
    lines += [f"{name:<20}" + "".join(f"{figure:>12.4f}" for figure in figures) for name, figures in rows]
    lines.append("")
    lines += paragraph(f"Leakage of every group sums to {split['total'][2]:.4f} mW, of which the standard cells "
                       f"draw {standard[2]:.4f} mW. The macros' share is an estimate, because the kit gives their "
                       "Liberty (fakeram_256x128, fakeregfile_128x64) at the typical corner only, and it holds "
                       "that Liberty's power alone. The total is an estimate for the same reason.")

    # How this figure relates to sign-off's
    database, settings, mode = signoff_power()
    lines.append("")
    if window == "load":
        macros = " and ".join(f"{value:g} mW for each {name}" for name, value in settings.get("macro_mw", {}).items())
        lines += paragraph(
            f"Sign-off takes its power figure on {database}, from which the finish stage writes the final "
            f"netlist, on the bench run {settings.get('workload', 'named workload')} between its figures "
            f"{settings.get('from_ns', 'start')} and {settings.get('to_ns', 'end')}, in the {mode} mode at "
            f"{settings.get('corner', 'the typical corner')}, with parasitics that it extracts itself, and it "
            f"adds {macros or 'no macro power'} to the macro group. The standard-cell total above therefore "
            "compares with sign-off's power_mw less its macro_power_mw, and not with power_mw itself.")
    else:
        lines += paragraph(
            "Sign-off measures power on the full-load window alone, so this idle figure has no sign-off "
            f"counterpart. Idle standard-cell power is {ratio:.1f}% of full load (limit {LIMIT:.0f}%).")

    folder = Path(arguments.report)
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / {"load": "full_load.rpt", "idle": "idle.rpt"}[window]
    path.write_text("\n".join(lines) + "\n")
    print(f"{window}: report {path}")


if arguments.report:
    for window in windows:
        write_report(window)

parasitics = "" if arguments.spef else " without parasitics"
print(f"CHECK {CHECK} idle {1e3 * power['idle']:.4f} mW load {1e3 * power['load']:.4f} mW{parasitics} "
      f"ratio {ratio:.1f}% limit {LIMIT:.0f}% {verdict}")
if verdict != "PASS":
    raise SystemExit(1)
