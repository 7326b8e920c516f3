#!/usr/bin/env python3
"""Repair audit of the layout: every repair change lies on a failing path."""

import argparse
import pathlib
import sys

STAGES = ["5_1_grt", "5_3_eco", "5_4_eco", "5_5_eco", "5_6_eco"]
ROUNDING = 0.05


def read_stage(path):
    changes = []
    summaries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 10 and words[2] == "summary":
            summaries.append((words[1], int(words[3]), int(words[5]), float(words[8]), float(words[9])))
        elif len(words) == 8 and words[7] in ("failing", "beside", "met"):
            stage, part, kind, name, master, setup, hold, verdict = words
            changes.append((part, kind, name, master, float(setup), float(hold), verdict))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    return changes, summaries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="reports folder of the layout")
    parser.add_argument("--list", help="file that gets every change that met its margins")
    args = parser.parse_args()

    reports = pathlib.Path(args.reports)
    failed = False
    total = 0
    total_beside = 0
    beyond = []
    for stage in STAGES:
        # The last functional pass may run in rounds, each with a file of its own
        paths = sorted(reports.glob(f"repair_audit_{stage}.txt")) + sorted(reports.glob(f"repair_audit_{stage}_*.txt"))
        if not paths:
            print(f"repair audit: FAIL, no audit of stage {stage} in {reports}")
            failed = True
            continue
        changes = []
        summaries = []
        try:
            for path in paths:
                path_changes, path_summaries = read_stage(path)
                if len(path_summaries) != 2:
                    raise ValueError(f"{path} has {len(path_summaries)} summary lines, not 2")
                changes += path_changes
                summaries += path_summaries
        except ValueError as error:
            print(f"repair audit: FAIL, {error}")
            failed = True
            continue
        counted = sum(summary[1] for summary in summaries)
        margins = {summary[0]: (summary[3], summary[4]) for summary in summaries}
        met = []
        for change in changes:
            setup_margin, hold_limit = margins.get(change[0], (None, None))
            if setup_margin is None:
                print(f"repair audit: FAIL, stage {stage} lists a change of part {change[0]}, which has no summary")
                failed = True
                continue
            # The file gives slacks to 0.1 ps, so a slack within 0.05 ps of a margin may read either way
            surely_under = change[4] < setup_margin - ROUNDING or change[5] < hold_limit - ROUNDING
            surely_over = change[4] >= setup_margin + ROUNDING and change[5] >= hold_limit + ROUNDING
            if (surely_under and change[6] != "failing") or (surely_over and change[6] == "failing"):
                print(f"repair audit: FAIL, stage {stage} calls {change[2]} {change[6]}, but its slacks say otherwise")
                failed = True
            if change[6] == "met":
                met.append(change)
        if counted != len(changes):
            print(f"repair audit: FAIL, stage {stage} lists {len(changes)} changes against {counted} in its summaries")
            failed = True
            continue
        kinds = {}
        for change in changes:
            kinds[change[1]] = kinds.get(change[1], 0) + 1
        shown = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"
        beside = sum(1 for change in changes if change[6] == "beside")
        print(f"repair audit: {stage}: {len(changes)} changes ({shown}), {beside} beside failing paths,"
              f" {len(met)} on paths that met their margins")
        total_beside += beside
        total += len(changes)
        beyond.extend((stage,) + change for change in met)

    for item in beyond[:20]:
        stage, part, kind, name, master, setup, hold, _ = item
        print(f"  {stage} {part}: {kind} {name} ({master}), setup {setup:.1f} ps, hold {hold:.1f} ps before")
    if args.list:
        with open(args.list, "w") as out:
            for item in beyond:
                out.write(" ".join(str(word) for word in item) + "\n")
    print(f"FIGURE repair_changes {total}")
    print(f"FIGURE repair_changes_beside_failing_paths {total_beside}")
    print(f"FIGURE repair_changes_on_met_paths {len(beyond)}")
    if beyond:
        print(f"repair audit: FAIL, {len(beyond)} changes on paths that met their margins")
        failed = True
    if failed:
        return 1
    print("repair audit: PASS, every change lies on or beside a path that failed its margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
