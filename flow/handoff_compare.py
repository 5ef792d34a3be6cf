import argparse
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="folder of the timing sessions' results")
parser.add_argument("--signoff", required=True, help="the sign-off report of the top")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--input", nargs="*", default=[], help="NAME=FILE: a sign-off input and its hand-off copy")
parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
arguments = parser.parse_args()

corner_tags = {"slow": "SS", "typical": "TT", "fast": "FF"}
groups = ("all", "outputs", "stream_in", "stream_out", "axi", "scan", "jtag", "resets")
checks = ("setup", "hold")
signoff_checks = {"max": "setup", "min": "hold"}


# GROUPING
# Each row is the worst path of one endpoint. A row belongs to the group of its endpoint when
# that is an output port (and to the outputs), and to the group of its startpoint when that is
# an input port. Clock ports belong to no group.
def group_worst(rows, port_group, where):
    worst = {}
    for check, slack, endpoint, startpoint in rows:
        members = ["all"]
        if endpoint in port_group:
            members += ["outputs", port_group[endpoint]]
        if startpoint in port_group:
            members.append(port_group[startpoint])
        for group in members:
            if group == "clock":
                continue
            if group not in groups:
                sys.exit(f"handoff compare: {where} has a port of unknown group {group}")
            if (group, check) not in worst or slack < worst[(group, check)][0]:
                worst[(group, check)] = (slack, startpoint, endpoint)
    return worst


# HAND-OFF SESSION
# Lines MODE CORNER port NAME GROUP, one for every port, and MODE CORNER CHECK SLACK ENDPOINT
# STARTPOINT, one for every endpoint's worst path.
def handoff_session(mode, corner):
    path = f"{arguments.reports}/handoff_{mode}_{corner}.txt"
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        sys.exit(f"handoff compare: cannot read {path}: {error}")
    port_group = {}
    rows = []
    for line in lines:
        fields = line.split()
        if fields[:2] != [mode, corner]:
            sys.exit(f"handoff compare: unexpected line in {path}: {line!r}")
        if len(fields) == 5 and fields[2] == "port":
            port_group[fields[3]] = fields[4]
        elif len(fields) == 6 and fields[2] in checks and re.fullmatch(r"-?[0-9]+\.[0-9]+", fields[3]):
            rows.append((fields[2], float(fields[3]), fields[4], fields[5]))
        else:
            sys.exit(f"handoff compare: cannot read line of {path}: {line!r}")
    for check in checks:
        if not any(row[0] == check for row in rows):
            sys.exit(f"handoff compare: {path} has no {check} path")
    return port_group, rows


# SIGN-OFF TABLE
# Sign-off's own table of endpoints (timing/MODE/CORNER/sta.tsv beside its report) has a row
# for the worst path of each endpoint: slack, side, check, whether the endpoint is a port, slack
# in ns, endpoint and startpoint. Recovery and removal rows count with setup and hold, as they do
# in the hand-off session. A port that the hand-off session does not know fails.
def signoff_table(mode, tag, port_group):
    path = f"{signoff_timing}/{mode}/{tag}/sta.tsv"
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        sys.exit(f"handoff compare: cannot read {path}: {error}")
    rows = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in signoff_checks or fields[3] not in ("0", "1") \
                or not re.fullmatch(r"-?[0-9]+\.[0-9]+", fields[4]):
            sys.exit(f"handoff compare: cannot read line of {path}: {line!r}")
        endpoint, startpoint = fields[5], fields[6]
        if fields[3] == "1" and endpoint not in port_group:
            sys.exit(f"handoff compare: {path} ends at port {endpoint}, which the hand-off session lacks")
        if "/" not in startpoint and startpoint not in port_group:
            sys.exit(f"handoff compare: {path} starts at port {startpoint}, which the hand-off session lacks")
        rows.append((signoff_checks[fields[1]], 1000.0 * float(fields[4]), endpoint, startpoint))
    for check in checks:
        if not any(row[0] == check for row in rows):
            sys.exit(f"handoff compare: {path} has no {check} row")
    return rows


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
    print(f"- ``{path}`` is the ``{name}`` of the sign-off report")
if arguments.input:
    print()

# SIGN-OFF FIGURES
# The worst setup and hold of a mode and corner are figures of the report, and must be there.
# Every other group takes its worst from the table of endpoints.
figures = report["figures"]
signoff_timing = os.path.join(os.path.dirname(arguments.signoff), "timing")


def signoff_figure(check, mode, tag):
    key = f"{check}_slack_{mode}_{tag}_ns"
    if key not in figures:
        sys.exit(f"handoff compare: {arguments.signoff} has no figure {key}")
    return 1000.0 * figures[key]


# SLACK TABLE
# A difference over the tolerance either way fails, as does a figure that one side has and the
# other lacks.
faults = []
heading = ["mode", "corner", "group"]
for check in checks:
    heading += [f"{check}, hand-off", f"{check}, sign-off", f"{check}, difference"]
rows = [heading]
for mode in arguments.modes:
    for corner in arguments.corners:
        tag = corner_tags[corner]
        port_group, handoff_rows = handoff_session(mode, corner)
        ours = group_worst(handoff_rows, port_group, f"handoff_{mode}_{corner}.txt")
        theirs = group_worst(signoff_table(mode, tag, port_group), port_group, f"sign-off {mode} {tag}")
        for group in groups:
            row = [mode, tag, group]
            for check in checks:
                own = ours.get((group, check))
                own = None if own is None else own[0]
                if group == "all":
                    reference = signoff_figure(check, mode, tag)
                else:
                    reference = theirs.get((group, check))
                    reference = None if reference is None else reference[0]
                if own is None and reference is None:
                    row += ["none", "none", ""]
                    continue
                if own is None or reference is None:
                    faults.append(f"{mode} {tag} {group} {check}: a figure on one side only")
                    row += ["none" if own is None else f"{own:.1f}", "none" if reference is None else f"{reference:.1f}", "missing"]
                    continue
                difference = own - reference
                if abs(difference) > arguments.tolerance:
                    faults.append(f"{mode} {tag} {group} {check}: {own:.1f} ps against {reference:.1f} ps")
                row += [f"{own:.1f}", f"{reference:.1f}", f"{difference:+.1f}"]
            rows.append(row)

print(".. list-table:: Worst slack (ps), hand-off constraints against sign-off")
print("   :header-rows: 1")
print()
for row in rows:
    print(f"   * - {row[0]}")
    for cell in row[1:]:
        print(f"     - {cell}")
print()
print("The worst setup and hold (all) are the sign-off report's figures. Every other group is the")
print("worst over the endpoints of sign-off's own table (timing/MODE/CORNER/sta.tsv), which has the")
print("worst path of each endpoint, and the hand-off side is timed the same way. An output group")
print("takes the endpoints at its ports, and an input group the endpoints whose worst path starts")
print("at one of its ports, so a port whose paths are never an endpoint's worst has no figure.")
print()
if faults:
    print(f"handoff compare: {len(faults)} differences over {arguments.tolerance} ps or missing", file=sys.stderr)
    sys.exit("handoff compare: " + "; ".join(faults))
