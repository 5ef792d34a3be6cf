#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"layout_view: {message}")


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--def", dest="def_file", help="take the pins from this DEF")
parser.add_argument("--sram", default="fakeram_256x64")
parser.add_argument("--sram-lef", help="outline of an SRAM that the GDS holds as an empty cell")
parser.add_argument("--partition", default="efa_part")
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--test-pins", default=r"^(scan_|tck$|tms$|tdi$|tdo|trst_n$|test_mode$)")
parser.add_argument("--supplies", default="VDD,VSS")
parser.add_argument("--spares", help="the level's spare cells as placed (spares.tsv, DEF units)")
parser.add_argument("--partition-spares", help="the partition's spares.tsv, marked in every placement")
parser.add_argument("--used", help="an ECO change list; the spares that it connects are marked as used")
parser.add_argument("--def-units", type=int, default=1000, help="DEF units per micron of the spares lists")
args = parser.parse_args()
started = time.time()

# KIT LAYERS
# ASAP7 marks every standard cell with a boundary shape on 100/0, labels pins on datatype 2
# and gives the die area on 235/0.
boundary_layer = db.LayerInfo(100, 0)
label_datatype = 2
die_layer = db.LayerInfo(235, 0)
metal_names = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
physical_cells = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# LAYOUT
if not os.path.isfile(args.gds):
    fail(f"no GDS at {args.gds}")
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
dbu = layout.dbu


def die_area(cell):
    area = db.DBox()
    index = layout.find_layer(die_layer)
    if index is not None:
        for shape in cell.shapes(index).each():
            area += shape.dbbox()
    return cell.dbbox() if area.empty() else area


die = die_area(top)


# Placements are found upwards from the master, which is much faster than searching down
# through the fill cells of the top.
def placements(master):
    if master.cell_index() == top.cell_index():
        return [db.DCplxTrans()]
    found = []
    for parent_instance in master.each_parent_inst():
        parent = layout.cell(parent_instance.parent_cell_index())
        members = list(parent_instance.child_inst().dcell_inst.each_cplx_trans())
        for outer in placements(parent):
            found += [outer * member for member in members]
    return found


# SRAMS
# The kit ships no SRAM layout, so the merged GDS holds the macro as an empty cell and its
# outline comes from the LEF.
def lef_outline(path, name):
    if path is None:
        if "FLOW_HOME" not in os.environ:
            fail(f"{name} is empty in the GDS: give --sram-lef or set FLOW_HOME")
        path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{name}.lef")
    if not os.path.isfile(path):
        fail(f"{name} is empty in the GDS and there is no LEF at {path}")
    with open(path) as source:
        text = source.read()
    quoted = re.escape(name)
    macro = re.search(rf"^\s*MACRO\s+{quoted}\s*$(.*?)^\s*END\s+{quoted}\s*$", text, re.M | re.S)
    if macro is None:
        fail(f"no macro {name} in {path}")
    size = re.search(r"\bSIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)", macro.group(1))
    if size is None:
        fail(f"no SIZE for {name} in {path}")
    origin = re.search(r"\bORIGIN\s+([-\d.]+)\s+([-\d.]+)", macro.group(1))
    left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return db.DBox(left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))


sram_cell = layout.cell(args.sram)
if sram_cell is None:
    fail(f"no SRAM cell {args.sram} in {args.gds}")
srams = [trans * sram_cell.dbbox() for trans in placements(sram_cell)]
if not srams:
    fail(f"no instance of {args.sram} under {args.top}")
if srams[0].empty():
    outline = lef_outline(args.sram_lef, args.sram)
    srams = [trans * outline for trans in placements(sram_cell)]

# PARTITIONS
partition_cell = layout.cell(args.partition)
partitions = []
if partition_cell is not None and partition_cell.cell_index() != top.cell_index():
    partitions = [trans * die_area(partition_cell) for trans in placements(partition_cell)]


# STANDARD CELLS
# Cells are told from macros by their boundary shape. Logic cells are drawn apart from the
# filler and tap cells, which only show the rows. Each level keeps its own boxes, so that
# the view draws a partition's cells through its instances.
def cell_boxes(cell, logic_only):
    boundary_index = layout.find_layer(boundary_layer)
    if boundary_index is None:
        fail(f"no cell boundary layer {boundary_layer} in {args.gds}")
    iterator = db.RecursiveShapeIterator(layout, cell, boundary_index)
    unselected = []
    if partitions and cell.cell_index() == top.cell_index():
        unselected.append(partition_cell.cell_index())
    if logic_only:
        unselected += [each.cell_index() for each in layout.each_cell() if physical_cells.match(each.name)]
    if unselected:
        iterator.unselect_cells(unselected)
    return db.Region(iterator)


# PINS
def gds_pins():
    found = []
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != label_datatype:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            found.append((text.string, db.DPoint(text.x, text.y)))
    return found


def def_pins(path):
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    found = []
    units = 1000.0
    inside = False
    name = None
    supply = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = float(words[3])
            elif words[0] == "PINS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif inside and words[0] == "-":
                name = words[1].replace("\\", "")
                supply = False
            if not inside or name is None:
                continue
            supply = supply or "SPECIAL" in words or "POWER" in words or "GROUND" in words
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words and not supply:
                    at = words.index(keyword)
                    point = db.DPoint(float(words[at + 2]) / units, float(words[at + 3]) / units)
                    found.append((name, point))
                    name = None
                    break
    if not found:
        fail(f"no pins in {path}")
    return found


pins = def_pins(args.def_file) if args.def_file else gds_pins()
supplies = set(args.supplies.split(","))
test_pattern = re.compile(args.test_pins)
host_pins = [point for name, point in pins if name not in supplies and not test_pattern.search(name)]
test_pins = [point for name, point in pins if name not in supplies and test_pattern.search(name)]
if not host_pins and not test_pins:
    fail(f"no pin labels in {args.top}: give --def")

# PICTURE GEOMETRY
# Sizes of marks and text are given in pixels of the image, so that they read the same on the
# top and on a partition.
text_pixels = 30
margin = 0.02 * die.width()
pixel = (die.width() + 2 * margin) / args.width
text_generator = db.TextGenerator.default_generator()
picture = {}


def picture_layer(name):
    if name not in picture:
        picture[name] = layout.layer(db.LayerInfo(f"picture_{name}"))
    return picture[name]


def add(name, shapes, cell=top):
    cell.shapes(picture_layer(name)).insert(shapes)


def to_region(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box.to_itype(dbu))
    return region


# KLayout's default text generator draws capitals only.
def text_region(string):
    return text_generator.text(string.upper(), dbu, text_pixels * pixel / text_generator.dheight())


def add_text(glyphs, corner):
    placed = glyphs.moved(db.Vector(int(round(corner.x / dbu)), int(round(corner.y / dbu))))
    add("text_halo", placed.sized(int(round(2 * pixel / dbu))))
    add("text", placed)


def pin_marks(points, length_pixels, width_pixels):
    marks = db.Region()
    length = length_pixels * pixel
    half = width_pixels * pixel / 2
    for point in points:
        distances = {"west": point.x - die.left, "east": die.right - point.x,
                     "south": point.y - die.bottom, "north": die.top - point.y}
        edge = min(distances, key=distances.get)
        if edge == "west":
            box = db.DBox(die.left, point.y - half, die.left + length, point.y + half)
        elif edge == "east":
            box = db.DBox(die.right - length, point.y - half, die.right, point.y + half)
        elif edge == "south":
            box = db.DBox(point.x - half, die.bottom, point.x + half, die.bottom + length)
        else:
            box = db.DBox(point.x - half, die.top - length, point.x + half, die.top)
        marks.insert(box.to_itype(dbu))
    return marks


if partitions:
    add("spine_rows", cell_boxes(top, False))
    add("spine_logic", cell_boxes(top, True))
    add("rows", cell_boxes(partition_cell, False), partition_cell)
    add("logic", cell_boxes(partition_cell, True), partition_cell)
else:
    add("rows", cell_boxes(top, False))
    add("logic", cell_boxes(top, True))
add("sram", to_region(srams))
add("partition", to_region(partitions))
add("die", to_region([die]))
add("host_pins", pin_marks(host_pins, 14, 3))


# SPARE GROUPS
# A square of 9 pixels at least marks each group, over the group's own cells; a group with a
# spare that the ECO connects is marked as used.
def spare_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            match = re.match(r"^spare_(\d+)_", fields[0])
            if len(fields) != 5 or not match:
                fail(f"cannot read {path}: {line.strip()}")
            x, y = int(fields[2]) / args.def_units, int(fields[3]) / args.def_units
            groups.setdefault(match.group(1), []).append((fields[0], x, y))
    if not groups:
        fail(f"no spare in {path}")
    return groups


def spare_marks(groups, used_names):
    free, used = db.Region(), db.Region()
    for members in groups.values():
        xs = [x for _, x, _ in members]
        ys = [y for _, _, y in members]
        box = db.DBox(min(xs), min(ys), max(xs) + 1.0, max(ys) + 1.0)
        box = box.enlarged(max(0.0, (9 * pixel - box.width()) / 2), max(0.0, (9 * pixel - box.height()) / 2))
        (used if any(name in used_names for name, _, _ in members) else free).insert(box.to_itype(dbu))
    return free, used


used_spares = set()
if args.used:
    with open(args.used) as handle:
        used_spares = set(re.findall(r"^\s*connect\s+(spare_\S+)", handle.read(), re.M))
spare_entries = []
if args.spares:
    free, used = spare_marks(spare_groups(args.spares), used_spares)
    add("spares", free)
    add("spares_used", used)
    spare_entries.append(("spares", "spare groups"))
    if args.used:
        spare_entries.append(("spares_used", "spares used by the ECO"))
if args.partition_spares and partitions:
    free, _ = spare_marks(spare_groups(args.partition_spares), set())
    add("spares", free, partition_cell)
    if not spare_entries:
        spare_entries.append(("spares", "spare groups"))
add("test_pins", pin_marks(test_pins, 14, 3))

# Routing is drawn only for a partition. On the top it would hide the partitions' cells.
routing = []
routing_names = []
for number, metal in metal_names.items():
    index = layout.find_layer(db.LayerInfo(number, 0))
    if index is not None and not top.bbox_per_layer(index).empty():
        routing.append(index)
        routing_names.append(metal)
if not partitions and not routing:
    fail(f"no routing in {args.top}")

# LABELS
# The spine label sits in the channel between the rows of partitions.
lower_row = [box.top for box in partitions if box.top < die.center().y]
upper_row = [box.bottom for box in partitions if box.bottom > die.center().y]
if lower_row and upper_row:
    lower = max(lower_row)
    upper = min(upper_row)
    glyphs = text_region("spine")
    size = glyphs.bbox() * dbu
    add_text(glyphs, db.DPoint(die.center().x - size.width() / 2, (lower + upper - size.height()) / 2))

# LEGEND
# The legend opens in the southwest corner, so that the host pins' entry sits under the pins.
if partitions:
    entries = [("host_pins", "host pins"), ("sram", f"SRAM {args.sram}"),
               ("logic", f"{args.partition} cells"), ("spine_logic", "spine cells"),
               ("test_pins", "scan and JTAG pins")]
else:
    entries = [("sram", f"SRAM {args.sram}"), ("logic", "standard cells"),
               ("routing", f"routing {routing_names[0]} to {routing_names[-1]}"),
               ("host_pins", "ports"), ("test_pins", "scan and test ports")]
entries += spare_entries
swatch = text_pixels * pixel
line = 1.5 * swatch
x = die.left
below = die.bottom - margin - 1.2 * line
for name, label in entries:
    glyphs = text_region(label)
    width = swatch * 1.5 + glyphs.bbox().width() * dbu
    if x > die.left and x + width > die.right:
        x = die.left
        below -= line
    add(name, to_region([db.DBox(x, below, x + swatch, below + swatch)]))
    add_text(glyphs, db.DPoint(x + swatch * 1.5, below))
    x += width + 2.5 * swatch
view_box = db.DBox(die.left - margin, below - margin, die.right + margin, die.top + margin)
height = int(round(view_box.height() / pixel))

# VIEW
# Layers listed later are drawn over earlier ones.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("drawing-workers", "2")
cellview = view.show_layout(layout, False)
view.select_cell(top.cell_index(), cellview)
view.max_hier_levels = 64
view.clear_layers()


def show(index, fill, frame=None, width=1, hollow=False):
    properties = lay.LayerProperties()
    properties.source_layer_index = index
    properties.source_cellview = cellview
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(picture_layer("spine_rows"), 0xdde7f5)
show(picture_layer("rows"), 0xf0f0f0)
if not partitions:
    for index in routing:
        show(index, 0xd2d6e4)
    show(picture_layer("routing"), 0xd2d6e4)
show(picture_layer("logic"), 0x9ccb88)
show(picture_layer("spine_logic"), 0x3f6fb8)
if partitions:
    show(picture_layer("sram"), 0xf08a2c, 0x9a4a0c)
else:
    show(picture_layer("sram"), 0xf8d0a8, 0xc04c00, width=3)
show(picture_layer("partition"), 0x303030, width=2, hollow=True)
show(picture_layer("die"), 0x000000, hollow=True)
show(picture_layer("test_pins"), 0x8a8a8a)
show(picture_layer("spares"), 0xe01818, width=2, hollow=True)
show(picture_layer("spares_used"), 0xe01818, 0x600000, width=2)
show(picture_layer("text_halo"), 0xffffff)
show(picture_layer("text"), 0x101010)
show(picture_layer("host_pins"), 0xd0107a)

view.zoom_box(view_box)
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, view_box, False)
print(f"layout_view: {args.top}: {len(srams)} SRAMs, {len(partitions)} partitions, "
      f"{len(host_pins)} host pins, {len(test_pins)} test pins")
print(f"layout_view: wrote {args.out} ({args.width} x {height} px) in {time.time() - started:.0f} s")
