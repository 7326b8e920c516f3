#!/usr/bin/env python3
# Outline, utilization, threshold mix and decap
"""Usage: layout_figures.py CHECK --def DEF --lef LEF... [--netlist NETLIST] [--limit PERCENT]

CHECK is outline, utilization, slvt or decap. Each prints its figure and exits 1 on a miss. The
final utilization counts the spare cells (named spare_*) and their tie cells as placed area; the
starting utilization is the synthesized netlist's, which has none. The SLVT share is judged on the
function's cells alone, against --limit (35% by default), and also printed with the spares counted.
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
DECAP = re.compile(r"^DECAP")
CENTRE_MACROS = re.compile(r"^u_(point_store|control)\.")
LANE_REGISTER = re.compile(r"^g_lane\\?\[")
SEQUENTIAL = re.compile(r"^(SDF|DFF)")
NEAR_UM = 5.0
WIRING = (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"], ["+", "NOSHIELD"])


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


def read_outputs(lef_files):
    """Output pins and block macros of the LEF files."""
    outputs = set()
    blocks = set()
    for path in lef_files:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pin = words[1], None
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs.add((name, pin))
    return outputs, blocks


def read_placements(path):
    """Place and orientation of every component, and the pins of every clock net."""
    placements = {}
    clock_pins = []
    section = None
    header = None
    placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    match = placed.match(line)
                    if not match:
                        raise ValueError(f"unplaced or unread component: {line.strip()}")
                    placements[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                  match.group(5))
                continue

            # Net header: the pins and options ahead of the wiring
            if words[0] == "-":
                header = ""
            if header is None:
                continue
            wiring = words[0] == "NEW" or words[:2] in WIRING
            if not wiring:
                header += line
            if wiring or line.rstrip().endswith(";"):
                if re.search(r"\+ USE CLOCK\b", header):
                    clock_pins.extend(re.findall(r"\( (\S+) (\S+) \)", header.split(" + ")[0]))
                header = None
    return placements, clock_pins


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


def channel_name(west, east):
    """Readable name of the channel between two macros, from their instance names."""
    short = [re.sub(r"^u_", "", name.split(".")[-2]) if name else None for name in (west, east)]
    if short[0] is None:
        return "west_end"
    if short[1] is None:
        return "east_end"
    lane = [re.match(r"^min_([ab])(\d+)$", name) for name in short]
    if all(lane) and lane[0].group(2) == lane[1].group(2):
        return f"lane_group_{lane[0].group(2)}"
    return f"channel_{short[0]}_{short[1]}"


def decap_by_region(arguments, sizes, units, rows, sites):
    """Count and area of the decap cells in each region of the floorplan."""
    outputs, blocks = read_outputs(arguments.lef)
    try:
        placements, clock_pins = read_placements(arguments.definition)
    except ValueError as error:
        print(f"decap: FAIL, {error}")
        return 1
    if not rows:
        print("decap: FAIL, the DEF has no rows")
        return 1
    core = row_box(rows, units, sites)

    # Footprint of a placed cell, in um
    def footprint(name):
        master, x, y, orient = placements[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units, y / units, x / units + width, y / units + height

    # Macro row and its channels
    macros = sorted((footprint(name), name) for name, (master, *_) in placements.items() if master in blocks)
    if not macros:
        print("decap: FAIL, no macros in the DEF to find the channels from")
        return 1
    row_bottom = min(box[1] for box, _ in macros)
    centre = [box for box, name in macros if CENTRE_MACROS.match(name)]
    if not centre:
        print("decap: FAIL, no point bank or list macro to find the centre from")
        return 1
    centre_west = min(box[0] for box in centre)
    centre_east = max(box[2] for box in centre)
    channels = []
    edge, west = core[0], None
    for box, name in macros:
        if box[0] > edge + 0.01:
            channels.append((edge, box[0], channel_name(west, name)))
        if box[2] >= edge:
            edge, west = box[2], name
    if core[2] > edge + 0.01:
        channels.append((edge, core[2], channel_name(west, None)))

    # Region of a point: the south strip west of, under and east of the centre macros, a channel of
    # the macro row, or the rows under a short macro
    def region(x, y):
        if y < row_bottom:
            if x < centre_west:
                return "south_west"
            return "south_centre" if x <= centre_east else "south_east"
        for start, end, name in channels:
            if start <= x < end:
                return name
        for box, name in macros:
            if box[0] <= x < box[2] and y < box[1]:
                return f"under_{re.sub(r'^u_', '', name.split('.')[-2])}"
        return None

    # Clock drivers, from the output pins on clock nets, and the lane registers
    drivers = {inst for inst, pin in clock_pins if inst in placements and (placements[inst][0], pin) in outputs}
    registers = {name for name, (master, *_) in placements.items()
                 if LANE_REGISTER.match(name) and SEQUENTIAL.match(master)}
    if not drivers:
        print("decap: FAIL, no clock driver found on the clock nets")
        return 1

    # Buckets of centres for the nearness test
    def buckets(names):
        table = {}
        for name in names:
            box = footprint(name)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            table.setdefault((int(x // NEAR_UM), int(y // NEAR_UM)), []).append((x, y))
        return table

    def near(table, x, y):
        column, line = int(x // NEAR_UM), int(y // NEAR_UM)
        for i in (column - 1, column, column + 1):
            for j in (line - 1, line, line + 1):
                for px, py in table.get((i, j), ()):
                    if abs(px - x) + abs(py - y) <= NEAR_UM:
                        return True
        return False

    driver_table = buckets(drivers)
    register_table = buckets(registers)

    # Tally the decap cells
    tally = {}
    count = 0
    area = 0.0
    for name, (master, *_) in placements.items():
        if not DECAP.match(master):
            continue
        box = footprint(name)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        place = region(x, y)
        if place is None:
            print(f"decap: FAIL, {name} at ({x:.2f}, {y:.2f}) um lies in no region")
            return 1
        cell_area = sizes[master][0] * sizes[master][1]
        count += 1
        area += cell_area
        labels = [place]
        if near(driver_table, x, y):
            labels.append("near_clock_drivers")
        if near(register_table, x, y):
            labels.append("near_lane_registers")
        for label in labels:
            cells, total = tally.get(label, (0, 0.0))
            tally[label] = (cells + 1, total + cell_area)

    print(f"decap: {len(drivers)} clock drivers, {len(registers)} lane registers, "
          f"{len(channels)} channels in the macro row")
    print(f"FIGURE decap_count {count}")
    print(f"FIGURE decap_area_um2 {area:.1f}")
    if count == 0:
        print(f"decap: FAIL, no decap cell in {arguments.definition}")
        return 1
    order = ["south_west", "south_centre", "south_east"] + [name for _, _, name in channels]
    order += sorted(label for label in tally if label not in order and label.startswith("under_"))
    order += ["near_clock_drivers", "near_lane_registers"]
    print(f"decap: {'region':<24} {'cells':>7} {'area um2':>9}")
    for label in order:
        cells, total = tally.get(label, (0, 0.0))
        print(f"decap: {label:<24} {cells:>7} {total:>9.1f}")
        print(f"FIGURE decap_area_um2_{label} {total:.1f}")
    print(f"decap: the last two rows count cells within {NEAR_UM:.0f} um (Manhattan) of a clock driver "
          f"or lane register, which are also counted in their region")
    print(f"decap: PASS, {count} cells, {area:.1f} um2")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("check", choices=["outline", "utilization", "slvt", "decap"])
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="SLVT share allowed, in percent")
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

    if arguments.check == "decap":
        return decap_by_region(arguments, sizes, units, rows, sites)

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
    if share > arguments.limit:
        print(f"slvt: FAIL, {share:.1f}% is over {arguments.limit:g}%")
        return 1
    print(f"slvt: PASS, {share:.1f}% within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
