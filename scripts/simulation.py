# ==============================================================================
# simulation.py
# Shared steps of the project's own simulation checks
# ==============================================================================

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "scripts"


def fail(check, message):
    print(f"CHECK {check} {message} FAIL")
    sys.exit(1)


def rtl_sources():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]]


def macro_models():
    return [ROOT / "tb" / "models" / "fakeram_256x128.sv",
            ROOT / "tb" / "models" / "fakeregfile_128x64.sv"]


def cell_models(check):
    """Kit cell models, physical cells empty, under every threshold-voltage suffix."""
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    if len(files) != 6 or not files[-1].exists():
        fail(check, f"kit cell models missing in {kit}")
    text = "".join(path.read_text() for path in files)

    # Flops update as nonblocking assignments. The kit's flop primitive takes
    # its new value at the edge itself, so a flop behind a deeper clock tree
    # or a clock gate would sample data already updated by a flop nearer the
    # root at the same edge.
    text = re.sub(r"\taltos_dff_err \(xcr_0, \w+, \w+\);\n", "", text)
    text = re.sub(r"\taltos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);",
                  r"\treg \1_state;\n\talways @(posedge \2) \1_state <= \3;\n\tassign \1 = \1_state;", text)

    # The kit models only the RVT names, and netlists also use LVT and SLVT
    # Written aside and renamed, since checks may run side by side
    models = BUILD / "cells" / "asap7_cells.v"
    models.parent.mkdir(parents=True, exist_ok=True)
    copies = [text] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text) for vt in ("L", "SL")]
    partial = models.with_name(f"asap7_cells.{os.getpid()}.v")
    partial.write_text("".join(copies))
    os.replace(partial, models)
    return models


def design_sources(check, design):
    """RTL from design.json for 'rtl', otherwise the given netlist."""
    if design == "rtl":
        sources = rtl_sources()
    else:
        sources = [Path(design)]
    sources += macro_models()
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        fail(check, "missing " + " ".join(missing))
    return sources + [cell_models(check)]


def icarus(check, name, top, sources, plusargs=(), timeout=7200):
    """Compiles and runs one Icarus simulation, returning its output lines."""
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    binary = work / "sim.vvp"

    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        fail(check, f"compile error in {work / 'compile.log'}")

    command = ["vvp", "-n", str(binary)] + list(plusargs)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(check, f"simulation timed out after {timeout} s")
    (work / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(check, f"simulation exit {result.returncode} in {work / 'sim.log'}")
    return result.stdout.splitlines()
