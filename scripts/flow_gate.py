#!/usr/bin/env python3
"""Gate of a routed stage: router DRC violations and negative slack."""

import argparse
import pathlib
import re
import sys

TIMING_LINE = re.compile(r"^(\S+): (slow|fast) corner, setup (-?\d+\.\d) ps \(TNS (-?\d+\.\d) ps\), hold (-?\d+\.\d) ps$")


def read_timing(path, stage):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = TIMING_LINE.match(line)
        if not match or match.group(1) != stage:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        corner = match.group(2)
        slacks[f"setup-{corner}"] = float(match.group(3))
        slacks[f"hold-{corner}"] = float(match.group(5))
    if len(slacks) != 4:
        raise ValueError(f"{path} gives {len(slacks) // 2} of the 2 corners")
    return slacks


def read_drc(path):
    violations = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("violation type:"):
            violations += 1
        elif line.strip() and not (line[0].isspace() and violations):
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    return violations


def read_pending(path):
    rows = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, *reason = line.split(None, 1)
            rows[key] = reason[0] if reason else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="stage name, as the timing summary gives it")
    parser.add_argument("--timing", required=True, help="the stage's timing summary")
    parser.add_argument("--drc", required=True, help="the router's DRC report of the stage's routing")
    parser.add_argument("--pending", required=True, help="open items of the project")
    args = parser.parse_args()

    # Read the stage's figures
    try:
        slacks = read_timing(pathlib.Path(args.timing), args.stage)
        violations = read_drc(pathlib.Path(args.drc))
        pending = read_pending(pathlib.Path(args.pending))
    except (OSError, ValueError) as error:
        print(f"flow gate: FAIL, {error}")
        return 1

    # Judge each item, then the rows of this stage that no item needs
    items = [(f"flow-{args.stage}-{name}", f"{slack:.1f} ps", slack < 0) for name, slack in slacks.items()]
    items.append((f"flow-{args.stage}-drc", f"{violations} DRC violation{'' if violations == 1 else 's'}", violations > 0))
    failed = False
    for key, figure, missed in items:
        print(f"FIGURE {key} {figure}")
        if not missed:
            if key in pending:
                print(f"flow gate: FAIL, {key} is met ({figure}) but {args.pending} still lists it")
                failed = True
        elif key not in pending:
            print(f"flow gate: FAIL, {key} misses ({figure}) and {args.pending} does not list it")
            failed = True
        elif not re.search(rf"(^|\s){re.escape(figure)}\b", pending[key]):
            print(f"flow gate: FAIL, {key} misses ({figure}) and {args.pending} lists another figure")
            failed = True
        else:
            print(f"flow gate: {key} misses ({figure}), listed in {args.pending}")
    judged = {item[0] for item in items}
    for key in pending:
        if key.startswith(f"flow-{args.stage}-") and key not in judged:
            print(f"flow gate: FAIL, {args.pending} lists {key}, which this gate does not judge")
            failed = True
    print(f"flow gate: {'FAIL' if failed else 'PASS'} {args.stage}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
