#!/usr/bin/env python3

import argparse
import csv
import statistics
import sys

TILE_UM = 5.0


def fail(message):
    sys.exit("ir_hot_spots: " + message)


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="an IR run's folder, with RAIL.voltage.csv")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--scale", type=float, default=1.25)
arguments = parser.parse_args()

# TILES
# A tile takes the worst drop of the pins in it, and at the top each partition is one tile, the
# worst node on its supply pins. A hot spot lies above the 99th percentile of its rail's tiles
# and above three times their median, and the worst tile is always one (doc/ir_drop.rst).
for rail in ("VDD", "VSS"):
    path = "{}/{}.voltage.csv".format(arguments.folder, rail)
    tiles = {}
    worst_pin = {}
    try:
        with open(path) as text:
            for row in csv.DictReader(text):
                volts = float(row["Voltage"])
                drop = (arguments.supply - volts if rail == "VDD" else volts) * 1000.0 * arguments.scale
                name = row["Instance"]
                if name.startswith("gen_part"):
                    key = name
                else:
                    key = (int(float(row["X location"]) // TILE_UM), int(float(row["Y location"]) // TILE_UM))
                if drop > tiles.get(key, -1.0):
                    tiles[key] = drop
                    worst_pin[key] = name
    except (OSError, KeyError, ValueError) as error:
        fail("cannot read {}: {}".format(path, error))
    if not tiles:
        fail("no node in " + path)

    # BAR
    drops = sorted(tiles.values())
    median = statistics.median(drops)
    percentile_95 = drops[int(0.95 * (len(drops) - 1))]
    percentile_99 = drops[int(0.99 * (len(drops) - 1))]
    bar = max(percentile_99, 3 * median)
    hot = sorted(((drop, key) for key, drop in tiles.items() if drop > bar or drop == drops[-1]), reverse=True)
    print("{} tiles {} median {:.3f} p95 {:.3f} p99 {:.3f} 3x_median {:.3f} bar {:.3f} hot_spots {}".format(
        rail, len(drops), median, percentile_95, percentile_99, 3 * median, bar, len(hot)))
    for drop, key in hot:
        where = key if isinstance(key, str) else "{:g},{:g}".format(key[0] * TILE_UM, key[1] * TILE_UM)
        print("  {} {:.3f} {}".format(where, drop, worst_pin[key]))
