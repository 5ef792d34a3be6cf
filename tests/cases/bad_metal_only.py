import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Damage a copy of a layout for the metal-only check.")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out-gds", required=True)
parser.add_argument("--out-def", required=True)
parser.add_argument("--faults", default="move,shape", help="move (one logic cell by one site), shape (a LISD box)")
arguments = parser.parse_args()
faults = set(arguments.faults.split(","))

with open(arguments.def_file) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) ", text, re.M).group(1))
layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)

# CELL MOVED BY ONE SITE
# The first logic cell in the DEF moves one site east, in the DEF and in the GDS alike.
if "move" in faults:
    component = re.compile(r"^(\s+- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)$", re.M)
    for match in component.finditer(text):
        if not re.match(r"FILLER|TAPCELL|TIE", match.group(3)):
            break
    else:
        sys.exit("bad_metal_only: no logic cell in the DEF")
    name = match.group(2)
    x = int(match.group(4))
    text = text[:match.start()] + f"{match.group(1)}{x + site} {match.group(5)}{match.group(6)}" + text[match.end():]
    shift = kdb.Vector(round(site / units / layout.dbu), 0)
    wanted = {name, name.replace("\\", "")}
    moved = 0
    for instance in top.each_inst():
        if instance.property(1) is not None and str(instance.property(1)) in wanted:
            instance.transform(kdb.Trans(shift))
            moved += 1
    if moved != 1:
        sys.exit(f"bad_metal_only: {moved} instances named {name} in the GDS")
    print(f"bad_metal_only: {name} ({match.group(3)}) moved by one site, {site} DEF units")

# SHAPE BELOW M1
if "shape" in faults:
    lisd = layout.layer(17, 0)
    box = top.bbox()
    center = box.center()
    top.shapes(lisd).insert(kdb.Box(center.x, center.y, center.x + 100, center.y + 24))
    print(f"bad_metal_only: LISD box added in {arguments.top} at {center}")

with open(arguments.out_def, "w") as handle:
    handle.write(text)
layout.write(arguments.out_gds)
