#!/usr/bin/env python3

import argparse
import csv
import re
import statistics
import sys

TILE_UM = 5.0


def fail(message):
    sys.exit("ir_hot_spots: " + message)


# TILES
# A tile takes the worst drop of the pins in it, and at the top each partition is one tile, the
# worst node on its supply pins. A hot spot lies above the 99th percentile of its rail's tiles
# and above three times their median, and the worst tile is always one (doc/ir_drop.rst).
def read_tiles(folder, rail, supply, scale):
    path = "{}/{}.voltage.csv".format(folder, rail)
    tiles = {}
    worst_pin = {}
    try:
        with open(path) as text:
            for row in csv.DictReader(text):
                volts = float(row["Voltage"])
                drop = (supply - volts if rail == "VDD" else volts) * 1000.0 * scale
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
    return tiles, worst_pin


def hot_spots(tiles):
    drops = sorted(tiles.values())
    median = statistics.median(drops)
    bars = {
        "median": median,
        "p95": drops[int(0.95 * (len(drops) - 1))],
        "p99": drops[int(0.99 * (len(drops) - 1))],
    }
    bars["bar"] = max(bars["p99"], 3 * median)
    hot = sorted(((drop, key) for key, drop in tiles.items() if drop > bars["bar"] or drop == drops[-1]), reverse=True)
    return bars, hot


def tile_name(key):
    return key if isinstance(key, str) else "{:g},{:g}".format(key[0] * TILE_UM, key[1] * TILE_UM)


# EARLIER LISTS
# A committed output of this script keeps, for each rail, the bar and the hot spots of the run
# before its fixes, so that they can be held again after that run's files are gone.
def read_before_list(path, rail):
    bar = None
    hot = []
    expected = None
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        fail("cannot read {}: {}".format(path, error))
    for index, line in enumerate(lines):
        match = re.match(r"^{} before: bar ([0-9.]+), ([0-9]+) hot spots$".format(rail), line)
        if not match:
            continue
        bar = float(match.group(1))
        expected = int(match.group(2))
        for entry in lines[index + 1:index + 1 + expected]:
            spot = re.match(r"^  (\S+) before ([0-9.]+) \((\S+)\) after ", entry)
            if not spot:
                fail("{}: unparsed line '{}'".format(path, entry))
            name = spot.group(1)
            if re.match(r"^[0-9.]+,[0-9.]+$", name):
                x, y = (float(value) for value in name.split(","))
                key = (int(x // TILE_UM), int(y // TILE_UM))
            else:
                key = name
            hot.append((float(spot.group(2)), key, spot.group(3)))
        break
    if bar is None or len(hot) != expected or not hot:
        fail("{} holds no complete {} 'before' list".format(path, rail))
    return bar, hot


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="an IR run's folder, with RAIL.voltage.csv")
parser.add_argument("--before", help="the run before the fixes: its hot spots are held to its own bar")
parser.add_argument("--before-list", help="an earlier output of this script with a 'before' list, whose "
                    "hot spots and bars are held again")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--scale", type=float, default=1.25)
arguments = parser.parse_args()

for rail in ("VDD", "VSS"):
    tiles, worst_pin = read_tiles(arguments.folder, rail, arguments.supply, arguments.scale)
    bars, hot = hot_spots(tiles)
    print("{} tiles {} median {:.3f} p95 {:.3f} p99 {:.3f} 3x_median {:.3f} bar {:.3f} hot_spots {}".format(
        rail, len(tiles), bars["median"], bars["p95"], bars["p99"], 3 * bars["median"], bars["bar"], len(hot)))
    for drop, key in hot:
        print("  {} {:.3f} {}".format(tile_name(key), drop, worst_pin[key]))

    # BEFORE AND AFTER
    # Each hot spot of the run before keeps its tile, and is cleared when its drop in this run
    # lies under the bar of the run before.
    if arguments.before:
        before_tiles, before_pin = read_tiles(arguments.before, rail, arguments.supply, arguments.scale)
        before_bars, before_hot = hot_spots(before_tiles)
        cleared = 0
        print("{} before: bar {:.3f}, {} hot spots".format(rail, before_bars["bar"], len(before_hot)))
        for drop, key in before_hot:
            if key not in tiles:
                fail("{} tile {} of the run before has no pin in this run".format(rail, tile_name(key)))
            after = tiles[key]
            status = "cleared" if after < before_bars["bar"] else "not cleared"
            cleared += status == "cleared"
            print("  {} before {:.3f} ({}) after {:.3f} ({}) {}".format(
                tile_name(key), drop, before_pin[key], after, worst_pin[key], status))
        print("{} cleared {} of {}".format(rail, cleared, len(before_hot)))
    elif arguments.before_list:
        before_bar, before_hot = read_before_list(arguments.before_list, rail)
        cleared = 0
        print("{} before: bar {:.3f}, {} hot spots".format(rail, before_bar, len(before_hot)))
        for drop, key, pin in before_hot:
            if key not in tiles:
                fail("{} tile {} of the run before has no pin in this run".format(rail, tile_name(key)))
            after = tiles[key]
            status = "cleared" if after < before_bar else "not cleared"
            cleared += status == "cleared"
            print("  {} before {:.3f} ({}) after {:.3f} ({}) {}".format(
                tile_name(key), drop, pin, after, worst_pin[key], status))
        print("{} cleared {} of {}".format(rail, cleared, len(before_hot)))
