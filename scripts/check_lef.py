#!/usr/bin/env python3
"""Hand-off abstract against the final layout."""

import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "FOREIGN":
                macro["foreign"] = words[1]
            elif words[0] == "PIN":
                pin = {"name": words[1], "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(round(float(value) * 1000) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(rect)
    return macro


def read_tech(path):
    directions = {}
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
                directions.setdefault(layer, words[1])
    return directions


def read_def(path):
    layout = {"pins": {}, "tracks": {}, "rows": [], "supply": {}}
    section = None
    pin = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] == "TRACKS":
                    key = (words[8], words[1])
                    layout["tracks"].setdefault(key, []).append((int(words[2]), int(words[4]), int(words[6])))
                elif words[0] == "PINS":
                    section = "pins"
                elif words[0] == "SPECIALNETS":
                    section = "special"
                elif words[0] == "NETS":
                    break
            elif section == "pins":
                if words[0] == "END":
                    section = None
                    continue
                if words[0] == "-":
                    pin = {"name": words[1], "ports": [], "direction": None, "use": None}
                    layout["pins"][words[1]] = pin
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["ports"].append([match.group(1), tuple(int(value) for value in match.groups()[1:]), None])
                match = re.search(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    for port in pin["ports"]:
                        if port[2] is None:
                            port[2] = (int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "special":
                if words[0] == "END":
                    section = None
                    continue
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and match.group(1) in SUPPLY_LAYERS:
                    layer, width = match.group(1), int(match.group(2))
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if x0 == x1:
                        rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    layout["supply"].setdefault(net, []).append((layer, rect))
    return layout


def placed_shapes(pin):
    shapes = []
    for layer, (x0, y0, x1, y1), place in pin["ports"]:
        if place is None or place[2] != "N":
            return None
        shapes.append((layer, (place[0] + x0, place[1] + y0, place[0] + x1, place[1] + y1)))
    return sorted(shapes)


def covered_area(rects, window):
    left, bottom, right, top = window
    clipped = [(max(x0, left), max(y0, bottom), min(x1, right), min(y1, top)) for x0, y0, x1, y1 in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    edges = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    area = 0
    for start, end in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= start and rect[2] >= end)
        length = 0
        reach = None
        for low, high in spans:
            if reach is None or low > reach:
                length += high - low
                reach = high
            elif high > reach:
                length += high - reach
                reach = high
        area += length * (end - start)
    return area


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def on_track(layer, rect, layout, directions):
    axis = "X" if directions.get(layer) == "VERTICAL" else "Y"
    center2 = rect[0] + rect[2] if axis == "X" else rect[1] + rect[3]
    for start, count, step in layout["tracks"].get((layer, axis), []):
        offset = center2 - 2 * start
        if offset >= 0 and offset % (2 * step) == 0 and offset // (2 * step) < count:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds")
    args = parser.parse_args()

    abstract = read_lef(args.lef)
    layout = read_def(args.def_file)
    directions = read_tech(args.tech_lef)
    failures = []
    print(f"check lef: {args.lef} against {args.def_file}")

    # Outline
    die = layout["die"]
    size = (round(abstract.get("size", (0, 0))[0] * 1000), round(abstract.get("size", (0, 0))[1] * 1000))
    if size != (die[2] - die[0], die[3] - die[1]):
        failures.append(f"size {size} nm, die {die[2] - die[0]} x {die[3] - die[1]} nm")

    # Layout cell of the same name and outline
    if args.gds:
        import klayout.db

        stream = klayout.db.Layout()
        stream.read(args.gds)
        tops = stream.top_cells()
        if len(tops) != 1 or tops[0].name != abstract.get("foreign"):
            failures.append(f"{args.gds} has the top cells {[cell.name for cell in tops]}, the abstract names {abstract.get('foreign')}")
        else:
            box = tops[0].dbbox()
            outline = (round(box.left * 1000), round(box.bottom * 1000), round(box.right * 1000), round(box.top * 1000))
            if outline != (0, 0) + size:
                failures.append(f"{args.gds} spans {outline} nm, the abstract {size} nm")

    # Pins as placed, signal pins on their tracks
    off_track = 0
    for name, pin in layout["pins"].items():
        lef_pin = abstract["pins"].get(name)
        if lef_pin is None:
            failures.append(f"pin {name} is missing")
            continue
        if (lef_pin.get("direction"), lef_pin.get("use")) != (pin["direction"], pin["use"]):
            failures.append(f"pin {name} is {lef_pin.get('direction')} {lef_pin.get('use')}, the layout's {pin['direction']} {pin['use']}")
        expected = placed_shapes(pin)
        if expected is None:
            failures.append(f"pin {name} is placed in an orientation that this check does not read")
        elif sorted(lef_pin["shapes"]) != expected:
            failures.append(f"pin {name} has other shapes than the layout")
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in lef_pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                failures.append(f"pin {name} is on {layer}")
            elif not on_track(layer, rect, layout, directions):
                off_track += 1
                failures.append(f"pin {name} is off the {layer} tracks")
    for name in abstract["pins"]:
        if name not in layout["pins"]:
            failures.append(f"pin {name} is not in the layout")

    # Supply pins on M8 and M9 over every strap of their net
    for name in ("VDD", "VSS"):
        lef_pin = abstract["pins"].get(name)
        if lef_pin is None:
            continue
        layers = {layer for layer, _ in lef_pin["shapes"]}
        if layers != set(SUPPLY_LAYERS):
            failures.append(f"supply pin {name} is on {sorted(layers)}, not on M8 and M9")
        straps = layout["supply"].get(name, [])
        if not straps:
            failures.append(f"the layout has no M8 or M9 strap of {name}")
        for layer, strap in straps:
            inside = [rect for pin_layer, rect in lef_pin["shapes"] if pin_layer == layer
                      and rect[0] <= strap[0] and rect[1] <= strap[1] and rect[2] >= strap[2] and rect[3] >= strap[3]]
            if not inside:
                failures.append(f"{name} strap {strap} on {layer} is outside its pins")

    # Obstructions over the whole core on M1 to M7, clear of every pin
    rows = layout["rows"]
    row_height = sorted({row[1] for row in rows})[1] - sorted({row[1] for row in rows})[0]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for layer in SIGNAL_LAYERS:
        rects = abstract["obs"].get(layer, [])
        share = covered_area(rects, core) / core_area
        if share < 1.0:
            failures.append(f"obstructions on {layer} cover {100 * share:.2f}% of the core")
    for name, lef_pin in abstract["pins"].items():
        for layer, rect in lef_pin["shapes"]:
            if any(overlaps(rect, obstruction) for obstruction in abstract["obs"].get(layer, [])):
                failures.append(f"pin {name} lies under an obstruction on {layer}")

    for failure in failures[:40]:
        print(f"check lef: FAIL, {failure}")
    if len(failures) > 40:
        print(f"check lef: FAIL, {len(failures) - 40} more")
    signal_pins = sum(1 for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"FIGURE lef_pins {len(abstract['pins'])}, off_track {off_track}, core obstructed on M1 to M7")
    print(f"check lef: {signal_pins} signal pins and {len(layout['pins']) - signal_pins} supply pins, {len(failures)} faults")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
