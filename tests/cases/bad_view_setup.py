#!/usr/bin/env python3
import argparse
import re
import sys


def shift_row(row, shift):
    numbers = [float(value) + shift for value in row.group(1).split(",")]
    return '"' + ",".join(f"{value:.2f}" for value in numbers) + '"'


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a partition's timing view with the setup arcs of one input pin moved.")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ps added to every setup value")
    parser.add_argument("view")
    parser.add_argument("bad_view")
    arguments = parser.parse_args()

    lines = open(arguments.view).read().split("\n")
    pin_start = f'    pin("{arguments.pin}") {{'
    if lines.count(pin_start) != 1:
        sys.exit(f"bad view: pin {arguments.pin} found {lines.count(pin_start)} times")

    # SETUP TABLES OF THE PIN
    index = lines.index(pin_start) + 1
    in_setup = False
    in_values = False
    changed = 0
    while lines[index] != "    }":
        line = lines[index]
        if line.strip() == "timing() {":
            in_setup = False
        elif re.match(r"\s*timing_type : setup_(rising|falling);", line):
            in_setup = True
        if in_setup and "values(" in line:
            in_values = True
        if in_values:
            lines[index] = re.sub(r'"([-0-9.,e]+)"', lambda row: shift_row(row, arguments.shift), line)
            changed += 1
            if line.rstrip().endswith(");"):
                in_values = False
        index += 1
    if not changed:
        sys.exit(f"bad view: pin {arguments.pin} has no setup arc")

    open(arguments.bad_view, "w").write("\n".join(lines))
    print(f"bad view: {changed} rows of setup values of {arguments.pin} moved by {arguments.shift:+.1f} ps")


if __name__ == "__main__":
    main()
