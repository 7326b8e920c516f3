#!/usr/bin/env python3
# Floorplan and scan check of fps_engine

import argparse
import glob
import re
import sys

import check_footprint

HALO_UM = 2.0
PIN_CHANNEL_UM = 8.0
ASPECT = 4.0
UTILIZATION_MAX = 0.72
SLVT_SHARE_MAX = 0.35
CHAINS = 32
CHAIN_BALANCE = 0.10
SPARE = re.compile(r"^spare_c\d+_")
TOP_SIGNAL_LAYER = 7
STREAM_HALF_WIDTH_UM = 60.0
LEGAL_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}

# Macro row from west to east: instance tag and the edge that its pins must face
MACRO_ROW = [
    ("min_a0", "east"), ("min_b0", "west"), ("min_a1", "east"), ("min_b1", "west"),
    ("bank_x", "west"), ("bank_y", "east"), ("bank_z", "west"), ("bank_a", "east"),
    ("list", None),
    ("min_a2", "east"), ("min_b2", "west"), ("min_a3", "east"), ("min_b3", "west"),
]
MACRO_MASTERS = {"fakeram7_256x256", "fakeram_256x128", "fakeram_256x64"}
WEST_PINS = re.compile(r"^(clk|rst_n|ring_clk|ring_rst_n|ring_in_.*|ring_out_.*|scan_en|scan_mode)$")
NORTH_STREAM = re.compile(r"^in_(valid|ready|data\[\d+\])$")
SOUTH_STREAM = re.compile(r"^out_(valid|ready|data\[\d+\])$")

results = []


def report(ok, item, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)


# LEF sizes and pins of the masters
def read_lefs(paths):
    sizes = {}
    pin_edges = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs.setdefault(macro, set()).add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and macro in MACRO_MASTERS and pin and pin not in ("VDD", "VSS"):
                    x1 = float(words[1])
                    pin_edges.setdefault(macro, set()).add("west" if x1 < 1.0 else "east")
    return sizes, pin_edges, outputs


# DEF sections read into simple records
def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "straps": [], "blockages": []}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                    statement = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                if section != "SPECIALNETS":
                    continue
            if section == "SPECIALNETS":
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    current_net = head.group(1)
                for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line):
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["straps"].append((current_net, layer, float(width), float(x1), float(y1), float(x2), float(y2)))
                statement = ""
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["components"][name] = (master, float(x), float(y), orient)
                else:
                    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                    design["components"][match.group(1)] = (match.group(2), None, None, None)
            elif section == "PINS":
                match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
                layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                use = re.search(r"\+\s+USE\s+(\S+)", text)
                if match:
                    design["pins"][match.group(1)] = {
                        "layer": layer.group(1) if layer else None,
                        "location": (float(place.group(1)), float(place.group(2))) if place else None,
                        "use": use.group(1) if use else "SIGNAL",
                    }
            elif section == "NETS":
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
                    design["nets"][match.group(1)] = (connections, layers)
            elif section == "BLOCKAGES":
                design["blockages"].append(text)
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Holds a placed fps_engine to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="folder of the flow's scripts")
    parser.add_argument("--footprint", required=True, help="committed footprint table")
    arguments = parser.parse_args()

    print(f"check_floorplan: reading {arguments.def_file}", flush=True)
    sizes, pin_edges, outputs = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    # Outline
    aspect = die_width / die_height
    report(abs(aspect - ASPECT) <= 0.01 * ASPECT, "outline",
           f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.3f} (target {ASPECT:.0f}:1, long edges north and south)")

    # Core from the rows
    rows = [(x / dbu, y / dbu, count, step / dbu) for x, y, count, step in design["rows"]]
    row_height = 0.27
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Cells, macros and threshold shares
    macros = {}
    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    unplaced = []
    vt_counts = {"L": 0, "R": 0, "SL": 0}
    cell_count = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            report(False, "masters", f"{name} uses {master}, which no LEF given has")
            continue
        width, height = sizes[master]
        if x is None:
            unplaced.append(name)
            continue
        if master in MACRO_MASTERS:
            macros[name] = (master, x / dbu, y / dbu, orient, width, height)
            macro_area += width * height
            continue
        cell_area += width * height
        if SPARE.match(name):
            spare_area += width * height
            continue
        vt = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if vt and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            vt_counts[vt.group(1)] += 1
            cell_count += 1
    report(not unplaced, "placed", f"{len(unplaced)} instances unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    utilization = (cell_area + macro_area) / core_area
    report(utilization <= UTILIZATION_MAX, "utilization",
           f"{100 * utilization:.1f}% of the core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
           f"(cells and taps {cell_area:.0f} um2 with {spare_area:.0f} um2 of spare and tie cells, macros {macro_area:.0f} um2; "
           f"sized at 62%, at most {100 * UTILIZATION_MAX:.0f}% placed)")

    slvt = vt_counts["SL"] / cell_count if cell_count else 1.0
    report(slvt <= SLVT_SHARE_MAX, "slvt_share",
           f"SLVT {100 * slvt:.1f}% of {cell_count} cells of the function, spares apart (LVT {vt_counts['L']}, RVT {vt_counts['R']}, SLVT {vt_counts['SL']}; at most {100 * SLVT_SHARE_MAX:.0f}%)")

    # Macro row
    found = {}
    for tag, _ in MACRO_ROW:
        names = [name for name in macros if re.search(rf"(^|[/.])u_{tag}([/.]|$)", name.replace("\\", ""))]
        if len(names) != 1:
            report(False, f"macro {tag}", f"{len(names)} macros match u_{tag}")
        else:
            found[tag] = names[0]
    report(len(macros) == 13, "macro count", f"{len(macros)} macros placed (13 planned)")

    order = [tag for tag, _ in sorted(((tag, macros[found[tag]][1]) for tag in found), key=lambda item: item[1])]
    planned = [tag for tag, _ in MACRO_ROW if tag in found]
    report(order == planned, "macro order", "west to east " + " ".join(order))

    boxes = {}
    for tag, facing in MACRO_ROW:
        if tag not in found:
            continue
        master, x, y, orient, width, height = macros[found[tag]]
        boxes[tag] = (x, y, x + width, y + height)
        legal = orient in LEGAL_ORIENTATIONS
        report(legal, f"macro {tag} orientation", f"{found[tag]} is {orient} ({LEGAL_ORIENTATIONS.get(orient, 'rotated')})")
        report(abs(y + height - core[3]) < 0.002, f"macro {tag} north edge",
               f"top at {y + height:.3f} um, core top {core[3]:.3f} um")
        if not legal:
            continue
        edges = pin_edges.get(master, set())
        if orient in ("FN", "S"):
            edges = {"east" if edge == "west" else "west" for edge in edges}
        if facing and edges != {facing}:
            report(False, f"macro {tag} pin edge", f"pins on the {' and '.join(sorted(edges))} edge, planned {facing}")
        for edge in sorted(edges):
            if edge == "west":
                limit = max([box[2] for other, box in boxes.items() if other != tag and box[2] <= x + 0.001] + [core[0]])
                channel = x - limit
            else:
                later = [macros[found[other]][1] for other, _ in MACRO_ROW if other in found and macros[found[other]][1] >= x + width - 0.001 and other != tag]
                channel = min(later + [core[2]]) - (x + width)
            report(channel >= PIN_CHANNEL_UM, f"macro {tag} pin channel",
                   f"pins face {edge} onto a channel of {channel:.2f} um (at least {PIN_CHANNEL_UM:.0f})")

    # Keep-outs: no row and no cell within the halo of a macro
    halo_boxes = {tag: (box[0] - HALO_UM + 0.001, box[1] - HALO_UM + 0.001, box[2] + HALO_UM - 0.001, box[3] + HALO_UM - 0.001)
                  for tag, box in boxes.items()}
    row_hits = 0
    for x, y, count, step in rows:
        row_box = (x, y, x + count * step, y + row_height)
        row_hits += sum(1 for box in halo_boxes.values() if overlaps(row_box, box))
    report(row_hits == 0, "keep-out rows", f"{row_hits} row pieces inside a {HALO_UM:.0f} um macro halo")
    cell_hits = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or master in MACRO_MASTERS or master not in sizes:
            continue
        width, height = sizes[master]
        cell_box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if any(overlaps(cell_box, box) for box in halo_boxes.values()):
            cell_hits.append(name)
    report(not cell_hits, "keep-out cells", f"{len(cell_hits)} cells inside a macro halo" + (f", such as {cell_hits[0]}" if cell_hits else ""))

    # Supply straps across every row
    straps = {"VDD": [], "VSS": []}
    for net, layer, width, x1, y1, x2, y2 in design["straps"]:
        if layer == "M5" and net in straps and x1 == x2:
            straps[net].append((x1 / dbu, min(y1, y2) / dbu, max(y1, y2) / dbu))
    uncrossed = 0
    for x, y, count, step in rows:
        for net in straps:
            if not any(x <= sx <= x + count * step and y1 < y + row_height and y < y2 for sx, y1, y2 in straps[net]):
                uncrossed += 1
                break
    report(uncrossed == 0 and straps["VDD"] and straps["VSS"], "supply straps",
           f"{len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on M5; {uncrossed} of {len(rows)} row pieces miss one")

    # Pin sides
    misplaced = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = (value / dbu for value in pin["location"])
        west = x <= 0.1
        north = y >= die_height - 0.1
        south = y <= 0.1
        centred = abs(x - die_width / 2) <= STREAM_HALF_WIDTH_UM
        scan = re.match(r"^scan_(in|out)\[(\d+)\]$", name)
        if WEST_PINS.match(name):
            if not west:
                misplaced.append(f"{name} not on the west edge ({x:.2f}, {y:.2f})")
        elif NORTH_STREAM.match(name):
            if not (north and centred):
                misplaced.append(f"{name} not at the north centre ({x:.2f}, {y:.2f})")
        elif SOUTH_STREAM.match(name):
            if not (south and centred):
                misplaced.append(f"{name} not at the south centre ({x:.2f}, {y:.2f})")
        elif scan:
            slice_index = int(scan.group(2))
            in_slice = slice_index * die_width / CHAINS - 1.0 <= x <= (slice_index + 1) * die_width / CHAINS + 1.0
            edge_ok = north if scan.group(1) == "in" else south
            if not (edge_ok and in_slice):
                misplaced.append(f"{name} not on its {'north' if scan.group(1) == 'in' else 'south'} slice ({x:.2f}, {y:.2f})")
        else:
            misplaced.append(f"{name} has no planned edge")
    for text in misplaced:
        report(False, "pin side", text)
    report(not misplaced, "pin sides", f"{len(signal_pins)} signal pins, {len(misplaced)} off their edge")

    # Die, core, macro places and pins against the committed footprint
    try:
        footprint = check_footprint.read_table(arguments.footprint)
        placed_pins = check_footprint.read_def_pins(arguments.def_file)
    except (OSError, check_footprint.Unreadable) as error:
        report(False, "footprint", f"cannot read {error}")
        footprint = None
    if footprint:
        die_box = tuple(round(value * 1000) for value in die)
        core_box = tuple(round(value * 1000) for value in core)
        report(die_box == footprint["die"] and core_box == footprint["core"], "footprint outline",
               f"die {die_width:.3f} x {die_height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um "
               f"(footprint die {check_footprint.microns(footprint['die'][2:])}, core {check_footprint.microns(footprint['core'])})")
        moved_macros = []
        for tag, place in footprint["macros"].items():
            if tag not in found:
                moved_macros.append(f"{tag} missing")
                continue
            _, x, y, orient, _, _ = macros[found[tag]]
            if (round(x * 1000), round(y * 1000), LEGAL_ORIENTATIONS.get(orient, orient)) != place:
                moved_macros.append(f"{tag} at ({x:.3f}, {y:.3f}) {orient}")
        for text in moved_macros:
            report(False, "footprint macro", f"{text}, footprint ({check_footprint.microns(footprint['macros'][text.split()[0]][:2])}) "
                   f"{footprint['macros'][text.split()[0]][2]}")
        report(not moved_macros, "footprint macros", f"{len(footprint['macros']) - len(moved_macros)} of {len(footprint['macros'])} macros at their places")
        moved_pins = sorted(name for name in set(footprint["pins"]) | set(placed_pins)
                            if name not in footprint["pins"] or name not in placed_pins
                            or sorted(placed_pins[name]["shapes"]) != sorted(footprint["pins"][name]["shapes"])
                            or placed_pins[name]["direction"] != footprint["pins"][name]["direction"])
        for name in moved_pins[:10]:
            found_shapes = placed_pins.get(name, {}).get("shapes", [])
            wanted_shapes = footprint["pins"].get(name, {}).get("shapes", [])
            report(False, "footprint pin", f"{name} at " +
                   (", ".join(f"{layer} {check_footprint.microns(rect)}" for layer, rect in sorted(found_shapes)[:2]) or "nothing") +
                   ", footprint " +
                   (", ".join(f"{layer} {check_footprint.microns(rect)}" for layer, rect in sorted(wanted_shapes)[:2]) or "nothing"))
        report(not moved_pins, "footprint pins", f"{len(placed_pins)} pins placed, {len(moved_pins)} differ from the {len(footprint['pins'])} of the footprint")

    # Routing layers
    high_pins = [name for name, pin in signal_pins.items() if pin["layer"] and int(pin["layer"][1:]) > TOP_SIGNAL_LAYER]
    high_nets = [name for name, (_, layers) in design["nets"].items() if any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in layers)]
    report(not high_pins and not high_nets, "signal layers",
           f"{len(high_pins)} pins and {len(high_nets)} nets above M{TOP_SIGNAL_LAYER}")
    settings = []
    for path in sorted(glob.glob(f"{arguments.settings}/*.tcl")):
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set_routing_layers\s+(.*)", line)
                if match:
                    for low, high in re.findall(r"-(?:signal|clock)\s+M(\d+)-M(\d+)", match.group(1)):
                        settings.append((path, int(high)))
    report(bool(settings) and all(high <= TOP_SIGNAL_LAYER for _, high in settings), "routing layer settings",
           ", ".join(f"{path} tops at M{high}" for path, high in settings) or "no set_routing_layers in the flow")

    # Scan chains, traced through buffers and inverters from scan_in[k] to scan_out[k]
    components = design["components"]
    net_of = {}
    driver = {}
    for net, (connections, _) in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if signal_pins.get(pin, {}).get("use") is not None and not pin.startswith("scan_out"):
                    driver[net] = ("PIN", pin)
            elif pin in outputs.get(components.get(instance, ("",))[0], ()):
                driver[net] = (instance, pin)

    def source(net):
        for _ in range(64):
            start_point = driver.get(net)
            if start_point is None or start_point[0] == "PIN":
                return start_point
            master = components[start_point[0]][0]
            if not re.match(r"^(BUF|INV|CKINV|HB\d)", master):
                return start_point
            net = net_of.get((start_point[0], "A"))
        return None

    elements = {}
    for name, (master, *_rest) in components.items():
        if master.startswith("SDF"):
            elements[name] = ("SI", "QN")
        elif master.startswith("DLL"):
            elements[name] = ("D", "Q")
    scan_flops = [name for name, (master, *_rest) in components.items()
                  if master.startswith("SDF") and not SPARE.match(name)]
    spare_flops = [name for name, (master, *_rest) in components.items()
                   if master.startswith("SDF") and SPARE.match(name)]
    plain_flops = [name for name, (master, *_rest) in components.items() if re.match(r"^DFF", master)]
    report(not plain_flops, "scan flops", f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")

    following = {}
    self_looped = 0
    for name, (input_pin, output_pin) in elements.items():
        before = source(net_of.get((name, input_pin)))
        if before == (name, output_pin):
            self_looped += 1
        elif before is not None:
            following.setdefault(before, []).append(name)
    if self_looped:
        report(False, "scan chains", f"not stitched: {self_looped} scan flops read their own output on their scan input")
    else:
        scan_flop_names = set(scan_flops)
        lengths = []
        visited = set()
        broken = []
        for k in range(CHAINS):
            point = ("PIN", f"scan_in[{k}]")
            length = 0
            while len(following.get(point, [])) == 1 and following[point][0] not in visited:
                name = following[point][0]
                visited.add(name)
                if name in scan_flop_names:
                    length += 1
                point = (name, elements[name][1])
            if len(following.get(point, [])) > 1:
                broken.append(f"chain {k} forks after {point[0]}")
            ending = source(net_of.get(("PIN", f"scan_out[{k}]")))
            if ending != point:
                broken.append(f"chain {k} ends at {point[0]}, but scan_out[{k}] comes from {ending[0] if ending else 'nothing'}")
            lengths.append(length)
        for text in broken:
            report(False, "scan chain", text)
        chained_spares = [name for name in spare_flops if name in visited]
        report(not chained_spares, "spare flops",
               f"{len(spare_flops)} spare flops, {len(chained_spares)} of them on a chain (none may be)")
        total = sum(lengths)
        mean = total / CHAINS
        balanced = all(abs(length - mean) <= CHAIN_BALANCE * mean for length in lengths)
        report(not broken and total == len(scan_flops) and balanced, "scan chains",
               f"{CHAINS} chains, {total} of {len(scan_flops)} flops, lengths {min(lengths)} to {max(lengths)} (within {100 * CHAIN_BALANCE:.0f}% of {mean:.0f})")

    failed = results.count(False)
    print(f"check_floorplan: {results.count(True)} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
