#!/usr/bin/env python3
# Outline, utilization and threshold mix
"""Usage: layout_figures.py CHECK --def DEF --lef LEF... [--netlist NETLIST]

CHECK is outline, utilization or slvt. Each prints its figure and exits 1 on a miss. The final
utilization counts the spare cells (named spare_*) and their tie cells as placed area; the starting
utilization is the synthesized netlist's, which has none. The SLVT share is judged on the
function's cells alone and also printed with the spares counted.
"""
import argparse
import re
import sys

ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
SLVT_LIMIT = 35.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_c\d+_")


def read_sizes(lef_files):
    """Width and height of every LEF macro, in um."""
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die box, row box and placed components of a DEF, in um."""
    units = 1000.0
    die = None
    rows = []
    components = []
    in_components = False
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                rows.append(line)
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                components.append((words[1], words[2]))
    return units, die, rows, components


def row_box(rows, units, sizes):
    """Bounding box of the standard cell rows, which is the core."""
    x_min = y_min = float("inf")
    x_max = y_max = float("-inf")
    for line in rows:
        words = line.split()
        site = words[2]
        x = float(words[3]) / units
        y = float(words[4]) / units
        count_x = int(words[words.index("DO") + 1])
        count_y = int(words[words.index("DO") + 3])
        step_x = float(words[words.index("STEP") + 1]) / units
        width, height = sizes.get(site, (step_x, 0.27))
        x_min = min(x_min, x)
        y_min = min(y_min, y)
        x_max = max(x_max, x + (count_x - 1) * step_x + width)
        y_max = max(y_max, y + (count_y - 1) * float(words[words.index("STEP") + 2]) / units + height)
    return x_min, y_min, x_max, y_max


def netlist_cells(path):
    """Cell names of the instances of a flat Verilog netlist."""
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.append(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("check", choices=["outline", "utilization", "slvt"])
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    sites = {"asap7sc7p5t": (0.054, 0.27)}
    units, die, rows, components = read_def(arguments.definition)
    if die is None or not components:
        print(f"{arguments.check}: FAIL, no die area or no components in {arguments.definition}")
        return 1
    missing = sorted({master for _, master in components if master not in sizes})
    if missing:
        print(f"{arguments.check}: FAIL, cells without a LEF size: {', '.join(missing[:5])}")
        return 1

    if arguments.check == "outline":
        width = die[2] - die[0]
        height = die[3] - die[1]
        aspect = width / height
        print(f"outline: die {width:.3f} x {height:.3f} um")
        print(f"FIGURE outline_aspect {aspect:.3f}")
        if width <= height:
            print("outline: FAIL, the long edges are not north and south")
            return 1
        if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
            print(f"outline: FAIL, aspect {aspect:.3f} is not {ASPECT:.0f}:1 within {ASPECT_TOLERANCE:.0%}")
            return 1
        print(f"outline: PASS, {aspect:.3f}:1 with the long edges north and south")
        return 0

    if arguments.check == "utilization":
        if not rows:
            print("utilization: FAIL, the DEF has no rows")
            return 1
        core = row_box(rows, units, sites)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        placed = sum(sizes[master][0] * sizes[master][1] for _, master in components
                     if not re.match(r"^(FILLER|DECAP)", master))
        final = 100.0 * placed / core_area
        spares = [master for name, master in components if SPARE.match(name)]
        spare_area = sum(sizes[master][0] * sizes[master][1] for master in spares)
        print(f"utilization: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.0f} um2")
        print(f"utilization: {len(spares)} spare and tie cells, {spare_area:.1f} um2 "
              f"({100.0 * spare_area / core_area:.2f} points), counted in the final figure")
        print(f"FIGURE utilization_final_pct {final:.1f}")
        if not arguments.netlist:
            print("utilization: FAIL, no synthesized netlist for the starting utilization")
            return 1
        cells = netlist_cells(arguments.netlist)
        unknown = sorted({cell for cell in cells if cell not in sizes})
        if unknown:
            print(f"utilization: FAIL, netlist cells without a LEF size: {', '.join(unknown[:5])}")
            return 1
        start = 100.0 * sum(sizes[cell][0] * sizes[cell][1] for cell in cells) / core_area
        print(f"utilization: {len(cells)} cells and macros in the synthesized netlist")
        print(f"FIGURE utilization_start_pct {start:.1f}")
        if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
            print(f"utilization: FAIL, starting utilization {start:.1f}% is not {UTILIZATION:.0f}% "
                  f"within {UTILIZATION_TOLERANCE:.0f} point")
            return 1
        print(f"utilization: PASS, starting {start:.1f}%, final {final:.1f}%")
        return 0

    cells = [(name, master) for name, master in components
             if not PHYSICAL_ONLY.match(master) and master in sizes and re.search(r"_ASAP7_75t_\w+$", master)]
    logic = [master for name, master in cells if not SPARE.match(name)]
    slvt = [master for master in logic if master.endswith("_SL")]
    share = 100.0 * len(slvt) / len(logic)
    print(f"slvt: {len(slvt)} of {len(logic)} standard cells of the function are SLVT")
    spare_slvt = sum(1 for name, master in cells if SPARE.match(name) and master.endswith("_SL"))
    print(f"slvt: with the {len(cells) - len(logic)} spare and tie cells counted, "
          f"{100.0 * (len(slvt) + spare_slvt) / len(cells):.1f}%")
    print(f"FIGURE slvt_share_pct {share:.1f}")
    if share > SLVT_LIMIT:
        print(f"slvt: FAIL, {share:.1f}% is over {SLVT_LIMIT:.0f}%")
        return 1
    print(f"slvt: PASS, {share:.1f}% within {SLVT_LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
