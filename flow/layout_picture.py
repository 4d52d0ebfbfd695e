# Picture of a placed or routed database: macros, units, two buses and the band

import collections
import os
import re

import odb
from klayout.QtCore import QPointF, QRectF, Qt
from klayout.QtGui import QBrush, QColor, QFont, QGuiApplication, QImage, QPainter, QPen

database_file = os.environ["PICTURE_DB"]
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()

units = ["u_video_in", "u_video_fifo", "u_fetch", "u_config", "u_deinterlace",
         "u_line_buffers", "u_vscale", "u_hscale", "u_csc", "u_tile_out"]
colours = {
    "u_video_in": "#17becf",
    "u_video_fifo": "#00686b",
    "u_fetch": "#e377c2",
    "u_config": "#8c564b",
    "u_deinterlace": "#9467bd",
    "u_line_buffers": "#f2c500",
    "u_vscale": "#2ca02c",
    "u_hscale": "#bcbd22",
    "u_csc": "#aec7e8",
    "u_tile_out": "#ff7f0e",
    "other": "#8c8c8c",
    "macro": "#dde3ec",
    "macro frame": "#44546a",
    "axi": "#e00000",
    "tile": "#0028d0",
    "band": "#c000c0",
    "text": "#1a1a1a",
}

# Cells by unit
synthesized = re.compile(r"_\d+_$")
unit_of = {}
kind_of = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    prefix = name.split(".")[0]
    if master.isBlock():
        continue
    elif master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        kind_of[inst] = "filler"
    elif prefix in units and "." in name:
        kind_of[inst] = prefix
        unit_of[inst] = prefix
    elif synthesized.match(name):
        kind_of[inst] = None
    else:
        kind_of[inst] = "other"

# Flattening kept the names of registers and of some wires only, so the other
# synthesized cells take the unit of the nearest named cells and nets, one
# ring of neighbours at a time. Buffers pass the units on but stay grey.
neighbours = collections.defaultdict(list)
net_unit = {}
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getITermCount() > 32:
        continue
    prefix = net.getName().split(".")[0]
    if prefix in units and "." in net.getName():
        net_unit[net] = prefix
    members = [iterm.getInst() for iterm in net.getITerms() if iterm.getInst() in kind_of]
    for inst in members:
        neighbours[inst].append((net, members))

while True:
    found = {}
    for inst, kind in kind_of.items():
        if inst in unit_of or kind == "filler":
            continue
        votes = collections.Counter()
        for net, members in neighbours[inst]:
            if net in net_unit:
                votes[net_unit[net]] += 2
            for other in members:
                if other in unit_of:
                    votes[unit_of[other]] += 1
        if votes:
            found[inst] = votes.most_common(1)[0][0]
    if not found:
        break
    unit_of.update(found)
named = sum(kind in units for kind in kind_of.values())
unnamed = [inst for inst, kind in kind_of.items() if kind is None]
given = sum(inst in unit_of for inst in unnamed)
print(f"cells: {named} named in a unit, {given} given their neighbours' unit, "
      f"{len(unnamed) - given} left grey")


# Bus nets
#
# A bus runs from its first nets forward to its last pins through as few
# registers as reach them. Clock, scan and reset pins are not followed, nor
# are the macros.
def trace(first_nets, is_last):
    for most_registers in range(8):
        start = [(net, 0) for net in first_nets]
        following = collections.defaultdict(set)
        seen = set(start)
        kept = set()
        queue = collections.deque(start)
        while queue:
            net, registers = queue.popleft()
            if any(is_last(pin) for pin in list(net.getITerms()) + list(net.getBTerms())):
                kept.add((net, registers))
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal() or inst.getMaster().isBlock():
                    continue
                if iterm.getMTerm().getName() in ("CLK", "SCD", "SCE", "RESET_B", "SET_B", "GATE"):
                    continue
                later = registers + (inst.findITerm("CLK") is not None)
                if later > most_registers:
                    continue
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        state = (output.getNet(), later)
                        following[(net, registers)].add(state)
                        if state not in seen:
                            seen.add(state)
                            queue.append(state)
        if kept:
            break

    changed = True
    while changed:
        changed = False
        for state, nexts in following.items():
            if state not in kept and nexts & kept:
                kept.add(state)
                changed = True
    return {net for net, registers in kept}


macros = {inst.getName().split(".")[1]: inst for inst in block.getInsts() if inst.getMaster().isBlock()}
line_buffers = {macros[name] for name in macros if name.startswith("u_lb_")}
tile_buffers = {macros["u_tb_0"], macros["u_tb_1"]}

axi_nets = [bterm.getNet() for bterm in block.getBTerms()
            if bterm.getName().startswith("axi_rdata[") and bterm.getNet() is not None]
axi_bus = trace(axi_nets, lambda pin: isinstance(pin, odb.dbITerm) and pin.getInst() in line_buffers
                and pin.getMTerm().getName().startswith("A_DIN["))

tile_nets = {iterm.getNet() for inst in tile_buffers for iterm in inst.getITerms()
             if iterm.getMTerm().getName().startswith("A_DOUT[") and iterm.getNet() is not None}
tile_bus = trace(tile_nets, lambda pin: isinstance(pin, odb.dbBTerm)
                 and pin.getName().startswith("tile_tdata["))
print(f"AXI R data: {len(axi_nets)} port nets, {len(axi_bus)} nets; "
      f"tile bus: {len(tile_nets)} macro output nets, {len(tile_bus)} nets")

# Scale
#
# Qt draws text only inside an application, here one without a display.
application = QGuiApplication(["layout_picture", "-platform", "offscreen"])
die = block.getDieArea()
core = block.getCoreArea()
width = 1200
margin = 8
scale = (width - 2 * margin) / die.dx()
die_height = round(die.dy() * scale)
legend_rows = 4
row_pitch = 22
height = margin + die_height + 14 + legend_rows * row_pitch + 24
brushes = {kind: QBrush(QColor(colour)) for kind, colour in colours.items()}
brushes["band fill"] = QBrush(QColor(192, 0, 192, 40))


def place(rect, least=0.0):
    left = margin + (rect.xMin() - die.xMin()) * scale
    top = margin + (die.yMax() - rect.yMax()) * scale
    across = (rect.xMax() - rect.xMin()) * scale
    down = (rect.yMax() - rect.yMin()) * scale
    grow_x = max(0.0, least - across) / 2
    grow_y = max(0.0, least - down) / 2
    return QRectF(left - grow_x, top - grow_y, across + 2 * grow_x, down + 2 * grow_y)


def point(x, y):
    return QPointF(margin + (x - die.xMin()) * scale, margin + (die.yMax() - y) * scale)


def pen(kind, line_width):
    return QPen(brushes[kind], line_width)


def shade(kind, share):
    colour = QColor(colours[kind])
    return QBrush(QColor(round(255 - (255 - colour.red) * share), round(255 - (255 - colour.green) * share),
                         round(255 - (255 - colour.blue) * share)))


# Cell density per square of three rows, filler as empty
row_height = next(iter(block.getRows())).getSite().getHeight()
square = 3 * row_height
area = collections.defaultdict(collections.Counter)


def spread(rect, kind):
    columns = range((rect.xMin() - core.xMin()) // square, (rect.xMax() - 1 - core.xMin()) // square + 1)
    rows = range((rect.yMin() - core.yMin()) // square, (rect.yMax() - 1 - core.yMin()) // square + 1)
    for column in columns:
        left = core.xMin() + column * square
        across = min(rect.xMax(), left + square) - max(rect.xMin(), left)
        for row in rows:
            bottom = core.yMin() + row * square
            down = min(rect.yMax(), bottom + square) - max(rect.yMin(), bottom)
            area[(column, row)][kind] += across * down


for row in block.getRows():
    spread(row.getBBox(), "rows")
for inst, kind in kind_of.items():
    if kind != "filler":
        spread(inst.getBBox(), unit_of.get(inst, "other") if kind is None else kind)

image = QImage(width, height, QImage.Format_RGB32)
image.fill(QColor("#ffffff"))
painter = QPainter(image)
for (column, row), kinds in area.items():
    row_area = kinds.pop("rows", 0)
    if not kinds or row_area == 0:
        continue
    unit = max(kinds, key=kinds.get)
    left, bottom = core.xMin() + column * square, core.yMin() + row * square
    painter.fillRect(place(odb.Rect(left, bottom, left + square, bottom + square)),
                     shade(unit, min(1.0, sum(kinds.values()) / row_area)))
painter.setRenderHint(QPainter.Antialiasing, True)
painter.setRenderHint(QPainter.TextAntialiasing, True)

# Macros and their names
label_font = QFont("DejaVu Sans")
label_font.setBold(True)
for name, inst in macros.items():
    outline = place(inst.getBBox())
    painter.setPen(pen("macro frame", 1.2))
    painter.setBrush(brushes["macro"])
    painter.drawRect(outline)
    label_font.setPixelSize(min(24, round(0.8 * outline.height)))
    painter.setFont(label_font)
    painter.setPen(QColor(colours["text"]))
    painter.drawText(outline, int(Qt.AlignCenter), name.removeprefix("u_").upper())

# Bus wires, or lines from driver to loads before routing
#
# The buses are drawn on an image of their own and laid over the cells at
# 85%, so that crossing wires keep one shade and the cells under a bundle
# still show.
buses = QImage(width, height, QImage.Format_ARGB32_Premultiplied)
buses.fill(Qt.transparent)
bus_painter = QPainter(buses)
bus_painter.setRenderHint(QPainter.Antialiasing, True)
routed = False
for kind, nets in (("axi", axi_bus), ("tile", tile_bus)):
    for net in nets:
        wire = net.getWire()
        if wire is None:
            pins = []
            for iterm in net.getITerms():
                found, x, y = iterm.getAvgXY()
                if not found:
                    x, y = iterm.getInst().getBBox().xCenter(), iterm.getInst().getBBox().yCenter()
                pins.append((not iterm.isOutputSignal(), x, y))
            for bterm in net.getBTerms():
                pin = bterm.getBBox()
                pins.append((bterm.getIoType() != "INPUT", pin.xCenter(), pin.yCenter()))
            pins.sort()
            bus_painter.setPen(pen(kind, 1.0))
            for load, x, y in pins[1:]:
                bus_painter.drawLine(point(*pins[0][1:]), point(x, y))
            continue
        routed = True
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            piece = odb.dbWirePathShape()
            while paths.getNextShape(piece):
                if piece.shape.isSegment():
                    bus_painter.fillRect(place(piece.shape, 1.4), brushes[kind])
bus_painter.end()
painter.setOpacity(0.85)
painter.drawImage(0, 0, buses)
painter.setOpacity(1.0)

# Die and revision B's band
band = odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + 5 * row_height)
painter.setBrush(brushes["band fill"])
painter.setPen(pen("band", 1.6))
painter.drawRect(place(band))
painter.setBrush(Qt.NoBrush)
painter.setPen(pen("text", 1.0))
painter.drawRect(place(die))

# Legend and caption
entries = [(unit, unit) for unit in units] + [
    ("other", "clock tree, repair, ties"),
    ("macro", "SRAM macro"),
    ("density", "cell area over row area, per square of three rows: 25, 50, 75, 100%"),
    ("axi", "AXI4 R data: axi_rdata to the A_DIN pins of LB_*"),
    ("tile", "tile bus: A_DOUT pins of TB_0, TB_1 to tile_tdata"),
    ("band", "revision B band"),
]
legend_font = QFont("DejaVu Sans")
legend_font.setPixelSize(14)
painter.setFont(legend_font)
legend_top = margin + die_height + 14
for index, (kind, label) in enumerate(entries):
    x = margin + [0, 180, 360, 620][index // legend_rows]
    y = legend_top + index % legend_rows * row_pitch
    swatch = QRectF(x, y + 2, 28, 14)
    painter.setPen(Qt.NoPen)
    if kind == "density":
        for step in range(4):
            painter.fillRect(QRectF(x + 7 * step, y + 2, 7, 14), shade("u_vscale", (step + 1) / 4))
    elif kind == "band":
        painter.setPen(pen("band", 1.6))
        painter.setBrush(brushes["band fill"])
    elif kind == "macro":
        painter.setPen(pen("macro frame", 1.2))
        painter.setBrush(brushes["macro"])
    else:
        painter.setBrush(brushes[kind])
    if kind != "density":
        painter.drawRect(swatch)
    painter.setPen(QColor(colours["text"]))
    painter.drawText(QPointF(x + 36, y + 14), label)

stage = os.path.basename(os.path.dirname(os.path.abspath(database_file)))
caption = f"{block.getName()}, {stage}/{os.path.basename(database_file)}"
caption += "; each square in the colour of its unit with most cell area"
if not routed:
    caption += "; buses as lines from driver to loads"
caption += "; power grid not drawn; drawn by flow/layout_picture.py"
caption_font = QFont("DejaVu Sans")
caption_font.setPixelSize(11)
painter.setFont(caption_font)
painter.setPen(QColor("#555555"))
painter.drawText(QPointF(margin, height - 8), caption)
painter.end()

png_file = os.environ["PICTURE_PNG"]
image.save(png_file, "PNG")
print(f"picture {png_file}: {width} x {height}")
