#!/usr/bin/env python3
# Footprint of a build against the committed table
"""Usage: check_footprint.py --footprint TABLE --lef LEF --def DEF

Compares the abstract's size and every pin's direction, use, layer and rectangles, and the
layout's die, core and macro places, with the footprint table. Prints its figure and exits 1
on any difference, a missing file or a line that it cannot read.
"""
import argparse
import re
import sys

ROW_HEIGHT = 270
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "CLASS", "ORIGIN",
                  "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER",
                  "RECT", "OBS", "END"}


class Unreadable(Exception):
    pass


def nanometres(text):
    return round(float(text) * 1000)


def read_table(path):
    table = {"macros": {}, "pins": {}}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] in ("die", "core") and len(words) == 5:
                    table[words[0]] = tuple(nanometres(value) for value in words[1:5])
                elif words[0] == "macro" and len(words) == 5:
                    table["macros"][words[1]] = (nanometres(words[2]), nanometres(words[3]), words[4])
                elif words[0] == "pin" and len(words) == 9:
                    pin = table["pins"].setdefault(words[1], {"direction": words[2], "use": words[3], "shapes": []})
                    pin["shapes"].append((words[4], tuple(nanometres(value) for value in words[5:9])))
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {number}: {line.strip()}")
    if "die" not in table or "core" not in table or not table["macros"] or not table["pins"]:
        raise Unreadable(f"{path} lacks the die, the core, the macros or the pins")
    return table


def read_lef(path):
    abstract = {"pins": {}, "macros": []}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword not in LEF_STATEMENTS:
                raise Unreadable(f"{path} line {number}: {line.strip()}")
            try:
                if keyword == "MACRO":
                    abstract["macros"].append(words[1])
                elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise Unreadable(f"{path} line {number}: the origin is not 0 0")
                elif keyword == "SIZE":
                    abstract["size"] = (nanometres(words[1]), nanometres(words[3]))
                elif keyword == "PIN":
                    pin = {"direction": None, "use": None, "shapes": []}
                    abstract["pins"][words[1]] = pin
                elif keyword == "OBS":
                    pin = None
                    in_obstruction = True
                elif keyword == "END" and len(words) == 1:
                    in_obstruction = False
                elif keyword in ("DIRECTION", "USE") and pin is not None:
                    pin[keyword.lower()] = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and not in_obstruction:
                    if pin is None or len(words) != 5:
                        raise ValueError
                    pin["shapes"].append((layer, tuple(nanometres(value) for value in words[1:5])))
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number}: {line.strip()}")
    if abstract["macros"] != ["fps_engine"] or "size" not in abstract or not abstract["pins"]:
        raise Unreadable(f"{path} holds no single fps_engine macro with a size and pins")
    return abstract


def read_def(path):
    layout = {"rows": [], "macros": {}}
    section = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[3] != "1000":
                    raise Unreadable(f"{path}: {words[3]} units a micron, not 1000")
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path} line {number}: {line.strip()}")
                    layout["die"] = tuple(numbers)
                elif words[0] == "ROW":
                    match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$", line.strip())
                    if not match:
                        raise Unreadable(f"{path} line {number}: {line.strip()}")
                    layout["rows"].append(tuple(int(value) for value in match.groups()))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    break
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            match = re.match(r"- (\S+) (\S+) .*?(?:\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) )?;$", line.strip())
            if not match:
                raise Unreadable(f"{path} line {number}: {line.strip()}")
            name, master, x, y, orientation = match.groups()
            if master.startswith("fakeram"):
                if x is None:
                    raise Unreadable(f"{path} line {number}: macro {name} is not placed")
                layout["macros"][name] = (int(x), int(y), orientation)
    if "die" not in layout or not layout["rows"] or not layout["macros"]:
        raise Unreadable(f"{path} has no die area, no rows or no macros")
    return layout


def read_def_pins(path):
    """Pins of a DEF as the table gives them: direction, use and absolute shapes."""
    pins = {}
    pin = None
    section = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not section:
                section = text.startswith("PINS ")
                continue
            if text == "END PINS":
                break
            head = re.match(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\S+) \+ USE (\S+)$", text)
            shape = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", text)
            place = re.match(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) N ;$", text)
            if head:
                pin = {"direction": head.group(2), "use": head.group(3), "shapes": [], "offsets": []}
                pins[head.group(1)] = pin
            elif shape and pin is not None:
                pin["offsets"].append((shape.group(1), tuple(int(value) for value in shape.groups()[1:])))
            elif place and pin is not None:
                x, y = int(place.group(1)), int(place.group(2))
                pin["shapes"] = [(layer, (x0 + x, y0 + y, x1 + x, y1 + y)) for layer, (x0, y0, x1, y1) in pin.pop("offsets")]
            elif text != "+ PORT":
                raise Unreadable(f"{path} line {number}: {text}")
    if not pins or any("offsets" in pin for pin in pins.values()):
        raise Unreadable(f"{path} has no pins, or a pin without a place")
    return pins


def macro_tag(name, tags):
    found = [tag for tag in tags if re.search(rf"(^|[/.])u_{tag}([/.]|$)", name.replace("\\", ""))]
    return found[0] if len(found) == 1 else None


def microns(values):
    return " ".join(f"{value / 1000:.3f}" for value in values)


def compare(table, abstract, layout):
    differences = []

    # Outline of the abstract and of the layout
    width, height = table["die"][2] - table["die"][0], table["die"][3] - table["die"][1]
    if abstract["size"] != (width, height):
        differences.append(f"LEF size {microns(abstract['size'])}, footprint {microns((width, height))}")
    if layout["die"] != table["die"]:
        differences.append(f"DEF die {microns(layout['die'])}, footprint {microns(table['die'])}")
    rows = layout["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)
    if core != table["core"]:
        differences.append(f"DEF core {microns(core)}, footprint {microns(table['core'])}")

    # Pins of the abstract
    for name in sorted(set(table["pins"]) - set(abstract["pins"])):
        differences.append(f"pin {name} missing from the LEF")
    for name in sorted(set(abstract["pins"]) - set(table["pins"])):
        differences.append(f"pin {name} is in the LEF but not in the footprint")
    for name in sorted(set(table["pins"]) & set(abstract["pins"])):
        expected = table["pins"][name]
        found = abstract["pins"][name]
        if (found["direction"], found["use"]) != (expected["direction"], expected["use"]):
            differences.append(f"pin {name} is {found['direction']} {found['use']}, "
                               f"footprint {expected['direction']} {expected['use']}")
        if sorted(found["shapes"]) != sorted(expected["shapes"]):
            shown = [f"{layer} {microns(rect)}" for layer, rect in sorted(found["shapes"])[:2]]
            wanted = [f"{layer} {microns(rect)}" for layer, rect in sorted(expected["shapes"])[:2]]
            differences.append(f"pin {name} at {', '.join(shown) or 'nothing'}, footprint {', '.join(wanted)}")

    # Macro places of the layout
    placed = {}
    for name, place in layout["macros"].items():
        tag = macro_tag(name, table["macros"])
        if tag is None or tag in placed:
            differences.append(f"macro {name} matches no single free tag of the footprint")
        else:
            placed[tag] = (name, place)
    for tag, (x, y, orientation) in table["macros"].items():
        if tag not in placed:
            differences.append(f"macro {tag} missing from the DEF")
            continue
        name, (found_x, found_y, found_orientation) = placed[tag]
        if (found_x, found_y, ORIENTATIONS.get(found_orientation, found_orientation)) != (x, y, orientation):
            differences.append(f"macro {tag} ({name}) at {microns((found_x, found_y))} {found_orientation}, "
                               f"footprint {microns((x, y))} {orientation}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--footprint", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    arguments = parser.parse_args()

    try:
        print(f"footprint: reading {arguments.footprint}", flush=True)
        table = read_table(arguments.footprint)
        print(f"footprint: reading {arguments.lef}", flush=True)
        abstract = read_lef(arguments.lef)
        print(f"footprint: reading {arguments.definition}", flush=True)
        layout = read_def(arguments.definition)
    except (OSError, Unreadable) as error:
        print(f"footprint: FAIL, cannot read {error}")
        return 1

    differences = compare(table, abstract, layout)
    shape_count = sum(len(pin["shapes"]) for pin in table["pins"].values())
    print(f"footprint: die {microns(table['die'][2:])} um, {len(table['macros'])} macros, "
          f"{len(table['pins'])} pins with {shape_count} rectangles compared")
    for text in differences[:20]:
        print(f"footprint: FAIL, {text}")
    if len(differences) > 20:
        print(f"footprint: FAIL, and {len(differences) - 20} more differences")
    print(f"FIGURE footprint_differences {len(differences)}")
    if differences:
        return 1
    print("footprint: PASS, the LEF and the macro places match the committed footprint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
