#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import statistics
import sys

CLASSES = [
    ("data", "register D"),
    ("ports", "register D behind an input port"),
    ("scan", "register SI"),
    ("memory", "memory input"),
    ("lane", "lane input"),
    ("output", "output port"),
]
LEVEL_CLASSES = {
    "rro_lane": ["data", "ports", "scan", "output"],
    "rro_top": ["data", "ports", "scan", "memory", "lane", "output"],
}
VIEWS = [("placement", "placement"), ("global_route", "global route"), ("routed", "routed")]

# a repair stops somewhere in this window, so the differences count there
NEAR_PS = (0.0, 30.0)
MATCH_PS = 1.0

# the sign-off's hold items at FF in the functional mode, and its endpoints
# that no class holds
REPORT_ITEMS = {"hold": "hold/func/FF", "output_hold": "output_hold/func/FF"}
UNCLASSED = re.compile(r"^ICG\w*/ENA$")


def fail(message):
    print(f"FAIL  hold_compare: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as file:
            return list(enumerate(file, 1))
    except OSError as error:
        fail(f"can't read {path} ({error.strerror})")


def number(path, line_number, text, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} line {line_number}: can't parse '{line.strip()}'")


def read_flow(path):
    classes = {}
    slacks = {view: {} for view, _ in VIEWS}
    for line_number, line in read_lines(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "class" and fields[1] in dict(CLASSES):
            if fields[2] in classes and classes[fields[2]] != fields[1]:
                fail(f"{path} line {line_number}: {fields[2]} is in classes {classes[fields[2]]} and {fields[1]}")
            classes[fields[2]] = fields[1]
        elif len(fields) == 4 and fields[0] == "slack" and fields[1] in slacks:
            slacks[fields[1]][fields[2]] = number(path, line_number, fields[3], line)
        else:
            fail(f"{path} line {line_number}: can't parse '{line.strip()}'")
    if not classes:
        fail(f"{path}: no classed endpoints")
    for view, title in VIEWS:
        if not slacks[view]:
            fail(f"{path}: no slack in the {title} view")
        for name in slacks[view]:
            if name not in classes:
                fail(f"{path}: {title} slack of {name}, which is in no class")
    return classes, slacks


def read_signoff(path):
    slacks = {}
    masters = {}
    worst = {}
    for line_number, line in read_lines(path):
        fields = line.split()
        if len(fields) == 5 and fields[:2] == ["slack", "signoff"]:
            slacks[fields[2]] = number(path, line_number, fields[3], line)
            masters[fields[2]] = fields[4]
        elif len(fields) == 4 and fields[0] == "worst" and fields[1] in REPORT_ITEMS:
            worst[fields[1]] = (number(path, line_number, fields[2], line), fields[3])
        else:
            fail(f"{path} line {line_number}: can't parse '{line.strip()}'")
    if not slacks:
        fail(f"{path}: no endpoints")
    for kind in REPORT_ITEMS:
        if kind not in worst:
            fail(f"{path}: no worst {kind} line")
    return slacks, masters, worst


def sha256(path):
    try:
        with open(path, "rb") as file:
            return hashlib.sha256(file.read()).hexdigest()
    except OSError as error:
        fail(f"can't read {path} ({error.strerror})")


def read_report(path, level, database):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail(f"can't read {path} ({error.strerror})")
    except ValueError as error:
        fail(f"can't parse {path} ({error})")

    # the sign-off reads the project's build folder, and the two sessions REPORT_DB
    judged = [f"{level}/final/{level}.def"] + (["rro_lane/rro_lane_ff.lib"] if level == "rro_top" else [])
    for name in judged:
        digest = report.get("inputs", {}).get(f"build/{name}")
        if digest != sha256(f"{database}/{name}"):
            fail(f"the sign-off judged another build/{name} than {database}/{name}")

    items = {item["name"]: item for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    found = {}
    for kind, name in REPORT_ITEMS.items():
        if name not in items:
            fail(f"{path}: no slack item {name}")
        match = re.match(r"^(-?[0-9.e+-]+) ns \(.*?\), (\S+) to (\S+)$", items[name]["text"])
        if not match:
            fail(f"{path}: can't parse item {name} '{items[name]['text']}'")
        found[kind] = (float(match.group(1)) * 1000, match.group(3).replace("\\", ""))
    return found


def check_worst(worst, reported):
    lines = []
    for kind, item in REPORT_ITEMS.items():
        slack, endpoint = worst[kind]
        report_slack, report_endpoint = reported[kind]
        if abs(slack - report_slack) > MATCH_PS:
            fail(f"worst {kind} {slack:+.2f} ps at {endpoint}, but the sign-off reports {report_slack:+.2f} ps "
                 f"at {report_endpoint} ({item})")
        where = "the same endpoint" if endpoint == report_endpoint else report_endpoint
        lines.append(f"  {kind.replace('_', ' ')}: {slack:+.2f} ps at {endpoint}, and {report_slack:+.2f} ps "
                     f"at {where} in the sign-off's report ({item}), within {MATCH_PS:.0f} ps")
    return lines


def pair(classes, flow, signoff, masters, missing):
    unclassed = 0
    for name in signoff:
        if name in classes:
            continue
        pin = name.rsplit("/", 1)[-1]
        if UNCLASSED.match(f"{masters[name]}/{pin}"):
            unclassed += 1
        else:
            fail(f"sign-off endpoint {name} ({masters[name]}) is in no class")

    pairs = {}
    for view, title in VIEWS:
        pairs[view] = {}
        for name in set(flow[view]) | {name for name in signoff if name in classes}:
            if name in flow[view] and name in signoff:
                pairs[view][name] = (flow[view][name], signoff[name])
            elif name in missing:
                continue
            elif name in signoff:
                fail(f"{name} has a sign-off slack and none in the {title} view")
            else:
                fail(f"{name} has a slack in the {title} view and none from the sign-off")
    return pairs, unclassed


def table(level, classes, pairs):
    rows = []
    for key, title in CLASSES:
        if key not in LEVEL_CLASSES[level]:
            continue
        members = {name for name, found in classes.items() if found == key}
        for view, view_title in VIEWS:
            found = {name: slacks for name, slacks in pairs[view].items() if name in members}
            if not found:
                fail(f"class {title} has no endpoints in the {view_title} view")
            near = [flow - signoff for flow, signoff in found.values() if NEAR_PS[0] <= flow <= NEAR_PS[1]]
            counted = near or [flow - signoff for flow, signoff in found.values()]
            mark = "" if near else " (all)"
            median = f"{statistics.median(counted):+.1f}{mark}"
            largest = f"{max(counted):+.1f}{mark}"
            rows.append(f"{title:<32} {view_title:<13} {len(found):>9} {len(near):>6} {median:>13} {largest:>13}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_CLASSES))
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--missing", action="append", default=[])
    args = parser.parse_args()

    classes, flow = read_flow(args.flow)
    signoff, masters, worst = read_signoff(args.signoff)
    reported = read_report(args.report, args.level, args.db)
    worst_lines = check_worst(worst, reported)
    pairs, unclassed = pair(classes, flow, signoff, masters, set(args.missing))
    rows = table(args.level, classes, pairs)

    print(f"{args.level}: hold slack at FF in the flow's views less the sign-off's, in ps")
    print(f"Positive is optimism in the flow. Near counts the endpoints whose flow slack lies between "
          f"{NEAR_PS[0]:.0f} and {NEAR_PS[1]:.0f} ps, and the median and largest are taken over them, "
          f"or over all endpoints of the class (all) where none is near.")
    print()
    print(f"{'class':<32} {'view':<13} {'endpoints':>9} {'near':>6} {'median':>13} {'largest':>13}")
    for row in rows:
        print(row)
    print()
    print("Worst endpoints in the session on the sign-off's parasitics:")
    for line in worst_lines:
        print(line)
    print(f"{unclassed} clock gate enables are sign-off endpoints outside the classes.")
    if args.missing:
        print(f"Left out of the pairing: {', '.join(args.missing)}.")
    print("pass  hold_compare")


if __name__ == "__main__":
    main()
