#!/usr/bin/env python3
"""Hand-off constraints and timing views against the block's own timing."""

import argparse
import hashlib
import json
import math
import re
import sys

CLOCKS = ("clk", "ring_clk")
HELPER_WORDS = ("source", "read_sdc", "include", "/opt/signoff", "at_mean_arrival", "mean_clock_arrival",
                "clock_tree_built", "::env(")


def read_table(path):
    table = {"worst": {}, "ports": {}}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("mode", "corner"):
                table[fields[0]] = fields[1]
            elif fields[0] == "worst":
                table["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "port":
                name, direction, setup, hold = fields[1:5]
                clocks = fields[5].split(",") if len(fields) > 5 and fields[5] != "-" else []
                table["ports"][name] = (direction, slack(setup), slack(hold), clocks)
    if "setup" not in table["worst"] or not table["ports"]:
        raise SystemExit(f"check views: FAIL, {path} holds no slack table")
    return table


def slack(text):
    return math.inf if text.upper() in ("INF", "INFINITY") else float(text)


def differ(first, second, tolerance):
    if math.isinf(first) or math.isinf(second):
        return first != second
    return abs(first - second) > tolerance


def show(value):
    return "INF" if math.isinf(value) else f"{value:.2f}"


def compare_ports(label, reference, first, second, names, tolerance, failures):
    largest = (0.0, "")
    for name in names:
        for index, side in ((1, "setup"), (2, "hold")):
            one, other = first["ports"][name][index], second["ports"][name][index]
            if differ(one, other, tolerance):
                failures.append(f"{name} {side} slack {show(one)} ps {label}, {show(other)} ps {reference}")
            if not math.isinf(one) and not math.isinf(other) and abs(one - other) > largest[0]:
                largest = (abs(one - other), f"{name} {side}")
    return largest


def check_sdc(args):
    failures = []

    # The file stands alone
    with open(args.sdc) as source:
        for number, line in enumerate(source, 1):
            code = line.split("#", 1)[0]
            if any(re.search(r"(^|[\s\[;])" + re.escape(word), code) for word in HELPER_WORDS):
                failures.append(f"{args.sdc}:{number} needs another file or the flow: {line.strip()}")

    # Same slack as under the committed constraints
    handoff = read_table(args.handoff)
    committed = read_table(args.committed)
    mode, corner = committed.get("mode"), committed.get("corner")
    for side in ("setup", "hold"):
        if differ(handoff["worst"][side], committed["worst"][side], args.tolerance):
            failures.append(f"worst {side} {handoff['worst'][side]:.4f} ps, {committed['worst'][side]:.4f} ps under the committed constraints")
    if set(handoff["ports"]) != set(committed["ports"]):
        failures.append("the two sessions see other ports")
    names = sorted(set(handoff["ports"]) & set(committed["ports"]))
    for name in names:
        if handoff["ports"][name][3] != committed["ports"][name][3]:
            failures.append(f"{name} counts from {handoff['ports'][name][3]}, under the committed constraints from {committed['ports'][name][3]}")
    largest = compare_ports("under the hand-off constraints", "under the committed ones", handoff, committed, names,
                            args.tolerance, failures)
    print(f"check sdc: {mode} at {corner}, worst setup {handoff['worst']['setup']:.3f} ps "
          f"(committed {committed['worst']['setup']:.3f}), hold {handoff['worst']['hold']:.3f} ps "
          f"(committed {committed['worst']['hold']:.3f}), {len(names)} ports, largest port difference "
          f"{largest[0]:.4f} ps {largest[1]}")

    # Same worst slack as the sign-off run of this layout
    if args.signoff_report:
        with open(args.signoff_report) as source:
            report = json.load(source)
        with open(args.final_def, "rb") as source:
            digest = hashlib.sha256(source.read()).hexdigest()
        if digest not in report.get("inputs", {}).values():
            failures.append(f"{args.signoff_report} is of another layout than {args.final_def}")
        else:
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in report.get("figures", {}):
                    failures.append(f"{args.signoff_report} has no figure {key}")
                    continue
                signoff = 1000 * report["figures"][key]
                if differ(handoff["worst"][side], signoff, args.tolerance):
                    failures.append(f"worst {side} {handoff['worst'][side]:.3f} ps, sign-off {signoff:.3f} ps")
                print(f"check sdc: sign-off {key} {signoff:.3f} ps, hand-off {handoff['worst'][side]:.3f} ps")

    print(f"FIGURE {mode}_{corner} setup {handoff['worst']['setup']:.2f} hold {handoff['worst']['hold']:.2f} ps")
    return failures


def read_liberty(path):
    pins = {}
    stack = []
    pin = None
    arc = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
            if match:
                pin = {"direction": None, "clock": False, "arcs": []}
                pins[match.group(1)] = pin
                stack.append("pin")
                continue
            if re.match(r"timing\s*\(\s*\)\s*\{", stripped):
                arc = {}
                stack.append("timing")
                continue
            opened = stripped.count("{")
            closed = stripped.count("}")
            for _ in range(opened):
                stack.append("group")
            for _ in range(closed):
                kind = stack.pop() if stack else None
                if kind == "timing" and pin is not None:
                    pin["arcs"].append((arc.get("related_pin"), arc.get("timing_type")))
                    arc = None
                elif kind == "pin":
                    pin = None
            match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if match and pin is not None:
                key, value = match.groups()
                if arc is not None and key in ("related_pin", "timing_type"):
                    arc[key] = value
                elif arc is None and key == "direction":
                    pin["direction"] = value
                elif arc is None and key == "clock" and value == "true":
                    pin["clock"] = True
    return pins


def check_read(args):
    failures = []

    # A clean read of the views
    with open(args.log) as source:
        for line in source:
            if re.search(r"\[ERROR|^Error", line):
                failures.append(f"the session reports: {line.strip()}")
            elif "[WARNING" in line and ("fps_engine" in line or args.view in line):
                failures.append(f"the session warns about the views: {line.strip()}")

    # Arcs of every port against one of the two clocks
    pins = read_liberty(args.view)
    view = read_table(args.through_view)
    block = read_table(args.block)
    corner = block.get("corner")
    if set(pins) != set(block["ports"]):
        failures.append(f"the view's pins and the block's ports differ: {sorted(set(pins) ^ set(block['ports']))[:6]}")
    without = []
    for name, pin in sorted(pins.items()):
        if pin["clock"]:
            continue
        related = {related for related, kind in pin["arcs"] if related in CLOCKS}
        if name in block["ports"]:
            direction, setup, hold, clocks = block["ports"][name]
            if not related:
                if direction == "output" and math.isinf(setup) and math.isinf(hold):
                    without.append(name)
                else:
                    failures.append(f"{name} has no arc against {' or '.join(CLOCKS)}")
            elif clocks and not set(clocks) <= related:
                failures.append(f"{name} has arcs against {sorted(related)}, its port delays count from {clocks}")

    # Port slack through the view against the block's
    budgeted = sorted(name for name, port in block["ports"].items() if port[3] and name in view["ports"])
    largest = compare_ports(f"through the view at {corner}", "in the block", view, block, budgeted, args.tolerance, failures)
    print(f"check read: {len(pins)} pins in the view, {len(without)} constant outputs without arcs, "
          f"{len(budgeted)} ports with budgets, largest difference to the block {largest[0]:.2f} ps {largest[1]}")
    print(f"FIGURE {corner} {len(budgeted)} ports within {largest[0]:.2f} ps")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=("sdc", "read"))
    parser.add_argument("--sdc")
    parser.add_argument("--handoff")
    parser.add_argument("--committed")
    parser.add_argument("--signoff-report")
    parser.add_argument("--final-def")
    parser.add_argument("--log")
    parser.add_argument("--view")
    parser.add_argument("--through-view")
    parser.add_argument("--block")
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    failures = check_sdc(args) if args.what == "sdc" else check_read(args)
    for failure in failures[:30]:
        print(f"check {args.what}: FAIL, {failure}")
    if len(failures) > 30:
        print(f"check {args.what}: FAIL, {len(failures) - 30} more")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
