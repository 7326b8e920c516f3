#!/usr/bin/env python3
# Endpoint slack of two readings
import argparse
import sys


def read_table(path):
    table = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"slack_compare: unparsed line in {path}: {line!r}")
            slack = float(fields[1])
            if fields[0] not in table or slack < table[fields[0]][0]:
                table[fields[0]] = (slack, fields[2])
    if not table:
        sys.exit(f"slack_compare: no endpoint in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description="Compare two endpoint slack tables of the path check")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--threshold", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    first, second = read_table(args.first), read_table(args.second)
    common = sorted(set(first) & set(second))
    print(f"endpoints: {len(first)} and {len(second)}, {len(common)} in both")
    if len(common) != len(first) or len(common) != len(second):
        sys.exit("slack_compare: the tables hold different endpoints")

    # Endpoints apart
    differences = sorted((second[name][0] - first[name][0], name) for name in common)
    lower = sum(1 for difference, _ in differences if difference < -args.threshold)
    higher = sum(1 for difference, _ in differences if difference > args.threshold)
    print(f"apart by more than {args.threshold:g} ps: {lower} lower in the second, {higher} higher")
    low, high = differences[0], differences[-1]
    print(f"largest drop {low[0]:+.3f} ps at {low[1]} ({first[low[1]][0]:.3f} to {second[low[1]][0]:.3f})")
    print(f"largest rise {high[0]:+.3f} ps at {high[1]} ({first[high[1]][0]:.3f} to {second[high[1]][0]:.3f})")

    # Worst of each
    worst_first = min(first.items(), key=lambda item: item[1][0])
    worst_second = min(second.items(), key=lambda item: item[1][0])
    print(f"worst {worst_first[1][0]:.3f} ps at {worst_first[0]} and {worst_second[1][0]:.3f} ps at {worst_second[0]}")


if __name__ == "__main__":
    main()
