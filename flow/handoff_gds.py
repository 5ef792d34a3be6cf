import argparse
import sys

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--partitions", type=int, required=True)
arguments = parser.parse_args()

layout = klayout.db.Layout()
layout.read(arguments.gds)
top_cells = layout.top_cells()
print(f"gds {arguments.gds}: {layout.cells()} cells, top cells {', '.join(cell.name for cell in top_cells)}")

# TOP AND PARTITIONS
faults = []
if [cell.name for cell in top_cells] != [arguments.top]:
    faults.append(f"top cells are {[cell.name for cell in top_cells]}, expected only {arguments.top}")
top = layout.cell(arguments.top)
partition = layout.cell(arguments.partition)
if top is None or partition is None:
    sys.exit(f"handoff gds: no cell {arguments.top if top is None else arguments.partition}")
placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == partition.cell_index())
print(f"gds {arguments.top}: {placed} instances of {arguments.partition}, {top.child_instances()} child instances in all")
if placed != arguments.partitions:
    faults.append(f"{placed} instances of {arguments.partition}, expected {arguments.partitions}")

# A partition without layout would be a black box in the merged file.
layers = [layer for layer in layout.layer_indexes() if not partition.begin_shapes_rec(layer).at_end()]
print(f"gds {arguments.partition}: shapes on {len(layers)} layers, {len(list(partition.each_child_cell()))} child cells")
if not layers:
    faults.append(f"{arguments.partition} holds no shapes")

if faults:
    sys.exit("handoff gds: " + "; ".join(faults))
