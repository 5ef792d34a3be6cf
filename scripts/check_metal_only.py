import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Compare a metal-only change with its base layout.")
parser.add_argument("--base-gds", required=True)
parser.add_argument("--eco-gds", required=True)
parser.add_argument("--base-def", required=True)
parser.add_argument("--eco-def", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer-table", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp"))
arguments = parser.parse_args()

faults = []


def fail(message):
    sys.exit(f"check_metal_only: {message}")


# LAYER TABLE
# Metals from M1 up and the vias between them may change. Every other layer of the GDS is
# compared: wells, fins, active, gate, LIG, LISD, V0, threshold voltage and boundary layers, and
# any layer that the table lacks.
if not os.path.isfile(arguments.layer_table):
    fail(f"no layer table {arguments.layer_table}")
layer_names = {}
for entry in ElementTree.parse(arguments.layer_table).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    match = re.match(r"(\d+)/(\d+)@", source or "")
    if match and name:
        layer_names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split()[3:])
if not layer_names:
    fail(f"no layers read from {arguments.layer_table}")
metal_numbers = {key[0] for key, name in layer_names.items() if re.match(r"[MV][1-9]\b", name)}
if not {19, 20} <= metal_numbers or 18 in metal_numbers:
    fail(f"unexpected layer table {arguments.layer_table}: M1, M2 or V0 not where expected")


def layer_label(layer, datatype):
    return f"{layer}/{datatype} {layer_names.get((layer, datatype), 'not in the layer table')}"


# BASE LAYERS IN THE GDS
# The flattened shapes of a compared layer are equal if every cell that holds such shapes, or
# places one that does, has the same shapes of its own and places the same such cells in the same
# places. Cells with metal only, such as the routing's vias, are left out of the instance lists.
def load(path):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = kdb.Layout()
    layout.read(path)
    if not layout.has_cell(arguments.top):
        fail(f"{path} has no cell {arguments.top}")
    return layout


def compared_layers(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in metal_numbers:
            layers[(info.layer, info.datatype)] = index
    return layers


def own_shapes(layout, cell, layers):
    shapes = {}
    for key, index in layers.items():
        items = sorted(str(shape) for shape in cell.shapes(index).each())
        if items:
            shapes[key] = items
    return shapes


def base_layer_tree(layout, layers):
    top = layout.cell(arguments.top)
    reached = set(top.called_cells()) | {top.cell_index()}
    shapes = {}
    relevant = set()
    for index in layout.each_cell_bottom_up():
        if index not in reached:
            continue
        cell = layout.cell(index)
        own = own_shapes(layout, cell, layers)
        if own or any(child in relevant for child in cell.each_child_cell()):
            relevant.add(index)
            shapes[cell.name] = own
    placements = {}
    for index in relevant:
        cell = layout.cell(index)
        entries = collections.Counter()
        names = {}
        for instance in cell.each_inst():
            if instance.cell_index not in relevant:
                continue
            key = (layout.cell(instance.cell_index).name, str(instance.trans),
                   instance.na, instance.nb, str(instance.a), str(instance.b))
            entries[key] += 1
            name = instance.property(1)
            if name is not None:
                names[key] = str(name)
        placements[cell.name] = (entries, names)
    return shapes, placements


base_layout = load(arguments.base_gds)
eco_layout = load(arguments.eco_gds)
base_layers = compared_layers(base_layout)
eco_layers = compared_layers(eco_layout)
for key in sorted(set(base_layers) ^ set(eco_layers)):
    side = "base" if key in base_layers else "ECO"
    faults.append(f"layer {layer_label(*key)} is only in the {side} GDS")
base_shapes, base_placements = base_layer_tree(base_layout, base_layers)
eco_shapes, eco_placements = base_layer_tree(eco_layout, eco_layers)
print(f"layers compared: {', '.join(layer_label(*key) for key in sorted(set(base_layers) | set(eco_layers)))}")

for name in sorted(set(base_shapes) ^ set(eco_shapes)):
    side = "base" if name in base_shapes else "ECO"
    faults.append(f"cell {name} holds shapes below M1 only in the {side} GDS")
for name in sorted(set(base_shapes) & set(eco_shapes)):
    for key in sorted(set(base_shapes[name]) | set(eco_shapes[name])):
        before = collections.Counter(base_shapes[name].get(key, []))
        after = collections.Counter(eco_shapes[name].get(key, []))
        if before != after:
            added = list((after - before).elements())
            removed = list((before - after).elements())
            faults.append(f"cell {name}, layer {layer_label(*key)}: {len(added)} shapes added, {len(removed)} removed"
                          f" ({(added + removed)[0]})")


def describe(key, names, dbu):
    trans = kdb.Trans.from_s(key[1])
    name = names.get(key)
    label = f"{name} ({key[0]})" if name else key[0]
    return f"{label} at ({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f}) um, {key[1].split()[0]}"


instances_compared = 0
for name in sorted(set(base_placements) & set(eco_placements)):
    before, before_names = base_placements[name]
    after, after_names = eco_placements[name]
    instances_compared += sum(before.values())
    for key in sorted((before - after).elements()):
        faults.append(f"in {name}: {describe(key, before_names, base_layout.dbu)}, only in the base GDS")
    for key in sorted((after - before).elements()):
        faults.append(f"in {name}: {describe(key, after_names, eco_layout.dbu)}, only in the ECO GDS")
print(f"GDS: {len(base_shapes)} cells with layers below M1 compared, {instances_compared} placements of them")


# DEF
def section(text, keyword, path):
    match = re.search(rf"^{keyword} (\d+) ;\n(.*?)^END {keyword}$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {keyword} section")
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {keyword} holds {len(statements)} entries, its header says {match.group(1)}")
    return statements


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no units or die area")
    components = {}
    for statement in section(text, "COMPONENTS", path):
        tokens = statement.split()
        if tokens[0] != "-" or len(tokens) < 3:
            fail(f"{path}: cannot read component '{statement[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            entry = (tokens[2], place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        elif "+ UNPLACED" in statement:
            entry = (tokens[2], "UNPLACED", None, None, None)
        else:
            fail(f"{path}: cannot read the placement of component {tokens[1]}")
        components[tokens[1]] = entry
    nets = {}
    for statement in section(text, "NETS", path):
        match = re.match(r"-\s+(\S+)\s*(.*)", statement, re.S)
        if not match:
            fail(f"{path}: cannot read net '{statement[:80]}'")
        body = match.group(2)
        routing = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", body)
        header = body[:routing.start()] if routing else body
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))
        paths = []
        if routing:
            for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body[routing.start():]):
                tokens = piece.split()
                if tokens:
                    paths.append(" ".join(tokens))
        nets[match.group(1)] = (tuple(pins), tuple(sorted(paths)))
    others = {keyword: re.search(rf"^{keyword} \d+ ;\n.*?^END {keyword}$", text, re.S | re.M)
              for keyword in ("PINS", "SPECIALNETS")}
    others = {keyword: match.group(0) if match else None for keyword, match in others.items()}
    return int(units.group(1)), die.group(1), components, nets, others


def path_length(path):
    # One routing statement: a layer, then points, vias, patches and virtual points.
    tokens = re.findall(r"[()]|[^\s()]+", path)
    length = 0
    previous = None
    position = 1
    virtual = False
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            position = end + 1
            if len(values) not in (2, 3):
                continue
            x = previous[0] if values[0] == "*" and previous else int(values[0])
            y = previous[1] if values[1] == "*" and previous else int(values[1])
            if previous and not virtual:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            virtual = False
        elif token == "RECT":
            position = tokens.index(")", position) + 1
        elif token == "VIRTUAL":
            virtual = True
            position += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        else:
            position += 1
    return length


base_units, base_die, base_components, base_nets, base_others = read_def(arguments.base_def)
eco_units, eco_die, eco_components, eco_nets, eco_others = read_def(arguments.eco_def)
if base_units != eco_units:
    fail(f"the DEFs have different units ({base_units}, {eco_units})")
if base_die != eco_die:
    faults.append(f"die area changed from {base_die} to {eco_die}")

# COMPONENTS
fields = ("master", "status", "x", "y", "orientation")
moved = 0
for name in sorted(set(base_components) | set(eco_components)):
    before = base_components.get(name)
    after = eco_components.get(name)
    if before == after:
        continue
    moved += 1
    if before is None:
        faults.append(f"cell {name} ({after[0]}) added at ({after[2]} {after[3]})")
    elif after is None:
        faults.append(f"cell {name} ({before[0]}) removed from ({before[2]} {before[3]})")
    else:
        changes = [f"{field} {old} -> {new}" for field, old, new in zip(fields, before, after) if old != new]
        faults.append(f"cell {name} ({before[0]}): {', '.join(changes)}")
print(f"DEF: {len(base_components)} cells in the base, {len(eco_components)} in the ECO, {moved} differ")

# NETS
rerouted = []
for name in sorted(set(base_nets) | set(eco_nets)):
    before = base_nets.get(name)
    after = eco_nets.get(name)
    if before is not None and after is not None and before[1] == after[1]:
        if before[0] != after[0]:
            rerouted.append((name, "pins changed, wires kept", before, after))
        continue
    if before is None:
        note = "new net"
    elif after is None:
        note = "removed"
    else:
        note = "pins changed" if before[0] != after[0] else "wires only"
    rerouted.append((name, note, before, after))


def routed_length(entry):
    return sum(path_length(path) for path in entry[1]) / base_units if entry else 0.0


print(f"nets whose wires or pins changed: {len(rerouted)} of {len(base_nets)}")
print(f"{'net':<60} {'before um':>10} {'after um':>10}  change")
total_before = total_after = 0.0
for name, note, before, after in rerouted:
    length_before = routed_length(before)
    length_after = routed_length(after)
    total_before += length_before
    total_after += length_after
    print(f"{name:<60} {length_before:>10.2f} {length_after:>10.2f}  {note}")
print(f"routed length of these nets: {total_before:.2f} um before, {total_after:.2f} um after")
print(f"nets rewired: {sum(1 for entry in rerouted if entry[1] != 'wires only')},"
      f" nets with wires moved only: {sum(1 for entry in rerouted if entry[1] == 'wires only')}")
for keyword, label in (("PINS", "port pins"), ("SPECIALNETS", "supply wires")):
    print(f"{label} ({keyword}): {'unchanged' if base_others[keyword] == eco_others[keyword] else 'changed'}")

if faults:
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(f"check_metal_only: {len(faults)} differences outside the metal layers")
print("check_metal_only: PASS, layers below M1 and every cell's master and placement as in the base")
