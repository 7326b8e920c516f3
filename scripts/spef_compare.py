#!/usr/bin/env python3
# Net-by-net comparison of two SPEF files
import argparse
import collections
import csv
import gzip
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
OHM_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
LENGTH_BINS = ((10, "under 10 um"), (50, "10 to 50 um"), (200, "50 to 200 um"), (float("inf"), "over 200 um"))


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Return {net: (total fF, ground fF, coupling fF, resistance ohm, resistors)}."""
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = None
    net = None
    with opened(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()] * 1e3
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * OHM_UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                if cap_scale is None or res_scale is None:
                    sys.exit(f"spef_compare: {path} gives no *C_UNIT or *R_UNIT before its nets")
                name = plain(names.get(words[1], words[1]))
                net = [float(words[2]) * cap_scale, 0.0, 0.0, 0.0, 0]
                nets[name] = net
                section = None
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head in ("*CONN", "*END"):
                section = None
            elif head.startswith("*") and section == "map" and len(words) == 2:
                names[head] = words[1]
            elif head.startswith("*"):
                section = None if section == "map" else section
            elif section == "cap":
                if len(words) == 3:
                    net[1] += float(words[2]) * cap_scale
                elif len(words) == 4:
                    net[2] += float(words[3]) * cap_scale
                else:
                    sys.exit(f"spef_compare: unparsed capacitance line in {path}: {line.strip()}")
            elif section == "res":
                if len(words) != 4:
                    sys.exit(f"spef_compare: unparsed resistance line in {path}: {line.strip()}")
                net[3] += float(words[3]) * res_scale
                net[4] += 1
    if not nets:
        sys.exit(f"spef_compare: no nets in {path}")
    return nets


def read_def_nets(path):
    """Return {net: (use, dominant layer, length um)} from the DEF's NETS section."""
    nets = {}
    units = None
    in_nets = False
    text = []
    with opened(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text.append(line)
    if units is None or not text:
        sys.exit(f"spef_compare: no units or NETS section in {path}")
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for record in "".join(text).split(";"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        name = plain(record.split()[1])
        use_match = re.search(r"\+\s*USE\s+(\w+)", record)
        lengths = collections.Counter()
        for segment in re.split(r"\+\s*ROUTED|\bNEW\b", record)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            previous = None
            for x_text, y_text in point.findall(segment):
                x = previous[0] if x_text == "*" else float(x_text)
                y = previous[1] if y_text == "*" else float(y_text)
                if previous is not None:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
        total = sum(lengths.values())
        layer = lengths.most_common(1)[0][0] if total > 0 else "none"
        nets[name] = (use_match.group(1) if use_match else "SIGNAL", layer, total)
    return nets


def length_bin(length):
    for limit, label in LENGTH_BINS:
        if length < limit:
            return label
    return LENGTH_BINS[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files net by net")
    parser.add_argument("reference", help="SPEF that the other is read against")
    parser.add_argument("other")
    parser.add_argument("--def", dest="def_file", help="routed DEF for each net's use, layer and length")
    parser.add_argument("--percent", type=float, default=10.0)
    parser.add_argument("--femtofarads", type=float, default=2.0)
    parser.add_argument("--nets", nargs="*", default=[], help="nets to print in full")
    parser.add_argument("--csv", help="per-net table")
    args = parser.parse_args()

    # Read both files
    print(f"spef_compare: reading {args.reference}", flush=True)
    reference = read_spef(args.reference)
    print(f"spef_compare: reading {args.other}", flush=True)
    other = read_spef(args.other)
    layout = read_def_nets(args.def_file) if args.def_file else {}
    only_reference = sorted(set(reference) - set(other))
    only_other = sorted(set(other) - set(reference))
    common = sorted(set(reference) & set(other))
    print(f"nets: {len(reference)} and {len(other)}, {len(common)} in both, "
          f"{len(only_reference)} only in the reference, {len(only_other)} only in the other")
    if not common:
        sys.exit("spef_compare: the files share no net")

    # Totals over the block
    for index, label in ((0, "total"), (1, "ground"), (2, "coupling")):
        first = sum(reference[name][index] for name in common)
        second = sum(other[name][index] for name in common)
        print(f"{label} capacitance: {first:.1f} fF and {second:.1f} fF ({100 * (second - first) / first:+.2f}%)"
              if first else f"{label} capacitance: {first:.1f} fF and {second:.1f} fF")
    first = sum(reference[name][3] for name in common)
    second = sum(other[name][3] for name in common)
    print(f"resistance: {first:.0f} ohm and {second:.0f} ohm ({100 * (second - first) / first:+.2f}%)")

    # Nets apart, by use, layer and length
    groups = {"use": collections.Counter(), "layer": collections.Counter(), "length": collections.Counter()}
    totals = {"use": collections.Counter(), "layer": collections.Counter(), "length": collections.Counter()}
    apart = {"percent": 0, "femtofarads": 0, "either": 0, "resistance": 0}
    rows = []
    for name in common:
        first, second = reference[name], other[name]
        delta = second[0] - first[0]
        percent = 100 * delta / first[0] if first[0] else (0.0 if delta == 0 else float("inf"))
        res_percent = 100 * (second[3] - first[3]) / first[3] if first[3] else 0.0
        by_percent = abs(percent) > args.percent
        by_value = abs(delta) > args.femtofarads
        apart["percent"] += by_percent
        apart["femtofarads"] += by_value
        apart["either"] += by_percent or by_value
        apart["resistance"] += abs(res_percent) > args.percent
        use, layer, length = layout.get(name, ("unknown", "unknown", 0.0))
        keys = {"use": use, "layer": layer, "length": length_bin(length) if name in layout else "unknown"}
        for kind, key in keys.items():
            totals[kind][key] += 1
            if by_percent or by_value:
                groups[kind][key] += 1
        rows.append((name, use, layer, f"{length:.1f}", f"{first[0]:.4f}", f"{second[0]:.4f}", f"{percent:.2f}",
                     f"{first[2]:.4f}", f"{second[2]:.4f}", f"{first[3]:.2f}", f"{second[3]:.2f}"))
    print(f"nets apart by more than {args.percent:g}%: {apart['percent']}, by more than {args.femtofarads:g} fF: "
          f"{apart['femtofarads']}, by either: {apart['either']} of {len(common)}")
    print(f"nets whose resistance is apart by more than {args.percent:g}%: {apart['resistance']}")
    for kind in ("use", "layer", "length"):
        if layout or kind == "use":
            for key, count in sorted(totals[kind].items()):
                print(f"  {kind} {key}: {groups[kind][key]} of {count} apart")

    # Named nets in full
    for name in args.nets:
        if name not in reference or name not in other:
            sys.exit(f"spef_compare: net {name} is not in both files")
        for label, values in (("reference", reference[name]), ("other", other[name])):
            print(f"net {name} {label}: total {values[0]:.3f} fF, ground {values[1]:.3f} fF, "
                  f"coupling {values[2]:.3f} fF, resistance {values[3]:.1f} ohm in {values[4]} resistors")
        if name in layout:
            print(f"net {name} layout: {layout[name][0]}, mostly {layout[name][1]}, {layout[name][2]:.1f} um")

    if args.csv:
        with open(args.csv, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["net", "use", "layer", "length_um", "total_ff", "other_total_ff", "percent",
                             "coupling_ff", "other_coupling_ff", "resistance_ohm", "other_resistance_ohm"])
            writer.writerows(rows)
        print(f"spef_compare: table in {args.csv}")


if __name__ == "__main__":
    main()
