import argparse
import hashlib
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="folder of the timing sessions' results")
parser.add_argument("--signoff", required=True, help="the sign-off report of the top")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--input", nargs="*", default=[], help="NAME=FILE: a sign-off input and its hand-off copy")
parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
arguments = parser.parse_args()

corner_tags = {"slow": "SS", "typical": "TT", "fast": "FF"}
checks = ("setup", "hold", "output_setup", "output_hold")


def session(kind, mode, corner):
    path = f"{arguments.reports}/{kind}_{mode}_{corner}.txt"
    with open(path) as file:
        text = file.read().strip()
    number = r"(-?[0-9.]+)"
    found = re.fullmatch(rf"{mode} {corner} " + " ".join(f"{check}_ps {number}" for check in checks), text)
    if not found:
        sys.exit(f"handoff compare: cannot read {path}: {text!r}")
    return dict(zip(checks, (float(value) for value in found.groups())))


with open(arguments.signoff) as file:
    report = json.load(file)

# SIGNED-OFF INPUTS
for pair in arguments.input:
    name, path = pair.split("=", 1)
    if name not in report["inputs"]:
        sys.exit(f"handoff compare: {arguments.signoff} names no input {name}")
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != report["inputs"][name]:
        sys.exit(f"handoff compare: {path} is not the {name} that {arguments.signoff} judged")

# SIGN-OFF FIGURES
# The worst setup and hold of a mode and corner are figures of the report; the worst at the
# output ports is the first number of the slack check's item.
figures = report["figures"]
items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}


def signoff(check, mode, tag):
    if check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{tag}_ns"
        if key not in figures:
            sys.exit(f"handoff compare: {arguments.signoff} has no figure {key}")
        return 1000.0 * figures[key]
    name = f"{check}/{mode}/{tag}"
    found = re.match(r"(-?[0-9.]+) ns", items.get(name, ""))
    if not found:
        sys.exit(f"handoff compare: {arguments.signoff} has no slack item {name}")
    return 1000.0 * float(found[1])


# SLACK TABLES
# The hand-off constraints must time as the project's own do in the same session: a worse figure
# can come only from the outside clocks' missing reconvergence credit, a better one is a fault.
# The sign-off figures come from another timer and extraction, and are compared, not judged.
faults = []
tables = {"worst slack (ps)": ("setup", "hold"), "worst slack at the output ports (ps)": ("output_setup", "output_hold")}
for title, pair in tables.items():
    heading = ["mode", "corner"]
    for check in pair:
        label = check.replace("output_", "")
        heading += [f"{label}, hand-off", f"{label}, project", f"{label}, sign-off"]
    rows = [heading]
    for mode in arguments.modes:
        for corner in arguments.corners:
            tag = corner_tags[corner]
            handoff = session("handoff", mode, corner)
            project = session("project", mode, corner)
            row = [mode, tag]
            for check in pair:
                if handoff[check] > project[check] + arguments.tolerance:
                    faults.append(f"{mode} {tag} {check}: {handoff[check]:.1f} ps with the hand-off constraints, "
                                  f"{project[check]:.1f} ps with the project's")
                row += [f"{value:.1f}" for value in (handoff[check], project[check], signoff(check, mode, tag))]
            rows.append(row)
    print(f".. list-table:: {title[0].upper()}{title[1:]}")
    print("   :header-rows: 1")
    print()
    for row in rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()
if faults:
    sys.exit("handoff compare: " + "; ".join(sorted(set(faults))))
