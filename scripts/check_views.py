#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Hand-off views read back against the final DEF
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

CHECK = "views"
PARTS = ["lef", "gds", "netlist", "liberty"]
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MODES = {"func": 909.0, "shift": 10000.0}
TOOL_SECONDS = 3600

parser = argparse.ArgumentParser(description="Reads each hand-off view with the tool that takes it and compares it with the DEF.")
parser.add_argument("--views", default="build/flow/views", help="folder of the views")
parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def", help="final DEF")
parser.add_argument("--lef", help="LEF abstract (default: VIEWS/nsu.lef)")
parser.add_argument("--gds", help="GDS (default: VIEWS/nsu.gds)")
parser.add_argument("--netlist", help="netlist (default: VIEWS/nsu.v)")
parser.add_argument("--spef", help="SPEF (default: VIEWS/nsu.spef)")
parser.add_argument("--liberty", action="append", metavar="CORNER=FILE",
                    help="Liberty of a corner (default: slow and fast from VIEWS)")
parser.add_argument("--only", default=",".join(PARTS), help="views to check, of " + ", ".join(PARTS))
arguments = parser.parse_args()

views = arguments.views
lef_file = arguments.lef or os.path.join(views, "nsu.lef")
gds_file = arguments.gds or os.path.join(views, "nsu.gds")
netlist_file = arguments.netlist or os.path.join(views, "nsu.v")
spef_file = arguments.spef or os.path.join(views, "nsu.spef")
sdc_files = {mode: os.path.join(views, f"nsu_{mode}.sdc") for mode in MODES}
if arguments.liberty:
    liberty_files = dict(entry.split("=", 1) for entry in arguments.liberty)
else:
    liberty_files = {corner: os.path.join(views, f"nsu_{corner}.lib") for corner in ("slow", "fast")}
parts = [part for part in arguments.only.split(",") if part]
platform = os.environ.get("NSU_PLATFORM", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"note: {message}")


def finish():
    checked = ",".join(parts)
    verdict = "FAIL" if failures else "PASS"
    print(f"CHECK {CHECK} {checked} failures {len(failures)} {verdict}")
    sys.exit(1 if failures else 0)


def plain(name):
    return name.replace("\\", "")


def run_tool(command, script, environment, marker):
    """Runs a tool script; returns its output lines, or None when it did not end."""
    merged = dict(os.environ)
    merged.update(environment)
    try:
        result = subprocess.run(command + [os.path.join(SCRIPTS, script)], env=merged, timeout=TOOL_SECONDS,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{marker}: {command[0]} {script} did not run: {error}")
        return None
    lines = result.stdout.splitlines()
    if result.returncode != 0 or f"DONE {marker}" not in lines:
        for line in lines[-15:]:
            print(f"  | {line}")
        fail(f"{marker}: {command[0]} {script} ended with code {result.returncode} before its last line")
        return None
    return lines


for part in parts:
    if part not in PARTS:
        fail(f"unknown view {part}")
if any(not corner for corner in liberty_files):
    fail("a Liberty file without its corner")

# ------------------------------------------------------------------------------
# Final DEF
# ------------------------------------------------------------------------------

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pin(statement, units):
    """Name, direction, use and (layer, box in um) shapes of a PINS statement."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = plain(tokens[1])
    direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    shapes = []
    text = " ".join(tokens)
    for port in re.split(r"\+ PORT", text):
        boxes = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?"
                           r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not boxes:
            continue
        if not placed:
            raise ValueError(f"pin {name} has shapes without a placement")
        origin_x, origin_y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        for layer, *corners in boxes:
            x0, y0, x1, y1 = map(int, corners)
            points = [ORIENT[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
            xs = [origin_x + x for x, _ in points]
            ys = [origin_y + y for _, y in points]
            shapes.append((layer, tuple(round(value / units, 3) for value in (min(xs), min(ys), max(xs), max(ys)))))
    return name, direction, use, shapes


def read_def(path):
    design = {"pins": {}, "components": {}}
    units = 1000
    section = None
    statement = ""
    with open(path) as definition:
        for line in definition:
            stripped = line.strip()
            if section is None:
                if match := re.match(r"DESIGN (\S+) ;", stripped):
                    design["name"] = match.group(1)
                elif match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", stripped):
                    units = int(match.group(1))
                elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", stripped):
                    design["die"] = tuple(round(int(value) / units, 3) for value in match.groups())
                elif re.match(r"(COMPONENTS|PINS) \d+ ;", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            tokens = statement.split()
            if section == "COMPONENTS":
                design["components"][plain(tokens[1])] = tokens[2]
            else:
                name, direction, use, shapes = def_pin(statement, units)
                design["pins"][name] = {"direction": direction, "use": use, "shapes": shapes}
            statement = ""
    return design


if not os.path.exists(arguments.def_file):
    fail(f"def: {arguments.def_file} is missing")
    finish()
design = read_def(arguments.def_file)
if "die" not in design or not design["pins"]:
    fail(f"def: no DIEAREA or no PINS in {arguments.def_file}")
    finish()
die = design["die"]
die_size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
pins = design["pins"]
signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
supply_pins = set(pins) - signal_pins
print(f"def: {design.get('name')} die {die_size[0]} x {die_size[1]} um, {len(signal_pins)} signal pins, "
      f"{len(supply_pins)} supply pins ({' '.join(sorted(supply_pins))}), {len(design['components'])} components")


def compare_pin_sets(view, found, expected):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing:
        fail(f"{view}: {len(missing)} DEF pins missing, first {' '.join(missing[:8])}")
    if extra:
        fail(f"{view}: {len(extra)} pins not in the DEF, first {' '.join(extra[:8])}")


# ------------------------------------------------------------------------------
# LEF abstract, in OpenROAD
# ------------------------------------------------------------------------------

lef_size = None
if "lef" in parts:
    if not os.path.exists(lef_file):
        fail(f"lef: {lef_file} is missing")
    else:
        lines = run_tool(["openroad", "-no_init", "-exit", "-threads", "1"], "views_lef.tcl",
                         {"VIEW_TECH_LEF": os.path.join(platform, "lef/asap7_tech_1x_201209.lef"),
                          "VIEW_LEF": lef_file}, "lef")
        if lines is not None:
            macros = [line.split() for line in lines if line.startswith("MACRO ")]
            lef_pins = {}
            obstructions = []
            for line in lines:
                fields = line.split()
                if line.startswith("PIN "):
                    lef_pins[plain(fields[1])] = {"direction": fields[2], "use": fields[3], "shapes": []}
                elif line.startswith("RECT "):
                    lef_pins[plain(fields[1])]["shapes"].append(
                        (fields[2], tuple(round(float(value), 3) for value in fields[3:7])))
                elif line.startswith("OBS"):
                    obstructions = fields[1:]
            if len(macros) != 1:
                fail(f"lef: {len(macros)} macros, one expected")
            else:
                _, name, kind, width, height = macros[0]
                lef_size = (round(float(width), 3), round(float(height), 3))
                print(f"lef: macro {name} {kind} {lef_size[0]} x {lef_size[1]} um, {len(lef_pins)} pins, "
                      f"obstructions on {' '.join(obstructions) or 'no layer'}")
                if name != design.get("name"):
                    fail(f"lef: macro {name}, DEF design {design.get('name')}")
                if kind != "BLOCK":
                    fail(f"lef: macro class {kind}, BLOCK expected")
                if lef_size != die_size:
                    fail(f"lef: size {lef_size} against the DEF die {die_size}")
            compare_pin_sets("lef", set(lef_pins), set(pins))
            moved = []
            for pin_name in sorted(set(lef_pins) & set(pins)):
                lef_pin, def_pin_data = lef_pins[pin_name], pins[pin_name]
                if lef_pin["direction"] != def_pin_data["direction"]:
                    fail(f"lef: {pin_name} is {lef_pin['direction']}, {def_pin_data['direction']} in the DEF")
                if lef_pin["use"] != def_pin_data["use"]:
                    fail(f"lef: {pin_name} is used as {lef_pin['use']}, {def_pin_data['use']} in the DEF")
                if sorted(lef_pin["shapes"]) != sorted(def_pin_data["shapes"]):
                    moved.append(pin_name)
            if moved:
                fail(f"lef: {len(moved)} pins with other shapes than in the DEF, first {' '.join(moved[:8])}")
            layers = defaultdict(int)
            for pin_name in signal_pins & set(lef_pins):
                for layer in {layer for layer, _ in lef_pins[pin_name]["shapes"]}:
                    layers[layer] += 1
            print("lef: signal pins by layer " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

            # Pin map: edge, layers and span along the edge of each port
            if lef_size:
                width, height = lef_size
                ports = defaultdict(lambda: {"edges": set(), "layers": set(), "along": [], "bits": 0})
                for pin_name in sorted(signal_pins & set(lef_pins)):
                    port = ports[pin_name.split("[")[0]]
                    port["bits"] += 1
                    for layer, (x0, y0, x1, y1) in lef_pins[pin_name]["shapes"]:
                        edge = ("west" if x0 <= 0 else "east" if x1 >= width else
                                "south" if y0 <= 0 else "north" if y1 >= height else "inside")
                        port["edges"].add(edge)
                        port["layers"].add(layer)
                        port["along"] += [y0, y1] if edge in ("west", "east") else [x0, x1]
                for port_name, port in sorted(ports.items(), key=lambda item: (sorted(item[1]["edges"]), item[0])):
                    edges = " ".join(sorted(port["edges"]))
                    if "inside" in port["edges"]:
                        fail(f"lef: {port_name} has a pin off the outline's edge")
                    print(f"lef: pin map {port_name:10s} {port['bits']:3d} bits  {edges:6s} "
                          f"{' '.join(sorted(port['layers'])):11s} {min(port['along']):8.3f} to {max(port['along']):8.3f} um")
            for pin_name in sorted(supply_pins & set(lef_pins)):
                shapes = lef_pins[pin_name]["shapes"]
                print(f"lef: {pin_name} {len(shapes)} shapes on {' '.join(sorted({layer for layer, _ in shapes}))}")

# ------------------------------------------------------------------------------
# GDS, in KLayout
# ------------------------------------------------------------------------------


def layer_map(path):
    """GDS layer and datatype of each LEF layer's labels and pins, from the kit's KLayout technology."""
    with open(path) as technology:
        text = technology.read()
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(LABEL|PIN) : (\d+)/(\d+)'", text):
        found[(name, purpose)] = (int(layer), int(datatype))
    return found


if "gds" in parts:
    try:
        import klayout.db as klayout_db
    except ImportError:
        klayout_db = None
        fail("gds: the klayout module is missing; run with PYTHON_EXE")
    if klayout_db is not None and not os.path.exists(gds_file):
        fail(f"gds: {gds_file} is missing")
    elif klayout_db is not None:
        mapping = layer_map(os.path.join(platform, "KLayout/asap7.lyt"))
        layout = klayout_db.Layout()
        try:
            layout.read(gds_file)
            tops = layout.top_cells()
        except RuntimeError as error:
            tops = []
            fail(f"gds: KLayout can't read {gds_file}: {error}")
        if len(tops) != 1:
            fail(f"gds: {len(tops)} top cells, one expected")
        else:
            top = tops[0]
            box = top.dbbox()
            gds_size = (round(box.width(), 3), round(box.height(), 3))
            print(f"gds: top cell {top.name} at ({box.left:.3f}, {box.bottom:.3f}), {gds_size[0]} x {gds_size[1]} um, "
                  f"{layout.cells()} cells")
            if top.name != design.get("name"):
                fail(f"gds: top cell {top.name}, DEF design {design.get('name')}")
            if (round(box.left, 3), round(box.bottom, 3)) != (die[0], die[1]):
                fail(f"gds: origin ({box.left}, {box.bottom}) against the DEF die ({die[0]}, {die[1]})")
            reference = lef_size if lef_size else die_size
            if gds_size != reference:
                fail(f"gds: size {gds_size} against {'the LEF' if lef_size else 'the DEF die'} {reference}")

            # Each pin: a label of its name on its layer, over a pin shape
            labels = defaultdict(list)
            pin_shapes = {}
            for (layer_name, purpose), (number, datatype) in mapping.items():
                index = layout.find_layer(number, datatype)
                if index is None:
                    continue
                if purpose == "LABEL":
                    for shape in top.shapes(index).each(klayout_db.Shapes.STexts):
                        text = shape.dtext
                        labels[text.string].append((layer_name, text.x, text.y))
                else:
                    pin_shapes[layer_name] = klayout_db.Region(top.shapes(index))
            unlabelled = []
            for pin_name, pin in sorted(pins.items()):
                found = False
                for layer_name, x, y in labels.get(pin_name, []):
                    point = klayout_db.Point(round(x / layout.dbu), round(y / layout.dbu))
                    inside = any(layer == layer_name and bounds[0] <= x <= bounds[2] and bounds[1] <= y <= bounds[3]
                                 for layer, bounds in pin["shapes"])
                    on_pin = layer_name in pin_shapes and not pin_shapes[layer_name].interacting(
                        klayout_db.Region(klayout_db.Box(point, point).enlarged(1, 1))).is_empty()
                    if inside and on_pin:
                        found = True
                        break
                if not found:
                    unlabelled.append(pin_name)
            if unlabelled:
                fail(f"gds: {len(unlabelled)} DEF pins without a label over their pin shape, first {' '.join(unlabelled[:8])}")
            print(f"gds: {len(pins) - len(unlabelled)} of {len(pins)} DEF pins labelled over their pin shapes")

            # Cells that the kit gives as abstracts only
            masters = defaultdict(int)
            for master in design["components"].values():
                masters[master] += 1
            for index in range(layout.cells()):
                cell = layout.cell(index)
                if cell.is_empty() and masters.get(cell.name):
                    note(f"gds: cell {cell.name} is empty (abstract without layout), {masters[cell.name]} instances")

# ------------------------------------------------------------------------------
# Netlist, SPEF and SDC, in OpenSTA
# ------------------------------------------------------------------------------

input_loads = {}
if "netlist" in parts:
    slow_libraries = os.environ.get("NSU_SLOW_LIBS", "")
    missing = [path for path in [netlist_file, spef_file, *sdc_files.values()] if not os.path.exists(path)]
    if not slow_libraries:
        fail("netlist: NSU_SLOW_LIBS is not set; run through make views-check")
    elif missing:
        fail(f"netlist: {' '.join(missing)} missing")
    else:
        for mode, sdc_file in sdc_files.items():
            with tempfile.TemporaryDirectory() as folder:
                instance_list = os.path.join(folder, "instances.txt")
                lines = run_tool(["sta", "-no_init", "-exit", "-threads", "1"], "views_netlist.tcl",
                                 {"VIEW_LIBS": slow_libraries, "VIEW_NETLIST": netlist_file, "VIEW_SPEF": spef_file,
                                  "VIEW_SDC": sdc_file, "VIEW_LIST": instance_list}, "netlist")
                if lines is None:
                    continue
                instances = {}
                with open(instance_list) as listing:
                    for entry in listing:
                        name, master = entry.split()
                        instances[plain(name)] = master
            ports = {}
            for line in lines:
                if line.startswith("PORT "):
                    _, name, direction, loads = line.split()
                    ports[plain(name)] = direction
                    input_loads[plain(name)] = int(loads)
            found = {kind: int(match.group(1)) for line in lines
                     if (match := re.search(r"Found (\d+) (partially )?unannotated drivers", line))
                     for kind in [("partial" if match.group(2) else "whole")]}
            counts = {line.split()[0]: int(line.split()[1]) for line in lines
                      if line.startswith(("UNANNOTATED_DRIVING ", "UNANNOTATED_IDLE "))}
            clocks = [line.split()[1:] for line in lines if line.startswith("CLOCK ")]
            setup = next(line.split()[1] for line in lines if line.startswith("SETUP "))
            hold = next(line.split()[1] for line in lines if line.startswith("HOLD "))
            print(f"netlist {mode}: {len(ports)} ports, {len(instances)} instances; SPEF: unannotated drivers "
                  f"{found.get('whole', 'unread')}, partially {found.get('partial', 'unread')}, of which "
                  f"{counts.get('UNANNOTATED_IDLE', 'unread')} drive no load; "
                  f"SDC: clocks {' '.join(name + ' ' + period for name, period in clocks)}; "
                  f"worst slack at SS setup {setup} ps, hold {hold} ps")
            for line in lines:
                if line.startswith(("UNANNOTATED ", "UNREAD ")):
                    print(f"  {line}")
            if len(found) != 2 or len(counts) != 2 or found["partial"] or counts["UNANNOTATED_DRIVING"] \
                    or counts["UNANNOTATED_IDLE"] != found["whole"]:
                fail(f"netlist {mode}: the SPEF leaves drivers with loads unannotated, or its report was not read")
            if [float(period) for _, period in clocks] != [MODES[mode]]:
                fail(f"netlist {mode}: clocks {clocks}, one of {MODES[mode]} ps expected")
            if mode != "func":
                continue

            # Ports and instances against the DEF, once
            compare_pin_sets("netlist", set(ports), signal_pins)
            for name in sorted(set(ports) & signal_pins):
                if ports[name] != pins[name]["direction"].lower():
                    fail(f"netlist: {name} is {ports[name]}, {pins[name]['direction']} in the DEF")
            absent = {name: master for name, master in design["components"].items() if name not in instances}
            logical = sorted(name for name, master in absent.items() if not PHYSICAL_ONLY.match(master))
            if logical:
                fail(f"netlist: {len(logical)} DEF components with logic missing, first {' '.join(logical[:8])}")
            unplaced = sorted(name for name in instances if name not in design["components"])
            if unplaced:
                fail(f"netlist: {len(unplaced)} instances not in the DEF, first {' '.join(unplaced[:8])}")
            swapped = sorted(name for name, master in instances.items()
                             if name in design["components"] and design["components"][name] != master)
            if swapped:
                fail(f"netlist: {len(swapped)} instances of another cell than in the DEF, first {' '.join(swapped[:8])}")
            print(f"netlist: {len(instances)} instances against {len(design['components'])} DEF components, "
                  f"{len(absent)} left out")

# ------------------------------------------------------------------------------
# Liberty, in OpenSTA
# ------------------------------------------------------------------------------


def clock_tree(path, clock):
    """Rise values of the clock pin's min and max clock-tree-path arcs, as written."""
    with open(path) as liberty:
        text = liberty.read()
    found_pin = re.search(r'pin\s*\(\s*"?' + re.escape(clock) + r'"?\s*\)', text)
    start = found_pin.start() if found_pin else 0
    found = {}
    for kind in ("min", "max"):
        match = re.search(kind + r"_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*\"([-\d.]+)\"",
                          text[start:start + 2000])
        if match:
            found[kind] = float(match.group(1))
    return found


def group(name):
    return name.split("[")[0]


def span(values):
    low, high = f"{min(values):.1f}", f"{max(values):.1f}"
    return low if low == high else f"{low}..{high}"


if "liberty" in parts:
    for corner, liberty_file in liberty_files.items():
        if not os.path.exists(liberty_file):
            fail(f"liberty {corner}: {liberty_file} is missing")
            continue
        with tempfile.TemporaryDirectory() as folder:
            lines = run_tool(["sta", "-no_init", "-exit", "-threads", "1"], "views_liberty.tcl",
                             {"VIEW_LIBERTY": liberty_file, "VIEW_WRAPPER": os.path.join(folder, "wrapper.v")}, "liberty")
        if lines is None:
            continue
        cell = next(line.split()[1] for line in lines if line.startswith("CELL "))
        period = float(next(line.split()[1] for line in lines if line.startswith("PERIOD ")))
        lib_pins = {}
        for line in lines:
            if line.startswith("PIN "):
                _, name, direction, role = line.split()
                lib_pins[plain(name)] = (direction, role)
        arcs = defaultdict(set)
        for line in lines:
            if line.startswith("ARC "):
                _, source, target, role = line.split()
                arcs[plain(target)].add((plain(source), role))
        slacks = {}
        for line in lines:
            if line.startswith(("INPUT ", "OUTPUT ")):
                kind, name, late, early = line.split()
                slacks[plain(name)] = (kind, late, early)

        if cell != design.get("name"):
            fail(f"liberty {corner}: cell {cell}, DEF design {design.get('name')}")
        compare_pin_sets(f"liberty {corner}", set(lib_pins), set(pins))
        clocks = [name for name, (_, role) in lib_pins.items() if role == "clock"]
        if len(clocks) != 1:
            fail(f"liberty {corner}: clock pins {clocks}, one expected")
            continue
        clock = clocks[0]

        unread = []
        figures = defaultdict(lambda: defaultdict(list))
        for name in sorted(set(lib_pins) & signal_pins):
            direction = lib_pins[name][0]
            expected = pins[name]["direction"].lower()
            if direction != expected:
                fail(f"liberty {corner}: {name} is {direction}, {expected} in the DEF")
                continue
            roles = {role for source, role in arcs[name] if source == clock}
            kind, late, early = slacks.get(name, ("none", "none", "none"))
            if name == clock:
                if not {"min_clock_tree_path", "max_clock_tree_path"} <= {role for _, role in arcs[name]}:
                    fail(f"liberty {corner}: clock {name} has no clock-tree-path arcs")
                continue
            if direction == "output":
                if "Reg_Clk_to_Q" not in roles or "none" in (late, early):
                    fail(f"liberty {corner}: output {name} has no clock-to-output arc from {clock}")
                    continue
                figures[group(name)]["clock to output max"].append(period - float(late))
                figures[group(name)]["clock to output min"].append(float(early))
            else:
                if not roles and not arcs[name] and input_loads.get(name) == 0:
                    unread.append(name)
                    continue
                if not {"setup", "hold"} <= roles or "none" in (late, early):
                    fail(f"liberty {corner}: input {name} has no setup and hold check against {clock}"
                         + ("" if name in input_loads else " (its loads were not read, so it can't count as unread)"))
                    continue
                figures[group(name)]["setup"].append(period - float(late))
                figures[group(name)]["hold"].append(-float(early))
        for name in sorted(supply_pins & set(lib_pins)):
            if arcs[name]:
                fail(f"liberty {corner}: supply pin {name} has timing arcs")
            note(f"liberty {corner}: supply pin {name} is listed as a plain {lib_pins[name][0]} pin")

        tree = clock_tree(liberty_file, clock)
        print(f"liberty {corner}: cell {cell}, {len(lib_pins)} pins, clock {clock}, clock tree path rise "
              f"min {tree.get('min', 'none')} max {tree.get('max', 'none')} ps"
              + (f", unread inputs without arcs (no load in the netlist): {' '.join(unread)}" if unread else ""))
        for name in sorted(figures):
            values = figures[name]
            text = ", ".join(f"{label} {span(numbers)}" for label, numbers in values.items())
            print(f"liberty {corner}: {name:10s} {len(next(iter(values.values()))):3d} bits  {text} ps")

finish()
