#!/usr/bin/env python3
"""Wrapper that instantiates the block by its port list."""

import re
import sys


def main():
    netlist, output = sys.argv[1:3]
    with open(netlist) as source:
        text = source.read(1 << 20)
    header = re.search(r"module\s+fps_engine\s*\(([^;]*)\);", text)
    if not header:
        print(f"handoff wrapper: FAIL, no module fps_engine in {netlist}")
        sys.exit(1)
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = []
    for line in text[header.end():].split("\n"):
        match = re.match(r"\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\w+)\s*;", line)
        if match:
            declarations.append(match.groups())
        elif line.strip():
            break
    declared = {name for _, _, name in declarations}
    if set(names) != declared:
        print(f"handoff wrapper: FAIL, ports without a declaration: {sorted(set(names) ^ declared)}")
        sys.exit(1)

    lines = [f"module fps_engine_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip() + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append("  fps_engine u_engine (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"handoff wrapper: {len(names)} ports, {output}")


if __name__ == "__main__":
    main()
