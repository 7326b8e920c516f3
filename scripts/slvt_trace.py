"""SLVT cells by stage, unit and path class"""

import argparse
import collections
import os
import re
import sys

STAGES = ["3_place", "4_cts", "5_1_grt", "5_2_route", "5_3_eco", "5_4_eco", "5_5_eco", "5_6_eco", "6_final"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_c\d+_")
CLOCK = re.compile(r"^(clkbuf_|clockgate\$|clock_)")
SCAN = re.compile(r"^(scan_enable_tree_|scan_in_buffer|scan_out_buffer|scan_lockup)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
CLASSES = ["broadcast", "stall", "macro read", "argmax", "input ports", "output ports", "other", "no timed path",
           "clock tree and gates", "port buffers"]


def is_slvt(master):
    return master.endswith("_ASAP7_75t_SL")


def read_components(path):
    components = {}
    with open(path) as source:
        inside = False
        pending = ""
        for line in source:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            fields = pending.split()
            pending = ""
            if fields and fields[0] == "-":
                components[fields[1].replace("\\", "")] = fields[2]
    if not components:
        sys.exit(f"slvt trace: FAIL, no components in {path}")
    return components


def function_cell(name, master):
    return not PHYSICAL_ONLY.match(master) and not SPARE.match(name)


def unit_of_name(name):
    """Unit by name alone, or None for logic that synthesis or repair left at the top level."""
    if SPARE.match(name):
        return "spare cells"
    if CLOCK.match(name):
        return "clock tree and gates"
    if SCAN.match(name):
        return "scan enable and scan ports"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if re.match(r"^(FILLER|decap|TAP_|PHY_EDGE)", name):
        return "fill, decap, tap"
    match = re.match(r"^g_lane\[(\d+)\]", name)
    if match:
        return f"lane group {int(match.group(1)) // 4}"
    match = re.match(r"^(u_[a-z_]+)", name)
    if match:
        return match.group(1)
    return None


def read_table(path):
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in source]


def stages(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for spec in arguments.builds:
        build, layout = spec.split("=", 1)

        # Read every stage
        by_stage = {}
        for stage in STAGES:
            path = os.path.join(layout, f"{stage}.def")
            by_stage[stage] = read_components(path)
            print(f"slvt trace: {build} {stage}: {len(by_stage[stage])} components", flush=True)

        # Write each instance's master at each stage
        names = sorted(set().union(*[set(by_stage[stage]) for stage in STAGES]))
        names = [name for name in names if not PHYSICAL_ONLY.match(by_stage["6_final"].get(name, by_stage["3_place"].get(name, "")))]
        with open(os.path.join(arguments.out, f"masters_{build}.tsv"), "w") as out:
            out.write("instance\t" + "\t".join(STAGES) + "\n")
            for name in names:
                out.write(name + "\t" + "\t".join(by_stage[stage].get(name, "-") for stage in STAGES) + "\n")

        # Count SLVT cells and their changes at each stage
        rows = []
        previous = {}
        for stage in STAGES:
            cells = {name: master for name, master in by_stage[stage].items() if function_cell(name, master)}
            slvt = {name for name, master in cells.items() if is_slvt(master)}
            before = {name for name, master in previous.items() if is_slvt(master)}
            new_cells = {name for name in slvt if name not in previous}
            swapped_in = {name for name in slvt if name in previous and name not in before}
            swapped_out = {name for name in before if name in cells and name not in slvt}
            removed = {name for name in before if name not in cells}
            fill = sum(1 for master in by_stage[stage].values() if PHYSICAL_ONLY.match(master) and is_slvt(master))
            rows.append((stage, len(cells), len(slvt), 100.0 * len(slvt) / len(cells), len(new_cells),
                         len(swapped_in), len(swapped_out), len(removed), fill))
            previous = cells
        with open(os.path.join(arguments.out, f"stages_{build}.tsv"), "w") as out:
            out.write("stage\tcells\tslvt\tshare_pct\tnew_slvt\tto_slvt\tfrom_slvt\tslvt_removed\tslvt_fill\n")
            for row in rows:
                out.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.2f}" for value in row) + "\n")

        # Write the swap lists: every SLVT cell of the function, and those chosen at each stage
        # A cell is chosen at the stage after which it is SLVT up to the final database.
        final = by_stage["6_final"]
        chosen = collections.defaultdict(list)
        for name, master in final.items():
            if not function_cell(name, master) or not is_slvt(master) or CLOCK.match(name):
                continue
            stage_chosen = "6_final"
            for stage in reversed(STAGES):
                if is_slvt(by_stage[stage].get(name, "-")):
                    stage_chosen = stage
                else:
                    break
            chosen[stage_chosen].append(name)
            chosen["all"].append(name)
            if stage_chosen.startswith("5_") and stage_chosen not in ("5_1_grt", "5_2_route"):
                chosen["routed"].append(name)
        for key, cells in chosen.items():
            with open(os.path.join(arguments.out, f"swap_{build}_{key}.txt"), "w") as out:
                out.write("\n".join(sorted(cells)) + "\n")
        print(f"slvt trace: {build}: " + ", ".join(f"{key} {len(cells)}" for key, cells in sorted(chosen.items())), flush=True)


def unit_of(name, row):
    """Unit by name, else the unit of the endpoint of the worst path through the cell."""
    unit = unit_of_name(name)
    if unit is not None:
        return unit
    if row is None or row["endpoint"] == "-":
        return "logic on no timed path"
    end = row["endpoint"]
    if "/" not in end:
        return "logic to output ports"
    unit = unit_of_name(end.rsplit("/", 1)[0])
    if unit == "clock tree and gates":
        return "logic to clock gate enables"
    return unit or "logic on no timed path"


def print_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)


def report(arguments):
    powers = dict(spec.split("=", 1) for spec in arguments.power)
    classes = dict(spec.split("=", 1) for spec in arguments.classes)
    builds = list(powers)
    counts = {}
    for build in builds:

        # Read the final masters, sign-off's power and the class table
        masters = {}
        for row in read_table(os.path.join(arguments.out, f"masters_{build}.tsv")):
            masters[row["instance"]] = (row["6_final"], next((stage for stage in reversed(STAGES)
                                         if not is_slvt(row[stage])), None))
        power = {row["instance"]: float(row["total_w"]) * 1e3 for row in read_table(powers[build])}
        marks = {row["instance"]: row for row in read_table(classes[build])}

        # Sort every SLVT cell into its unit, class and stage
        table = collections.defaultdict(lambda: [0, 0.0])
        for name, (master, last_other) in masters.items():
            if master == "-" or not is_slvt(master) or PHYSICAL_ONLY.match(master):
                continue
            if name not in power:
                sys.exit(f"slvt trace: FAIL, {name} is not in sign-off's power table of {build}")
            row = marks.get(name)
            if row is None:
                sys.exit(f"slvt trace: FAIL, {name} is not in the class table of {build}")
            label = row["class"]
            unit = unit_of(name, row)
            if unit_of_name(name) in ("spare cells", "clock tree and gates", "scan enable and scan ports", "port buffers"):
                label = unit
            index = STAGES.index(last_other) + 1 if last_other else 0
            stage = STAGES[index] if index < len(STAGES) else "6_final"
            for key in (("unit", unit), ("class", label), ("stage", stage), ("class stage", label, stage)):
                entry = table[key]
                entry[0] += 1
                entry[1] += power[name]
        counts[build] = table

    # Print the tables, one column pair a build
    for kind in ("unit", "class", "stage"):
        keys = sorted({key[1] for table in counts.values() for key in table if key[0] == kind},
                      key=lambda key: (STAGES + CLASSES).index(key) if key in STAGES + CLASSES else 99)
        if kind == "unit":
            keys = sorted(keys)
        rows = []
        for key in keys:
            row = [key]
            for build in builds:
                count, mw = counts[build].get((kind, key), [0, 0.0])
                row += [count, f"{mw:.3f}"]
            rows.append(row)
        totals = ["total"]
        for build in builds:
            entries = [entry for key, entry in counts[build].items() if key[0] == kind]
            totals += [sum(entry[0] for entry in entries), f"{sum(entry[1] for entry in entries):.3f}"]
        rows.append(totals)
        header = [kind] + [f"{build} {what}" for build in builds for what in ("cells", "mW")]
        print_table(f"SLVT cells by {kind}", header, rows)

    # Print class against stage of the last build
    build = builds[-1]
    stages_used = [stage for stage in STAGES if any(key[0] == "stage" and key[1] == stage for key in counts[build])]
    labels = sorted({key[1] for key in counts[build] if key[0] == "class"},
                    key=lambda key: CLASSES.index(key) if key in CLASSES else 99)
    rows = [[label] + [counts[build].get(("class stage", label, stage), [0])[0] for stage in stages_used]
            for label in labels]
    print_table(f"SLVT cells of {build} by class and by the stage that chose them", ["class"] + stages_used, rows)

    # Print the setup and power of the swapped sets
    if arguments.swaps:
        rows = [[row[key] for key in row] for row in read_table(arguments.swaps)]
        print_table("Setup at SS with the cells at LVT (ps)", list(read_table(arguments.swaps)[0]), rows)
    if arguments.swap_power:
        rows = [[row[key] for key in row] for row in read_table(arguments.swap_power)]
        print_table("Workload power at TT with the cells at LVT (mW)", list(read_table(arguments.swap_power)[0]), rows)


def main():
    parser = argparse.ArgumentParser(description="SLVT cells by stage, unit and path class")
    commands = parser.add_subparsers(dest="command", required=True)
    stage_parser = commands.add_parser("stages", help="masters of every stage DEF, and the lists that slvt_swap.tcl swaps")
    stage_parser.add_argument("--out", required=True)
    stage_parser.add_argument("builds", nargs="+")
    report_parser = commands.add_parser("report", help="tables by unit, class and stage, with sign-off's power")
    report_parser.add_argument("--out", required=True)
    report_parser.add_argument("--power", nargs="+", required=True)
    report_parser.add_argument("--classes", nargs="+", required=True)
    report_parser.add_argument("--swaps")
    report_parser.add_argument("--swap-power")
    arguments = parser.parse_args()
    if arguments.command == "stages":
        stages(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
