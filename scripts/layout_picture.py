import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(
    usage="$PYTHON_EXE scripts/layout_picture.py [options] GDS DEF PNG",
    description="Renders a routed level's GDS with KLayout as a PNG, which is a generated file. It draws blocks "
                "with their standard cells, RAM outlines from their LEF, the level's own standard cells, its "
                "signal pins, the spare cells at every level, and the clock nets of one non-default rule with their "
                "drivers. Supply, fill and tap "
                "cells and all other routing are left out. The DEF gives only net names, rules and drivers.")
parser.add_argument("gds", metavar="GDS")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("png", metavar="PNG")
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
parser.add_argument("--clock-rule", default="clock_trunk", metavar="REGEX",
                    help="non-default rule of the clock nets to draw")
parser.add_argument("--clock-tree", action="store_true", help="also draw the other clock nets, thinner")
parser.add_argument("--block-colours", action="store_true",
                    help="draw the level's cells in the colour of a block's cells")
parser.add_argument("--lef", action="append", default=[], help="LEF of a macro that has no layout in the GDS")
arguments = parser.parse_args()

# COLOURS
BLOCK_CELLS = 0xb3c9e6
BLOCK_OUTLINE = 0x1f4e9c
LEVEL_CELLS = 0xa6a6a6
RAM_COLOURS = {"fakeregfile_128x64": (0xe8912a, 0x6b3a00), "fakeram_256x64": (0xcc3b30, 0x4a0d08)}
OTHER_MACRO = (0x9a7fc0, 0x3b2a5a)
CLOCK_WIRES = 0x0a7d2c
TREE_WIRES = 0x3fa35a
CLOCK_CELLS = (0x2ee65c, 0x003a10)
SPARE_CELLS = (0xd81b8c, 0x5a0036)
PINS = 0x202020
HIDDEN_CELLS = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
ROUTING_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
OUTLINE = (235, 0)
CELL_BOUNDARY = (100, 0)

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
die = top.dbbox()
pixel = die.width() / arguments.width

# CLOCK NETS, DRIVERS AND SUPPLIES
# A net's name, pins and rules come before its routing, and long pin lists run over several lines. Drivers are
# found by their output pin, which is Y on the kit's buffers and inverters and GCLK on its clock gates.
clock_nets = set()
clock_drivers = set()
tree_nets = set()
supplies = set()
rule = re.compile(arguments.clock_rule)
with open(arguments.def_file) as definition:
    section = None
    header = None
    for line in definition:
        if line.startswith(("NETS ", "SPECIALNETS ")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        text = line.strip()
        if section == "SPECIALNETS" and text.startswith("- "):
            supplies.add(text.split()[1])
        if section != "NETS":
            continue
        if text.startswith("- "):
            header = []
        if header is None:
            continue
        header.append(text)
        if "ROUTED" not in text and not text.endswith(";"):
            continue
        words = " ".join(header).split()
        header = None
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            tree_nets.add(words[1])
        if "NONDEFAULTRULE" in words and rule.fullmatch(words[words.index("NONDEFAULTRULE") + 1]):
            clock_nets.add(words[1])
            clock_drivers.update(match.group(1) for match in
                                 re.finditer(r"\( (\S+) (?:Y|GCLK) \)", " ".join(words)))
if not clock_nets:
    sys.exit(f"layout_picture: no net of rule {arguments.clock_rule} in {arguments.def_file}")

# Net names are kept as property 1 on the routing and pin shapes of the GDS.
clock_wire_layer = layout.layer(1002, 0)
tree_wire_layer = layout.layer(1003, 0)
pin_layer = layout.layer(1004, 0)
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer not in ROUTING_LAYERS or info.datatype not in (0, 251):
        continue
    for shape in top.shapes(layer_index).each():
        net = shape.property(1) if shape.prop_id else None
        if info.datatype == 251:
            if net not in supplies:
                top.shapes(pin_layer).insert(shape.polygon)
        elif net in clock_nets:
            top.shapes(clock_wire_layer).insert(shape.polygon)
        elif arguments.clock_tree and net in tree_nets:
            top.shapes(tree_wire_layer).insert(shape.polygon)

# Clock cells are a pixel high, so each marker is grown to about 7 pixels square about the cell.
clock_cell_layer = layout.layer(1001, 0)
marker = int(7 * pixel / layout.dbu)
found = set()
for instance in top.each_inst():
    name = instance.property(1)
    if name in clock_drivers:
        found.add(name)
        box = instance.bbox()
        centre = box.center()
        top.shapes(clock_cell_layer).insert(db.Box(
            min(box.left, centre.x - marker // 2), min(box.bottom, centre.y - marker // 2),
            max(box.right, centre.x + marker // 2), max(box.top, centre.y + marker // 2)))
if found != clock_drivers:
    sys.exit(f"layout_picture: clock drivers not in the GDS: {' '.join(sorted(clock_drivers - found))}")

# SPARE CELLS
# Spare cells are named spare_*, in the level and inside its blocks, and each gets a marker of about 4 pixels.
spare_layer = layout.layer(1005, 0)
spare_marker = int(4 * pixel / layout.dbu)
spares = 0
iterator = top.begin_instances_rec()
while not iterator.at_end():
    instance = iterator.current_inst_element().inst()
    name = instance.property(1) if instance.prop_id else None
    if name and str(name).startswith("spare_"):
        box = instance.bbox().transformed(iterator.trans())
        centre = box.center()
        top.shapes(spare_layer).insert(db.Box(centre.x - spare_marker // 2, centre.y - spare_marker // 2,
                                              centre.x + spare_marker // 2, centre.y + spare_marker // 2))
        spares += 1
    iterator.next()

# RAM OUTLINES
# The kit has no layout for its fake RAMs, so their cells are empty in the GDS and their LEF size is drawn instead.
sizes = {}
for lef in arguments.lef:
    with open(lef) as library:
        macro = None
        for line in library:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
macro_layers = {}
used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
for cell in layout.each_cell():
    if cell.name not in used or not (cell.is_ghost_cell() or cell.is_empty()):
        continue
    if cell.name not in sizes:
        sys.exit(f"layout_picture: {cell.name} has no layout in the GDS and no LEF was given for it")
    cell.ghost_cell = False
    macro_layers[cell.name] = layout.layer(1100 + len(macro_layers), 0)
    cell.shapes(macro_layers[cell.name]).insert(db.DBox(0, 0, *sizes[cell.name]))

# VIEW
view = lay.LayoutView()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "grid-show-ruler": "false",
                   "text-visible": "false", "inst-visible": "false", "drawing-workers": "1"}.items():
    view.set_config(key, value)
cellview = view.show_layout(layout, False)
view.max_hier_levels = 16
view.clear_layers()


def show(layer, fill, frame, width=1, levels=None, hollow=False):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer[0]}/{layer[1]}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 1 if hollow else 0
    if levels:
        properties.set_lower_hier_level(levels[0], False)
        properties.set_upper_hier_level(levels[1], False)
    view.insert_layer(view.end_layers(), properties)


# Level 1 is a cell placed in the top cell, level 2 a cell inside a block.
show(CELL_BOUNDARY, BLOCK_CELLS, BLOCK_CELLS, levels=(2, 3))
show(OUTLINE, BLOCK_OUTLINE, BLOCK_OUTLINE, 2, levels=(1, 2), hollow=True)
level_cells = BLOCK_CELLS if arguments.block_colours else LEVEL_CELLS
show(CELL_BOUNDARY, level_cells, level_cells, levels=(1, 2))
for name, layer_index in macro_layers.items():
    fill, frame = RAM_COLOURS.get(name, OTHER_MACRO)
    show((layout.get_info(layer_index).layer, 0), fill, frame)
show((1003, 0), TREE_WIRES, TREE_WIRES)
show((1002, 0), CLOCK_WIRES, CLOCK_WIRES, 2)
show((1001, 0), *CLOCK_CELLS)
show((1005, 0), *SPARE_CELLS)
show(OUTLINE, 0x000000, 0x000000, levels=(0, 1), hollow=True)
show((1004, 0), PINS, PINS, 3)
for cell in layout.each_cell():
    if HIDDEN_CELLS.match(cell.name):
        view.hide_cell(cell.cell_index(), cellview)

# A margin of four pixels keeps the die outline inside the picture.
frame = die.enlarged(4 * pixel, 4 * pixel)
height = int(round(arguments.width * frame.height() / frame.width()))
view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, frame, False)

# SOURCE NOTE
# A tEXt chunk after the header names the generator and the GDS that the picture was made from.
with open(arguments.png, "rb") as picture:
    data = picture.read()
note = f"Comment\0Generated by scripts/layout_picture.py from {arguments.gds}".encode("latin-1")
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
with open(arguments.png, "wb") as picture:
    picture.write(data[:header_end] + chunk + data[header_end:])
print(f"layout_picture: {arguments.png} {arguments.width} x {height}, {len(clock_nets)} clock nets, "
      f"{len(found)} clock drivers, {spares} spare cells, macros drawn from LEF: {' '.join(sorted(macro_layers)) or 'none'}")
