#!/usr/bin/env python3
"""Draw a routed block from its GDS: standard cells, SRAM macros and the signal pins by side."""

import os
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py GDS PNG")
gds_path = Path(sys.argv[1])
png_path = Path(sys.argv[2])
if not gds_path.is_file():
    sys.exit(f"layout_picture: no GDS {gds_path}")

# Picture width in pixels, then sizes in microns
IMAGE_WIDTH = 1600
MARKER_LENGTH = 4.0
MARKER_WIDTH = 1.2
CLUSTER_GAP = 4.0
LABEL_HEIGHT = 4.5
MACRO_LABEL_HEIGHT = 3.0
LABEL_SPACING = 3.0
GAP = 1.5

# Pin groups, first match wins
PIN_GROUPS = [
    ("s_axis", r"s_axis_", 0x1f5fc8),
    ("s_axil", r"s_axil_", 0x0098a0),
    ("m_axis", r"m_axis_", 0xd02818),
    ("irq", r"irq$", 0xf08000),
    ("div_sync", r"div_sync$", 0x8038c0),
    ("clocks", r"clk_core$|scan_clk$", 0x189818),
    ("resets", r"rst_", 0x985818),
    ("scan", r"scan_|test_mode$", 0xd03898),
    ("other", r"", 0x606060),
]

source = db.Layout()
source.read(str(gds_path))
top = source.top_cell()
dbu = source.dbu
die = top.dbbox()

picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
filler_layer = picture.layer(1, 0)
logic_layer = picture.layer(2, 0)
macro_layer = picture.layer(10, 0)
macro_label_layer = picture.layer(11, 0)
die_layer = picture.layer(30, 0)
group_layers = [picture.layer(20 + i, 0) for i in range(len(PIN_GROUPS))]

# Standard cells
# Every standard cell carries a boundary box on 100/0. Fill, decap and tap cells are drawn
# apart from the logic, or the core would read as one even block.
boundary = source.find_layer(100, 0)
if boundary is None:
    sys.exit(f"layout_picture: {gds_path} has no cell boundary layer 100/0")
cells = db.RecursiveShapeIterator(source, top, boundary)
cells.max_depth = 1
for shape in cells.each():
    name = cells.cell().name
    layer = filler_layer if re.match(r"FILLER|DECAP|TAPCELL", name) else logic_layer
    canvas.shapes(layer).insert(shape.shape().bbox().transformed(shape.trans()))

# SRAM macros
# The flow streams the fake SRAMs as empty cells, so their outlines come from the
# platform's LEF.
text = db.TextGenerator.default_generator()
unit = text.text("X", dbu, 1.0).bbox().to_dtype(dbu).height()
if "FLOW_HOME" not in os.environ:
    sys.exit("layout_picture: FLOW_HOME is not set, so the macro LEFs cannot be found")
lef_folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
macros = 0
for instance in top.each_inst():
    cell = instance.cell
    if not cell.bbox().empty() or cell.name.startswith("VIA"):
        continue
    lef_path = lef_folder / f"{cell.name}.lef"
    if not lef_path.is_file():
        sys.exit(f"layout_picture: no LEF {lef_path} for macro {cell.name}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_path.read_text(), re.M)
    if size is None:
        sys.exit(f"layout_picture: {lef_path} gives no SIZE")
    outline = db.DBox(0, 0, float(size[1]), float(size[2])).transformed(instance.dcplx_trans)
    canvas.shapes(macro_layer).insert(outline)
    macros += 1

    parts = [part[2:] for part in str(instance.property(1)).split(".") if part.startswith("u_") and part != "u_macro"]
    label = parts[-1] if parts else cell.name
    glyphs = text.text(label, dbu, MACRO_LABEL_HEIGHT / unit)
    placed = glyphs.bbox().to_dtype(dbu)
    if placed.width() > 0.8 * outline.width() and outline.height() > outline.width():
        glyphs.transform(db.Trans.R90)
        placed = glyphs.bbox().to_dtype(dbu)
    glyphs.move((outline.center() - placed.center()).to_itype(dbu))
    canvas.shapes(macro_label_layer).insert(glyphs)

# Signal pins
# Pins are the top cell's boxes on the pin datatype 251 with the port name as property 1.
pins = []
for layer in source.layer_indexes():
    if source.get_info(layer).datatype != 251:
        continue
    for shape in top.shapes(layer).each():
        name = shape.property(1)
        if name is None or name in ("VDD", "VSS"):
            continue
        box = shape.dbbox()
        distances = {"west": box.left - die.left, "east": die.right - box.right,
                     "south": box.bottom - die.bottom, "north": die.top - box.top}
        side = min(distances, key=distances.get)
        group = next(i for i, (_, pattern, _) in enumerate(PIN_GROUPS) if re.match(pattern, name))
        pins.append((side, group, name, box))
if not pins:
    sys.exit(f"layout_picture: {gds_path} has no pin shapes on datatype 251")

# Pin markers
# A marker stands outside the die edge, one per pin, at least MARKER_WIDTH wide along
# the edge so that a lone pin shows.
def along(side, box):
    return (box.bottom, box.top) if side in ("west", "east") else (box.left, box.right)

for side, group, name, box in pins:
    low, high = along(side, box)
    middle = (low + high) / 2
    half = max(high - low, MARKER_WIDTH) / 2
    if side == "west":
        marker = db.DBox(die.left - MARKER_LENGTH, middle - half, die.left, middle + half)
    elif side == "east":
        marker = db.DBox(die.right, middle - half, die.right + MARKER_LENGTH, middle + half)
    elif side == "south":
        marker = db.DBox(middle - half, die.bottom - MARKER_LENGTH, middle + half, die.bottom)
    else:
        marker = db.DBox(middle - half, die.top, middle + half, die.top + MARKER_LENGTH)
    canvas.shapes(group_layers[group]).insert(marker)

# Group labels
# One label for each run of a group's pins along a side; a run ends at a gap of more than
# CLUSTER_GAP. Labels that would overlap along the edge are pushed apart and joined to
# their run by a leader line.
runs = {}
for side, group, name, box in sorted(pins, key=lambda pin: along(pin[0], pin[3])):
    low, high = along(side, box)
    spans = runs.setdefault((side, group), [])
    if spans and low - spans[-1][1] <= CLUSTER_GAP:
        spans[-1][1] = max(spans[-1][1], high)
    else:
        spans.append([low, high])

for side in ("west", "east", "south", "north"):
    labels = []
    for (run_side, group), spans in runs.items():
        if run_side != side:
            continue
        for low, high in spans:
            glyphs = text.text(PIN_GROUPS[group][0], dbu, LABEL_HEIGHT / unit)
            extent = glyphs.bbox().to_dtype(dbu)
            length = extent.height() if side in ("west", "east") else extent.width()
            labels.append([(low + high) / 2, length, group, glyphs])
    labels.sort(key=lambda label: label[0])

    starts = []
    end = -1e9
    for anchor, length, group, glyphs in labels:
        start = max(anchor - length / 2, end + LABEL_SPACING)
        starts.append(start)
        end = start + length
    if labels:
        shift = sum(anchor - (start + length / 2) for start, (anchor, length, _, _) in zip(starts, labels)) / len(labels)
        starts = [start + shift for start in starts]

    distance = MARKER_LENGTH + 2 * GAP
    for start, (anchor, length, group, glyphs) in zip(starts, labels):
        extent = glyphs.bbox().to_dtype(dbu)
        center = start + length / 2
        if side == "west":
            corner = db.DPoint(die.left - distance - extent.width(), start)
            tip = db.DPoint(die.left - distance + GAP / 2, center)
            root = db.DPoint(die.left - MARKER_LENGTH, anchor)
        elif side == "east":
            corner = db.DPoint(die.right + distance, start)
            tip = db.DPoint(die.right + distance - GAP / 2, center)
            root = db.DPoint(die.right + MARKER_LENGTH, anchor)
        elif side == "south":
            corner = db.DPoint(start, die.bottom - distance - extent.height())
            tip = db.DPoint(center, die.bottom - distance + GAP / 2)
            root = db.DPoint(anchor, die.bottom - MARKER_LENGTH)
        else:
            corner = db.DPoint(start, die.top + distance)
            tip = db.DPoint(center, die.top + distance - GAP / 2)
            root = db.DPoint(anchor, die.top + MARKER_LENGTH)
        glyphs.move((corner - extent.p1).to_itype(dbu))
        canvas.shapes(group_layers[group]).insert(glyphs)
        canvas.shapes(group_layers[group]).insert(db.DPath([root, tip], 0.3))

# Die outline
die_area = db.Region(die.to_itype(dbu))
canvas.shapes(die_layer).insert(die_area - die_area.sized(-round(0.4 / dbu)))

# Drawing
# Layers listed last are drawn on top.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = [
    (filler_layer, 0xedeff3, 0xedeff3, 0),
    (logic_layer, 0x98a3b4, 0x98a3b4, 0),
    (macro_layer, 0x5a7fb4, 0x1c3458, 2),
    (macro_label_layer, 0xffffff, 0xffffff, 0),
    (die_layer, 0x202020, 0x202020, 0),
]
styles += [(layer, color, color, 0) for layer, (_, _, color) in zip(group_layers, PIN_GROUPS)]
for layer, fill, frame, width in styles:
    properties = lay.LayerPropertiesNode()
    info = picture.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

frame = canvas.dbbox().enlarged(2.0, 2.0)
height = round(IMAGE_WIDTH * frame.height() / frame.width())
png_path.parent.mkdir(parents=True, exist_ok=True)
view.save_image_with_options(str(png_path), IMAGE_WIDTH, height, 0, 2, 0, frame, False)

# Generator note
# KLayout's PNG names the cell and the area drawn but not the generator, so a Software
# text chunk goes in after the header.
data = png_path.read_bytes()
note = b"Software\0scripts/layout_picture.py from " + gds_path.name.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
png_path.write_bytes(data[:33] + chunk + data[33:])
print(f"layout_picture: {png_path}, {len(pins)} pins, {macros} macros, {IMAGE_WIDTH}x{height} pixels")
