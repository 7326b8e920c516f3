#!/usr/bin/env python3
# Spare cells of a layout
"""Usage: spare_cells.py --def DEF --lef LEF... [--list FILE]

Counts the spare cells by kind and cluster, checks that every cluster holds the whole kit with its
inputs tied and its outputs open and its flops on the core clock, and measures each function
register's Manhattan distance to the nearest cluster centre. Exits 1 on a register beyond the reach,
in a pin channel or not, on a missing or miswired spare, and on a file it cannot read.
"""
import argparse
import re
import sys

from layout_figures import read_sizes

REACH = 50.0
CHANNEL_WIDTH = 16.0
CLUSTER_SPREAD = 10.0
BANDS = (10.0, 20.0, 30.0, 40.0, 50.0)

# Kit of one cluster: kind, cell, count, inputs tied high (the others are tied low)
KIT = (
    ("inv", "INVx2_ASAP7_75t_R", 6, ()),
    ("buf", "BUFx4_ASAP7_75t_R", 2, ()),
    ("nand2", "NAND2x1_ASAP7_75t_R", 4, ("A", "B")),
    ("nor2", "NOR2x1_ASAP7_75t_R", 4, ()),
    ("and2", "AND2x2_ASAP7_75t_R", 2, ("A", "B")),
    ("or2", "OR2x2_ASAP7_75t_R", 2, ()),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 2, ("A1", "A2")),
    ("oai21", "OAI21x1_ASAP7_75t_R", 2, ("B",)),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 2, ("A1", "A2", "B1", "B2")),
    ("xor2", "XOR2x1_ASAP7_75t_R", 2, ()),
    ("xnor2", "XNOR2x1_ASAP7_75t_R", 2, ()),
    ("flop", "SDFHx1_ASAP7_75t_R", 4, ()),
)
INPUTS = {
    "INVx2_ASAP7_75t_R": ("A",), "BUFx4_ASAP7_75t_R": ("A",),
    "NAND2x1_ASAP7_75t_R": ("A", "B"), "NOR2x1_ASAP7_75t_R": ("A", "B"),
    "AND2x2_ASAP7_75t_R": ("A", "B"), "OR2x2_ASAP7_75t_R": ("A", "B"),
    "AOI21x1_ASAP7_75t_R": ("A1", "A2", "B"), "OAI21x1_ASAP7_75t_R": ("A1", "A2", "B"),
    "AOI22x1_ASAP7_75t_R": ("A1", "A2", "B1", "B2"),
    "XOR2x1_ASAP7_75t_R": ("A", "B"), "XNOR2x1_ASAP7_75t_R": ("A", "B"),
    "SDFHx1_ASAP7_75t_R": ("D", "SI", "SE"),
}
TIES = {"tielo": ("TIELOx1_ASAP7_75t_R", "L"), "tiehi": ("TIEHIx1_ASAP7_75t_R", "H")}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"^(SDF|DFF|DLL)")
SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Units, rows, placed components and net pins of a DEF; raises ValueError on what it cannot read."""
    units = None
    rows = []
    components = {}
    declared = None
    nets = {}
    section = None
    statement = []
    with open(path) as definition:
        for number, line in enumerate(definition, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    declared = int(words[1])
                elif words[0] == "NETS":
                    section = "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise ValueError(f"line {number}: {section} ends inside a statement")
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if not match:
                    raise ValueError(f"line {number}: component not understood: {text[:80]}")
                name, master, _, x, y, orientation = match.groups()
                components[name] = (master, int(x), int(y), orientation)
            else:
                head = text.split(" + ")[0]
                tokens = head.split()
                if len(tokens) < 2 or tokens[0] != "-":
                    raise ValueError(f"line {number}: net not understood: {text[:80]}")
                nets[tokens[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if units is None or not rows or declared is None or not nets:
        raise ValueError("no UNITS, ROW, COMPONENTS or NETS section")
    if declared != len(components):
        raise ValueError(f"COMPONENTS declares {declared} and holds {len(components)}")
    return units, rows, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--list", dest="register_list")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    try:
        units, rows, components, nets = read_def(arguments.definition)
    except (OSError, ValueError) as error:
        print(f"spares: FAIL, {arguments.definition}: {error}")
        return 1
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        print(f"spares: FAIL, cells without a LEF size: {', '.join(missing[:5])}")
        return 1
    failures = []

    def centre(name):
        master, x, y, _ = components[name]
        width, height = sizes[master]
        return x / units + width / 2.0, y / units + height / 2.0

    # Connections
    net_of = {}
    driver = {}
    loads = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if pin.startswith("scan_out") or pin in ("out_valid", "in_ready", "ring_out_valid"):
                    loads.setdefault(net, []).append((instance, pin))
                else:
                    driver[net] = (instance, pin)
            elif pin in OUTPUT_PINS:
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    # Clock port of a clock pin, back through tree buffers; a clock gate on the way is reported
    def clock_source(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            if pin == "GCLK":
                return "a clock gate"
            if not PASS_THROUGH.match(components.get(source, ("",))[0]):
                return None
            net = net_of.get((source, "A"))
        return None

    # Spares by cluster
    kit = {kind: (master, count, high) for kind, master, count, high in KIT}
    clusters = {}
    for name, (master, *_rest) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster, kind, _ = match.groups()
        clusters.setdefault(int(cluster), {}).setdefault(kind, []).append(name)
        expected = kit[kind][0] if kind in kit else TIES[kind][0] if kind in TIES else None
        if expected is None:
            failures.append(f"{name}: no spare kind {kind}")
        elif master != expected:
            failures.append(f"{name} is {master}, not {expected}")
    if not clusters:
        print("spares: FAIL, no spare cells")
        return 1
    numbers = sorted(clusters)
    if numbers != list(range(len(numbers))):
        gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
        failures.append(f"clusters numbered 0 to {numbers[-1]} lack {', '.join(f'c{n:02d}' for n in gaps)}")

    # Kit, ties and open outputs in every cluster
    for number in numbers:
        cells = clusters[number]
        prefix = f"spare_c{number:02d}_"
        for kind, (master, count, high) in kit.items():
            found = len(cells.get(kind, []))
            if found != count:
                failures.append(f"{prefix[:-1]} holds {found} {kind}, the kit {count}")
            for name in cells.get(kind, []):
                for pin in INPUTS[master]:
                    net = net_of.get((name, pin))
                    source = driver.get(net)
                    tie = "tiehi" if pin in high else "tielo"
                    if source is None or not source[0].startswith(prefix + tie):
                        failures.append(f"{name}/{pin} is not tied by a {tie} cell of its cluster")
                output = "QN" if kind == "flop" else "Y"
                net = net_of.get((name, output))
                if net is not None and (loads.get(net) or driver.get(net) != (name, output)):
                    failures.append(f"{name}/{output} drives {net}")
                if kind == "flop":
                    source = clock_source(name)
                    if source != "clk":
                        failures.append(f"{name}/CLK is clocked from {source}, not from the clk tree")
        for kind, (master, pin) in TIES.items():
            for name in cells.get(kind, []):
                net = net_of.get((name, pin))
                targets = loads.get(net, [])
                if not targets or any(not instance.startswith(prefix) for instance, _ in targets):
                    failures.append(f"{name} drives {len(targets)} pins, or pins outside its cluster")

    # Pin channels: row pieces narrower than a channel
    units_per_row = []
    for words in rows:
        x = float(words[3]) / units
        y = float(words[4]) / units
        count = int(words[words.index("DO") + 1])
        step = float(words[words.index("STEP") + 1]) / units
        height = sizes.get(words[2], (step, 0.27))[1]
        units_per_row.append((y, y + height, x, x + count * step))

    def channel_of(x, y):
        for low, high, left, right in units_per_row:
            if low <= y < high and left <= x < right:
                return (left, right) if right - left < CHANNEL_WIDTH else None
        return None

    # Cluster centres and spread
    centres = {}
    spreads = {}
    for number in numbers:
        names = [name for kind in clusters[number].values() for name in kind]
        points = [centre(name) for name in names]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        centres[number] = (x, y)
        spreads[number] = max(abs(point[0] - x) + abs(point[1] - y) for point in points)
        if spreads[number] > CLUSTER_SPREAD:
            failures.append(f"c{number:02d} spreads {spreads[number]:.1f} um from its centre, over {CLUSTER_SPREAD:.0f} um")

    # Distance of every function register to its nearest cluster
    registers = [name for name, (master, *_rest) in components.items()
                 if REGISTER.match(master) and not SPARE.match(name)]
    if not registers:
        failures.append("no function registers")
    reach = {}
    served = dict.fromkeys(numbers, 0)
    for name in registers:
        x, y = centre(name)
        distance, nearest = min((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centres.items())
        reach[name] = (distance, x, y)
        served[nearest] += 1

    # Cluster map
    print("cluster   x (um)   y (um)  cells  ties  spread (um)  registers  place")
    for number in numbers:
        x, y = centres[number]
        ties = sum(len(clusters[number].get(kind, [])) for kind in TIES)
        cells = sum(len(names) for names in clusters[number].values()) - ties
        place = "channel" if channel_of(x, y) else "-"
        print(f"c{number:02d}     {x:7.1f}  {y:7.1f}  {cells:5d}  {ties:4d}  {spreads[number]:11.1f}  {served[number]:9d}  {place}")

    # Count and area by kind
    print("kind    cell                  per cluster  count  area (um2)")
    total = 0
    area = 0.0
    tie_count = 0
    tie_area = 0.0
    for kind, master, count, _ in KIT + tuple((kind, master, None, None) for kind, (master, _) in TIES.items()):
        found = sum(len(clusters[number].get(kind, [])) for number in numbers)
        kind_area = found * sizes[master][0] * sizes[master][1]
        print(f"{kind:7s} {master:21s} {count if count else '':>11}  {found:5d}  {kind_area:9.2f}")
        if kind in TIES:
            tie_count += found
            tie_area += kind_area
        else:
            total += found
            area += kind_area
    flops = sum(len(clusters[number].get("flop", [])) for number in numbers)
    print(f"spares: {len(numbers)} clusters, {total} spare cells ({flops} flops) and {tie_count} tie cells, "
          f"{area:.1f} + {tie_area:.1f} um2")

    # Reach table
    counts = [0] * (len(BANDS) + 1)
    beyond = []
    worst = worst_channel = worst_outside = (0.0, "", (0.0, 0.0))
    for name, (distance, x, y) in reach.items():
        band = next((index for index, limit in enumerate(BANDS) if distance <= limit), len(BANDS))
        counts[band] += 1
        channel = channel_of(x, y)
        worst = max(worst, (distance, name, (x, y)))
        if channel is None:
            worst_outside = max(worst_outside, (distance, name, (x, y)))
        else:
            worst_channel = max(worst_channel, (distance, name, (x, y)))
        if distance > REACH:
            beyond.append((distance, name, x, y, channel))
    print("reach (um)   registers")
    low = 0.0
    for limit, count in zip(BANDS + (float("inf"),), counts):
        label = f"{low:.0f} to {limit:.0f}" if limit != float("inf") else f"over {low:.0f}"
        print(f"{label:12s} {count:9d}")
        low = limit

    def farthest(item):
        distance, name, point = item
        return f"{distance:.1f} um ({name} at x {point[0]:.1f} y {point[1]:.1f} um)" if name else "none"

    print(f"spares: {len(registers)} function registers, the farthest {farthest(worst)} from a cluster, "
          f"in the pin channels {farthest(worst_channel)}, outside them {farthest(worst_outside)}")

    # Registers beyond reach, by pin channel and outside the channels
    places = {}
    for item in beyond:
        places.setdefault(item[4], []).append(item)
    for channel, items in sorted(places.items(), key=lambda entry: entry[0] or (0.0, 0.0)):
        where = f"in the pin channel at x {channel[0]:.1f} to {channel[1]:.1f} um" if channel else "outside the pin channels"
        print(f"spares: {len(items)} registers beyond {REACH:.0f} um {where}, the farthest {max(items)[0]:.1f} um")
    lines = [f"{name} {x:.2f} {y:.2f} {distance:.1f} {'channel' if channel else 'outside'}"
             for distance, name, x, y, channel in sorted(beyond, key=lambda item: item[1])]
    if arguments.register_list:
        with open(arguments.register_list, "w") as listing:
            listing.write("# register x_um y_um distance_um place\n")
            listing.write("".join(line + "\n" for line in lines))
        print(f"spares: registers beyond reach listed in {arguments.register_list}")
    else:
        for line in lines:
            print(f"beyond {line}")
    for distance, name, x, y, channel in sorted(beyond, reverse=True):
        where = " in a pin channel" if channel else ""
        failures.append(f"{name} at x {x:.1f} y {y:.1f} um{where} is {distance:.1f} um from a cluster, beyond reach")

    print(f"FIGURE spare_cells {total}")
    print(f"FIGURE spare_clusters {len(numbers)}")
    print(f"FIGURE spare_reach_um {worst[0]:.1f}")
    print(f"FIGURE spare_reach_channels_um {worst_channel[0]:.1f}")
    print(f"FIGURE spare_beyond_reach {len(beyond)}")
    for failure in failures[:40]:
        print(f"spares: FAIL, {failure}")
    if len(failures) > 40:
        print(f"spares: FAIL, {len(failures) - 40} more failures")
    if failures:
        return 1
    print(f"spares: PASS, every cluster complete, every register within {REACH:.0f} um, pin channels included")
    return 0


if __name__ == "__main__":
    sys.exit(main())
