# ==============================================================================
# layout_picture.py
# Unit and routing density pictures of a routed DEF
# ==============================================================================

# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_picture.py \
#   -rd def_file=FILE -rd lef_files="FILE ..." -rd label=TEXT \
#   -rd layout_png=FILE -rd density_png=FILE
#
# Run with -z, not -zz, since the painter needs the font database of a GUI
# application (the offscreen platform stands in for a display).

import re
import sys
from collections import defaultdict

import pya

# ------------------------------------------------------------------------------
# Names and colours
# ------------------------------------------------------------------------------

MACROS = ["u_running", "u_final", "u_gamma0", "u_gamma1", "u_beta0", "u_beta1"]
UNITS = [
    ("u_ingress",  "ingress",  "#e6b800"),
    ("u_reduce",   "reduce",   "#56b4e9"),
    ("u_merge",    "merge",    "#009e73"),
    ("u_finalize", "finalize", "#d55e00"),
    ("u_apply",    "apply",    "#7b52ae"),
]
MACRO_COLOUR = "#d8c89c"
BUFFER_COLOUR = "#b4b4b4"
PIN_GROUPS = [
    ("res_",    "#c81e1e"),
    ("spd_",    "#1f5fb4"),
    ("opd_",    "#208040"),
    ("scan_",   "#9a3fb0"),
    ("clk/rst", "#000000"),
]
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}

WIDTH         = 900
MARGIN        = 50
TOP           = 72
TILE          = 2
DENSITY_BIN   = 2.5
MAX_NET_CELLS = 64


# A raised SystemExit leaves KLayout's exit status at 0
def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------

sizes = {}
for lef in lef_files.split():
    text = open(lef).read()
    for master, width, height in re.findall(r"^MACRO (\S+)$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[master] = (float(width), float(height))

# ------------------------------------------------------------------------------
# DEF: cells, pins, net members and routed wire
# ------------------------------------------------------------------------------

cells = {}
pins = []
nets = []
wire = defaultdict(float)
die = None
section = None
step = None


def add_wire(low, high, across, horizontal):
    low, high = sorted((low, high))
    while low < high:
        edge = min(high, (low // step + 1) * step)
        key = (low // step, across // step) if horizontal else (across // step, low // step)
        wire[key] += edge - low
        low = edge


with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
            step = int(DENSITY_BIN * dbu)
        elif words[0] == "DIEAREA":
            die = (int(words[6]) / dbu, int(words[7]) / dbu)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None

        elif section == "COMPONENTS" and words[0] == "-":
            at = words.index("(")
            cells[words[1]] = (words[2], int(words[at + 1]) / dbu, int(words[at + 2]) / dbu, words[at + 4])

        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
            elif "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                pins.append((pin, int(words[at + 1]) / dbu, int(words[at + 2]) / dbu))

        elif section == "NETS":
            if words[0] == "-":
                members = []
                nets.append(members)
            if words[0] in ("-", "("):
                members += [words[i + 1] for i, word in enumerate(words) if word == "(" and words[i + 1] != "PIN"]
                continue
            if words[0] == "NEW":
                words = words[1:]
            elif words[:2] == ["+", "ROUTED"]:
                words = words[2:]
            else:
                continue
            if words[0] not in SIGNAL_LAYERS:
                continue
            points = []
            for i, word in enumerate(words):
                if word == "RECT":
                    break
                if word == "(":
                    x, y = words[i + 1], words[i + 2]
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    points.append((x, y))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if y1 == y2:
                    add_wire(x1, x2, y1, True)
                else:
                    add_wire(y1, y2, x1, False)

if die is None or not cells or not pins or not wire:
    fail(f"{def_file} lacks a die area, cells, pins or routed wire")


def box(name):
    master, x, y, orient = cells[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


macros = {}
for name in MACROS:
    if name + ".u_macro" not in cells:
        fail(f"macro {name}.u_macro not in {def_file}")
    macros[name] = box(name + ".u_macro")

# ------------------------------------------------------------------------------
# Unit of every standard cell
# ------------------------------------------------------------------------------

# Synthesis renamed the logic gates (_123456_), so only registers and a few
# named cells carry their unit. A gate takes the unit of the nearest named
# cell through its nets, skipping nets of more than MAX_NET_CELLS cells
# (clock, reset, scan enable). Buffers that the flow inserted keep no unit.
prefixes = {prefix: name for prefix, name, colour in UNITS}
prefixes.update({name: "memory" for name in MACROS})
unit = {}
standard = []
for name, (master, x, y, orient) in cells.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP", "fake")):
        continue
    standard.append(name)
    if name.split(".")[0] in prefixes:
        unit[name] = prefixes[name.split(".")[0]]

nets_of = defaultdict(list)
for members in nets:
    if len(members) <= MAX_NET_CELLS:
        for member in members:
            nets_of[member].append(members)
frontier = list(unit)
while frontier:
    reached = []
    for name in frontier:
        for members in nets_of[name]:
            for other in members:
                if other.startswith("_") and other not in unit:
                    unit[other] = unit[name]
                    reached.append(other)
    frontier = reached

counts = defaultdict(int)
for name in standard:
    counts[unit.get(name, "buffer")] += 1
print("layout_picture: cells by unit", dict(counts))
if not all(counts[name] for prefix, name, colour in UNITS):
    fail(f"a unit has no cells in {def_file}")

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

scale = (WIDTH - 2 * MARGIN) / die[0]
die_height = round(die[1] * scale)


def point(x, y):
    return MARGIN + x * scale, TOP + die_height - y * scale


def rectangle(x1, y1, x2, y2):
    left, top = point(x1, y2)
    right, bottom = point(x2, y1)
    return pya.QRectF(left, top, right - left, bottom - top)


def pen(colour, width):
    return pya.QPen(pya.QBrush(pya.QColor(colour)), width)


def text(painter, x, y, string, pixels, angle=0, align="centre", bold=False):
    chosen = pya.QFont("DejaVu Sans")
    chosen.setPixelSize(pixels)
    chosen.setBold(bold)
    flags = {"centre": pya.Qt.AlignCenter, "left": pya.Qt.AlignLeft, "right": pya.Qt.AlignRight}[align]
    left = {"centre": -300, "left": 0, "right": -600}[align]
    painter.save()
    painter.translate(x, y)
    painter.rotate(angle)
    painter.setFont(chosen)
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(pya.QRectF(left, -pixels, 600, 2 * pixels), (flags | pya.Qt.AlignVCenter).to_i(), string)
    painter.restore()


def swatch(painter, x, y, colour, name):
    painter.fillRect(pya.QRectF(x, y - 7, 14, 14), pya.QColor(colour))
    text(painter, x + 20, y, name, 17, align="left")


def start(height, title):
    image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
    image.fill(pya.QColor("#ffffff"))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing)
    text(painter, WIDTH / 2, 18, f"nsu {label}: {title}", 18)
    return image, painter


def draw_die_and_macros(painter, fill):
    painter.setPen(pen("#000000", 1))
    painter.setBrush(pya.QBrush())
    painter.drawRect(rectangle(0, 0, die[0], die[1]))
    painter.setPen(pen("#3c3220", 1.5))
    painter.setBrush(pya.QBrush(pya.QColor(fill)) if fill else pya.QBrush())
    for name, (x1, y1, x2, y2) in macros.items():
        painter.drawRect(rectangle(x1, y1, x2, y2))
        centre_x, centre_y = point((x1 + x2) / 2, (y1 + y2) / 2)
        if (y2 - y1) * scale > 11 * len(name):
            text(painter, centre_x, centre_y, name, 16, angle=-90, bold=True)
            continue

        # Too short for its name, so labelled beside, on a plate
        left, middle = point(x2, (y1 + y2) / 2)
        painter.fillRect(pya.QRectF(left + 3, middle - 11, 10 * len(name) + 6, 22), pya.QColor("#ffffff"))
        text(painter, left + 6, middle, name, 16, align="left", bold=True)


def save(image, painter, path):
    painter.end()
    if not image.save(path, "PNG"):
        fail(f"could not write {path}")
    print(f"layout_picture: wrote {path}")


# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

image, painter = start(TOP + die_height + 170, "standard cells by unit, macros and pins")
painter.fillRect(rectangle(0, 0, die[0], die[1]), pya.QColor("#f0f0f0"))

# Tiles of TILE pixels, coloured by the unit with the most cell area
colours = {name: colour for prefix, name, colour in UNITS}
colours.update({"memory": MACRO_COLOUR, "buffer": BUFFER_COLOUR})
area = defaultdict(lambda: defaultdict(float))
for name in standard:
    x1, y1, x2, y2 = box(name)
    column, row = point((x1 + x2) / 2, (y1 + y2) / 2)
    area[column // TILE, row // TILE][unit.get(name, "buffer")] += (x2 - x1) * (y2 - y1)
for (column, row), shares in area.items():
    painter.fillRect(pya.QRectF(column * TILE, row * TILE, TILE, TILE), pya.QColor(colours[max(shares, key=shares.get)]))
draw_die_and_macros(painter, MACRO_COLOUR)

# Pins, a tick outside the edge each, clock and reset last
groups = defaultdict(list)
for name, x, y in pins:
    if name in ("VDD", "VSS"):
        continue
    group = "clk/rst" if name in ("clk", "rst_n") else name.split("_")[0] + "_"
    distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    groups[min(distances, key=distances.get), group].append((x, y))
pin_colours = dict(PIN_GROUPS)
outward = {"west": (-1, 0), "east": (1, 0), "south": (0, 1), "north": (0, -1)}
for (edge, group), places in sorted(groups.items(), key=lambda item: item[0][1] == "clk/rst"):
    painter.setPen(pen(pin_colours[group], 4))
    dx, dy = outward[edge]
    for x, y in places:
        px, py = point(x, y)
        painter.drawLine(pya.QPointF(px, py), pya.QPointF(px + 14 * dx, py + 14 * dy))

# Edge labels, side by side where an edge holds two groups
for (edge, group), places in groups.items():
    px, py = point(sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))
    dx, dy = outward[edge]
    align = "centre"
    shared = [found for (side, other), found in groups.items() if side == edge]
    if len(shared) > 1:
        leftmost = places is min(shared, key=lambda found: found[0][0])
        align = "right" if leftmost else "left"
        px += -6 if leftmost else 6
    text(painter, px + 30 * dx, py + 27 * dy, f"{group} {len(places)} pins", 17, angle=90 * dx, align=align)

# Legend
rows = [
    ("pass 1", [(colours[name], name) for prefix, name, colour in UNITS if name != "apply"]),
    ("pass 2", [(colours["apply"], "apply and its lanes")]),
    ("other", [(BUFFER_COLOUR, "buffers without a unit"), (MACRO_COLOUR, "macros and their logic")]),
    ("pins", [(colour, name) for name, colour in PIN_GROUPS]),
]
legend_y = TOP + die_height + 62
for heading, entries in rows:
    text(painter, MARGIN, legend_y, heading, 17, align="left", bold=True)
    x = MARGIN + 80
    for colour, name in entries:
        swatch(painter, x, legend_y, colour, name)
        x += 120 if len(name) < 9 else 250
    legend_y += 27
save(image, painter, layout_png)

# ------------------------------------------------------------------------------
# Routing density picture
# ------------------------------------------------------------------------------

# Wire per bin over bin area, um of wire per um2, on a ramp from white to
# dark red whose top is the densest bin
RAMP = ["#ffffff", "#fff3b0", "#fdc25a", "#f5792a", "#d6302b", "#7f0d1a"]
bin_area = DENSITY_BIN * DENSITY_BIN
densest = max(wire.values()) / dbu / bin_area


def ramp(value):
    position = min(value / densest, 1) * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    low, high = pya.QColor(RAMP[index]), pya.QColor(RAMP[index + 1])
    share = position - index
    mix = lambda a, b: round(a + (b - a) * share)
    return pya.QColor(mix(low.red, high.red), mix(low.green, high.green), mix(low.blue, high.blue))


image, painter = start(TOP + die_height + 90, f"M2 to M7 wire per {DENSITY_BIN} um bin")
painter.setRenderHint(pya.QPainter.Antialiasing, False)
for (column, row), length in wire.items():
    x, y = column * DENSITY_BIN, row * DENSITY_BIN
    painter.fillRect(rectangle(x, y, x + DENSITY_BIN, y + DENSITY_BIN), ramp(length / dbu / bin_area))
painter.setRenderHint(pya.QPainter.Antialiasing)
draw_die_and_macros(painter, None)

# Colour bar
bar_y = TOP + die_height + 30
bar_left, bar_width = MARGIN + 200, 400
for step_x in range(bar_width):
    painter.setPen(pen(ramp(densest * step_x / bar_width).name(), 1))
    painter.drawLine(pya.QPointF(bar_left + step_x, bar_y), pya.QPointF(bar_left + step_x, bar_y + 16))
text(painter, bar_left - 12, bar_y + 8, "um per um²", 17, align="right")
for share in (0, 0.25, 0.5, 0.75, 1):
    text(painter, bar_left + share * bar_width, bar_y + 34, f"{densest * share:.0f}", 17)
total = sum(wire.values()) / dbu
text(painter, bar_left + bar_width + 16, bar_y + 8, f"total {total:,.0f} um", 17, align="left")
save(image, painter, density_png)
