#!/usr/bin/env python3
"""Hand-off constraints of one mode, with the clock arrival of the final layout written out."""

import argparse
import re
import sys

CORNERS = ("SS", "TT", "FF")
MACHINERY = ("clock_tree_built", "at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "{*}$")


def fail(message):
    print(f"handoff sdc: FAIL, {message}")
    sys.exit(1)


def read_arrivals(paths):
    arrivals = {}
    for item in paths:
        corner, path = item.split("=", 1)
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "arrival":
                    clock, pin, early, late = fields[1:5]
                    arrivals[(corner, clock)] = (float(early), float(late), pin)
    return arrivals


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"no end to the block at line {start + 1}")


def drop_comment_above(lines, index):
    while index > 0 and lines[index - 1].lstrip().startswith("#"):
        index -= 1
    return index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--arrival", action="append", required=True, help="CORNER=table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrival)
    with open(args.sdc) as source:
        lines = source.read().rstrip("\n").split("\n")

    # Drop the tree-state default and keep the propagated clocks unconditional
    output = []
    index = 0
    edges = {}
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("if {![info exists ::clock_tree_built]}"):
            end = block_end(lines, index)
            del output[drop_comment_above(output, len(output)):]
            index = end + 1
            if index < len(lines) and not lines[index].strip() and output and not output[-1].strip():
                index += 1
            continue
        if stripped.startswith("if {$::clock_tree_built}"):
            end = block_end(lines, index)
            output.extend(body[4:] if body.startswith("    ") else body for body in lines[index + 1:end])
            index = end + 1
            continue

        # Arrival table in place of the helper
        if re.match(r"source\s+/opt/signoff/sdc\.tcl\s*$", stripped):
            clocks = sorted({clock for _, clock in arrivals})
            output.append("# Arrival of the rising clock edge at the register nearest the mean clock arrival of the final")
            output.append("# layout, early and late, in ps. Set timing_corner to SS, TT or FF before reading this file.")
            output.append("array set clock_arrival {")
            for corner in CORNERS:
                for clock in clocks:
                    if (corner, clock) not in arrivals:
                        fail(f"no arrival of {clock} at {corner}")
                    early, late, _ = arrivals[(corner, clock)]
                    output.append(f"    {corner},{clock} {{{early:.3f} {late:.3f}}}")
            output.append("}")
            output.append("if {![info exists ::timing_corner] || ![info exists clock_arrival($::timing_corner,%s)]} {" % clocks[0])
            output.append('    error "fps_engine constraints: set timing_corner to SS, TT or FF before reading them"')
            output.append("}")
            index += 1
            continue
        match = re.match(r"(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", line)
        if match:
            indent, name, clock = match.groups()
            edges[name] = clock
            output.append(f"{indent}lassign $clock_arrival($::timing_corner,{clock}) {name}_early {name}_late")
            index += 1
            continue

        # Port delays from the arrival
        match = re.match(r"(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$", line)
        if match:
            indent, command, name, side, budget, rest = match.groups()
            if name not in edges:
                fail(f"line {index + 1}: ${name} is no clock arrival")
            arrival = f"${name}_{'late' if side == 'max' else 'early'}"
            sign = "+" if command == "set_input_delay" else "-"
            output.append(f"{indent}{command} -clock {edges[name]} -{side} [expr {{{budget} {sign} {arrival}}}] {rest}")
            index += 1
            continue

        output.append(line)
        index += 1

    # Nothing of the helper or the tree state may stay
    for number, line in enumerate(output, 1):
        if not line.lstrip().startswith("#") and any(word in line for word in MACHINERY):
            fail(f"line {number} of the result still needs the flow: {line.strip()}")
    if not edges:
        fail(f"{args.sdc} places no port delay at the mean clock arrival")

    title = output[0] if output and output[0].startswith("#") else f"# fps_engine {args.mode} mode"
    header = [
        f"{title}, hand-off constraints",
        f"# Written by scripts/handoff_sdc.py from {args.sdc} and the clock arrival of the final layout.",
        "# Do not edit: make handoff writes it again.",
    ]
    body = output[1:] if output and output[0].startswith("#") else output
    with open(args.out, "w") as target:
        target.write("\n".join(header + body) + "\n")
    print(f"handoff sdc: {args.out}, {len(edges)} clock arrivals at {len(CORNERS)} corners")


if __name__ == "__main__":
    main()
