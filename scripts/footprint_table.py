#!/usr/bin/env python3
# Footprint table from an abstract and a final layout
"""Usage: footprint_table.py --lef LEF --def DEF --source TEXT > flow/footprint.txt

Writes the die, the core, every macro's origin and orientation and every pin's shapes,
after checking that the abstract's pins are exactly the layout's.
"""
import argparse
import re
import sys

SITE = "asap7sc7p5t"
ROW_HEIGHT = 270
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


def fail(text):
    print(f"footprint table: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def nanometres(text):
    return round(float(text) * 1000)


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (nanometres(words[1]), nanometres(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["shapes"].append((layer, tuple(nanometres(value) for value in words[1:5])))
    if size is None or not pins:
        fail(f"{path} has no SIZE or no pins")
    return size, pins


def read_def(path):
    layout = {"rows": [], "macros": {}, "pins": {}}
    section = None
    pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[3] != "1000":
                    fail(f"{path} has {words[3]} units a micron, not 1000")
                elif words[0] == "DIEAREA":
                    layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
                elif words[0] == "ROW":
                    if words[2] != SITE or words[9] != "1":
                        fail(f"unexpected row: {line.strip()}")
                    layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fakeram"):
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if not match:
                    fail(f"unparsed macro line: {line.strip()}")
                layout["macros"][words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"direction": None, "use": None, "offsets": [], "origin": None}
                    layout["pins"][words[1]] = pin
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["offsets"].append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    if match.group(3) != "N":
                        fail(f"pin {words[1]} is placed {match.group(3)}, and only N is read")
                    pin["origin"] = (int(match.group(1)), int(match.group(2)))
    return layout


def microns(values):
    return " ".join(f"{value / 1000:.3f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--source", required=True, help="release and run that the files come from")
    arguments = parser.parse_args()

    print(f"footprint table: reading {arguments.lef}", file=sys.stderr)
    size, lef_pins = read_lef(arguments.lef)
    print(f"footprint table: reading {arguments.definition}", file=sys.stderr)
    layout = read_def(arguments.definition)

    # Die of both files
    die = layout.get("die")
    if die is None or die[:2] != (0, 0) or die[2:] != size:
        fail(f"DEF die {die} differs from the LEF size {size}")

    # Core as the rows' bounding box
    if not layout["rows"]:
        fail("the DEF has no rows")
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[0] + row[2] * row[3] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + ROW_HEIGHT)

    # Macros by the tag of their wrapper instance
    macros = {}
    for name, (x, y, orientation) in layout["macros"].items():
        match = re.search(r"(?:^|\.)u_(\w+)\.u_macro$", name.replace("\\", ""))
        if not match or match.group(1) in macros:
            fail(f"macro {name} has no wrapper tag of its own")
        if orientation not in ORIENTATIONS:
            fail(f"macro {name} is rotated ({orientation})")
        macros[match.group(1)] = (x, y, ORIENTATIONS[orientation])
    if len(macros) != 13:
        fail(f"{len(macros)} macros in the DEF, 13 expected")

    # Pins of the abstract against the layout's
    if set(lef_pins) != set(layout["pins"]):
        fail(f"pins only in the LEF: {sorted(set(lef_pins) - set(layout['pins']))[:5]}, "
             f"only in the DEF: {sorted(set(layout['pins']) - set(lef_pins))[:5]}")
    for name, pin in lef_pins.items():
        placed = layout["pins"][name]
        if placed["origin"] is None:
            fail(f"pin {name} is not placed in the DEF")
        origin_x, origin_y = placed["origin"]
        shapes = sorted((layer, (x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y))
                        for layer, (x0, y0, x1, y1) in placed["offsets"])
        if shapes != sorted(pin["shapes"]):
            fail(f"pin {name}: LEF shapes {sorted(pin['shapes'])[:2]} differ from DEF shapes {shapes[:2]}")
        if (pin["direction"], pin["use"]) != (placed["direction"], placed["use"]):
            fail(f"pin {name}: LEF {pin['direction']} {pin['use']}, DEF {placed['direction']} {placed['use']}")
    signal_count = sum(1 for pin in lef_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"footprint table: die {microns(size)} um, {len(macros)} macros, {signal_count} signal pins "
          f"and {len(lef_pins) - signal_count} supply pins agree in both files", file=sys.stderr)

    # Table
    print("# Footprint of fps_engine")
    print(f"# Generated by scripts/footprint_table.py from {arguments.source}")
    print(f"# ({arguments.lef.split('/')[-1]} and {arguments.definition.split('/')[-1]}). Do not edit.")
    print("# Lengths in um from the die's lower left corner. A macro is given by its wrapper's tag,")
    print("# its lower left corner and its orientation, a pin by one line for each rectangle.")
    print(f"die {microns((0, 0) + size)}")
    print(f"core {microns(core)}")
    for tag, (x, y, orientation) in sorted(macros.items(), key=lambda item: item[1][0]):
        print(f"macro {tag} {microns((x, y))} {orientation}")
    for name, pin in lef_pins.items():
        for layer, rect in pin["shapes"]:
            print(f"pin {name} {pin['direction']} {pin['use']} {layer} {microns(rect)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
