#!/usr/bin/env python3
# Power by clock-tree group
"""Usage: power_groups.py --table TABLE --netlist NETLIST --limits LIMITS [--clock-pins TABLE]
                       [--csv FILE] [--reference TABLE [--reference-netlist NETLIST]]
                       [--activity ACTIVITY [--gates-csv FILE]]

TABLE is a per-instance power table (instance, cell, internal_w, switching_w, leakage_w,
total_w), and NETLIST the flat netlist of the same database. --clock-pins names the flip-flops'
table with their clock pins alone, --reference a second table to print beside the first, and
--activity the activity file for the clock gate and macro enable tables.
"""
import argparse
import collections
import csv
import re
import sys
import tomllib

CLOCK_PORTS = ("clk", "ring_clk")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDFH|DFF|DLL)")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DRIVE_BUFFER = re.compile(r"_drive\d+$")
TREE_KINDS = (
    (re.compile(r"^clock_(trunk|htree)_"), "trunk and H-tree"),
    (re.compile(r"^clock_(tap|ring)_delay_"), "tap delay"),
    (re.compile(r"^clkbuf_"), "builder"),
)
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_BUCKETS = ((1, 1), (2, 2), (3, 4), (5, 8), (9, 16), (17, 32), (33, 64), (65, None))
DUTY_BUCKETS = ((0.0, 0.0), (0.0, 0.01), (0.01, 0.05), (0.05, 0.10), (0.10, 0.25), (0.25, 0.50),
                (0.50, 0.75), (0.75, 1.0))

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.X | re.S)


def fail(message):
    print(f"power groups: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


class Netlist:
    """Flat gate-level netlist: cells, pin connections and the nets' loads."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.alias = {}
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            fail(f"cannot read the netlist: {error}")
        self.tokens = []
        line = 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "other":
                fail(f"{path} line {line}: unexpected character {match.group()!r}")
            if kind not in ("space", "comment"):
                value = match.group()
                if kind == "escaped":
                    value = value[1:]
                self.tokens.append((kind, value, line))
            line += match.group().count("\n")
        self.position = 0
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path} ends inside a statement")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            fail(f"{self.path} line {line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def net_reference(self):
        kind, value, line = self.peek()
        if kind == "number":
            self.position += 1
            return None
        if kind not in ("name", "escaped"):
            fail(f"{self.path} line {line}: expected a net, found {value!r}")
        self.position += 1
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            value = f"{value}[{index}]"
        return value

    def expression(self):
        if self.peek()[1] == ")":
            return []
        if self.peek()[1] == "{":
            self.take("{")
            nets = [self.net_reference()]
            while self.peek()[1] == ",":
                self.take(",")
                nets.append(self.net_reference())
            self.take("}")
            return nets
        return [self.net_reference()]

    def skip_range(self):
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            self.take(":")
            last = int(self.take())
            self.take("]")
            return first, last
        return None

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            kind, word, line = self.peek()
            if word == "module":
                modules += 1
                if modules > 1:
                    fail(f"{self.path} line {line}: a second module; the netlist must be flat")
                self.take()
                self.take()
                self.take("(")
                while self.peek()[1] != ")":
                    self.take()
                self.take(")")
                self.take(";")
            elif word == "endmodule":
                self.take()
            elif word in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.skip_range()
                while True:
                    name = self.take()
                    if word == "input":
                        if bits:
                            low, high = min(bits), max(bits)
                            self.inputs.update(f"{name}[{i}]" for i in range(low, high + 1))
                        else:
                            self.inputs.add(name)
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.net_reference()
                self.take("=")
                right = self.net_reference()
                self.take(";")
                if left is not None and right is not None:
                    self.alias[left] = right
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                fail(f"{self.path} line {line}: statement not understood at {word!r}")
        if modules != 1:
            fail(f"{self.path} holds no module")
        for net, connections in list(self.loads.items()):
            target = self.resolve(net)
            if target != net:
                self.loads[target].extend(connections)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def instance(self):
        cell = self.take()
        kind, name, line = self.peek()
        if kind not in ("name", "escaped"):
            fail(f"{self.path} line {line}: instance of {cell} has no name")
        self.take()
        if name in self.cells:
            fail(f"{self.path} line {line}: instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, nets in pins.items():
            for net in nets:
                if net is not None:
                    self.loads[net].append((name, pin))

    def source_through_buffers(self, net):
        """The net ahead of any non-inverting buffers that repair put on a net."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            ahead = None
            for instance, pin in self.loads.get(net, []):
                if pin == "Y" and re.match(r"^(BUF|HB)", self.cells[instance]):
                    ahead = self.net(instance, "A")
            if ahead is None:
                return net
            net = ahead
        return net

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        if len(nets) != 1 or nets[0] is None:
            return None
        return self.resolve(nets[0])


def tree_kind(name):
    for pattern, kind in TREE_KINDS:
        if pattern.match(name):
            return kind
    return "other buffer"


def trace_clocks(netlist):
    """Role of every instance on the clock trees, as a dict of instance to a record."""
    roles = {}
    strays = []
    for port in CLOCK_PORTS:
        if port not in netlist.inputs:
            fail(f"{netlist.path} has no input port {port}")
        queue = collections.deque([(netlist.resolve(port), 0, None, 0)])
        while queue:
            net, level, gate, behind = queue.popleft()
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cells[instance]
                if PASS_THROUGH.match(cell) and pin == "A":
                    output = netlist.net(instance, "Y")
                    if gate is None:
                        roles[instance] = {"role": "tree", "domain": port, "level": level + 1,
                                           "kind": tree_kind(instance)}
                    else:
                        kind = "drive buffer" if DRIVE_BUFFER.search(instance) else "gated tree buffer"
                        roles[instance] = {"role": "gated", "domain": port, "level": behind + 1,
                                           "kind": kind, "gate": gate}
                    if output is not None:
                        queue.append((output, level + 1, gate, behind + 1 if gate else 0))
                elif GATE.match(cell) and pin == "CLK":
                    roles[instance] = {"role": "gate", "domain": port, "level": level + 1, "gate": gate}
                    output = netlist.net(instance, "GCLK")
                    if output is not None:
                        queue.append((output, level + 1, instance, 0))
                elif FLOP.match(cell) and pin == "CLK":
                    roles[instance] = {"role": "flop", "domain": port, "gate": gate}
                elif MACRO.match(cell) and pin == "clk":
                    roles[instance] = {"role": "macro clock", "domain": port, "gate": gate}
                elif not (GATE.match(cell) and pin == "GCLK") and not (PASS_THROUGH.match(cell) and pin == "Y"):
                    strays.append(f"{instance}/{pin} ({cell})")
    return roles, strays


def read_table(path):
    rows = {}
    try:
        source = open(path, newline="")
    except OSError as error:
        fail(f"cannot read the power table: {error}")
    with source:
        header = source.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} line 1: header {header} is not {HEADER}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, not 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power is not a number: {line.strip()}")
            if fields[0] in rows:
                fail(f"{path} line {number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_stated_power(path):
    try:
        with open(path, "rb") as source:
            limits = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the limits: {error}")
    stated = limits.get("power", {}).get("macro_mw")
    if not stated:
        fail(f"{path} states no [power] macro_mw")
    return stated


def group_of(instance, cell, roles, flop_split):
    role = roles.get(instance)
    if role:
        domain = role["domain"]
        if role["role"] == "tree":
            return (domain, 1, role["level"], f"tree level {role['level']}, {role['kind']}")
        if role["role"] == "gated":
            return (domain, 2, role["level"], f"behind gates, level {role['level']}, {role['kind']}")
        if role["role"] == "gate":
            return (domain, 3, 0, "clock gates")
        if role["role"] == "flop":
            return (domain, 4, 0, "flip-flop clock pins" if flop_split else "flip-flops")
    if MACRO.match(cell):
        return ("", 6, 0, "macros")
    if FLOP.match(cell):
        return ("", 5, 0, "flip-flops off the clock trees")
    if PHYSICAL.match(cell):
        return ("", 9, 0, "physical cells")
    return ("", 8, 0, "data logic")


def group_power(table, netlist, roles, stated, clock_pins=None):
    """{group key: [count, internal, switching, leakage, total]} in watts."""
    missing = [name for name in netlist.cells if name not in table]
    if missing:
        fail(f"{len(missing)} netlist instances are not in the power table, such as {missing[0]}")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, (cell, values) in table.items():
        if instance not in netlist.cells and not PHYSICAL.match(cell):
            fail(f"{instance} ({cell}) of the power table is not in the netlist")
        split = clock_pins is not None and instance in clock_pins
        key = group_of(instance, cell, roles, split)
        if split:
            pin_internal = clock_pins[instance][1][0]
            rest = [values[0] - pin_internal, values[1], values[2], values[3] - pin_internal]
            clock_row = groups[key]
            clock_row[0] += 1
            clock_row[1] += pin_internal
            clock_row[4] += pin_internal
            row = groups[(key[0], key[1], 1, "flip-flops, other pins and leakage")]
            row[0] += 1
            for i, value in enumerate(rest):
                row[i + 1] += value
            continue
        row = groups[key]
        row[0] += 1
        for i, value in enumerate(values):
            row[i + 1] += value
        if MACRO.match(cell):
            if cell not in stated:
                fail(f"the limits state no power for macro {cell}")
            row = groups[("", 7, 0, "macros, stated power")]
            row[0] += 1
            row[4] += stated[cell] * 1e-3
    return groups


def by_kind(groups):
    """The same groups with the tree levels added together."""
    merged = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for (domain, order, level, name), values in groups.items():
        if order in (1, 2):
            key = (domain, order, 0, re.sub(r"level \d+, ", "", name))
        else:
            key = (domain, order, level, name)
        for i, value in enumerate(values):
            merged[key][i] += value
    return merged


def label(key):
    domain, _, _, name = key
    return f"{domain}: {name}" if domain else name


def rst_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)), rule]
    for row in rows:
        cells = [str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                 for i, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells))
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def sort_key(key):
    domain, order, level, name = key
    return (CLOCK_PORTS.index(domain) if domain in CLOCK_PORTS else len(CLOCK_PORTS), order, level, name)


def print_groups(groups, csv_path):
    rows = []
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for key in sorted(groups, key=sort_key):
        count, internal, switching, leakage, power = groups[key]
        if "clock pins" not in key[3] and "stated" not in key[3]:
            total[0] += count
        for i in range(1, 5):
            total[i] += groups[key][i]
        rows.append([label(key), count, milliwatts(internal), milliwatts(switching),
                     milliwatts(leakage), milliwatts(power)])
    rows.append(["total", total[0]] + [milliwatts(value) for value in total[1:]])
    print(rst_table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], rows))
    if csv_path:
        with open(csv_path, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            writer.writerows(rows)
    return total


def print_comparison(groups, reference, csv_path):
    rows = []
    keys = sorted(set(groups) | set(reference), key=sort_key)
    sums = [0.0, 0.0]
    for key in keys:
        ours = groups.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        theirs = reference.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        sums[0] += ours[4]
        sums[1] += theirs[4]
        rows.append([label(key), ours[0], theirs[0], milliwatts(ours[4]), milliwatts(theirs[4]),
                     milliwatts(ours[4] - theirs[4]),
                     f"{(ours[4] - theirs[4]) / theirs[4] * 100:+.1f}" if theirs[4] else "--"])
    rows.append(["total", "", "", milliwatts(sums[0]), milliwatts(sums[1]), milliwatts(sums[0] - sums[1]),
                  f"{(sums[0] - sums[1]) / sums[1] * 100:+.1f}"])
    print(rst_table(["Group", "Cells", "Ref. cells", "Total mW", "Ref. mW", "Difference mW", "%"], rows))
    if csv_path:
        with open(csv_path, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["group", "cells", "reference_cells", "total_mw", "reference_mw", "difference_mw",
                             "difference_percent"])
            writer.writerows(rows)


def read_activity(path):
    """{instance.pin: (transitions per second, duty)} of a sign-off activity file."""
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read the activity: {error}")
    with source:
        for number, line in enumerate(source, start=1):
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path} line {number}: no number pair: {line.strip()}")
            elif line.startswith("foreach "):
                break
            elif line.strip():
                fail(f"{path} line {number} not understood: {line.strip()}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def pin_activity(activity, instance, pin):
    name = f"{instance}.{pin}"
    if name not in activity:
        fail(f"the activity has no entry for {name}")
    return activity[name]


def bucket_label(low, high, percent=False):
    if percent:
        if low == high:
            return f"{low * 100:.0f}%"
        return f"{low * 100:.0f} to {high * 100:.0f}%"
    if high is None:
        return f"{low} or more"
    return str(low) if low == high else f"{low} to {high}"


def gate_report(netlist, roles, table, clock_pins, activity, csv_path):
    if "clk" not in activity or activity["clk"][0] <= 0:
        fail("the activity gives clk no transitions")
    period_rate = activity["clk"][0]
    gates = {name: {"flops": 0, "macros": 0, "buffers": [], "flop_power": 0.0}
             for name, role in roles.items() if role["role"] == "gate"}
    for name, role in roles.items():
        gate = role.get("gate")
        if gate is None or role["role"] == "gate":
            continue
        if role["role"] == "flop":
            gates[gate]["flops"] += 1
            gates[gate]["flop_power"] += clock_pins[name][1][0]
        elif role["role"] == "macro clock":
            gates[gate]["macros"] += 1
        elif role["role"] == "gated":
            gates[gate]["buffers"].append(name)
    records = []
    for name, gate in gates.items():
        enable_rate, enable_duty = pin_activity(activity, name, "ENA")
        clock_rate, _ = pin_activity(activity, name, "GCLK")
        own = table[name][1][3]
        buffers = sum(table[buffer][1][3] for buffer in gate["buffers"])
        records.append({
            "gate": name, "domain": roles[name]["domain"],
            "enable": netlist.source_through_buffers(netlist.net(name, "ENA")),
            "registers": gate["flops"], "macros": gate["macros"], "buffers": len(gate["buffers"]),
            "enable_duty": enable_duty, "enable_rate": enable_rate,
            "edges_per_cycle": clock_rate / period_rate, "gate_w": own, "buffer_w": buffers,
            "flop_clock_w": gate["flop_power"], "power_w": own + buffers + gate["flop_power"]})
    if csv_path:
        with open(csv_path, "w", newline="") as output:
            writer = csv.DictWriter(output, fieldnames=list(records[0]))
            writer.writeheader()
            writer.writerows(sorted(records, key=lambda record: -record["power_w"]))

    core = [record for record in records if record["domain"] == "clk"]
    print(f"\n{len(records)} clock gates ({len(core)} on clk), "
          f"{sum(record['registers'] for record in records)} registers and "
          f"{sum(record['macros'] for record in records)} macros behind them")

    rows = []
    for low, high in REGISTER_BUCKETS:
        chosen = [record for record in records
                  if record["registers"] >= low and (high is None or record["registers"] <= high)]
        rows.append(summary_row(bucket_label(low, high), chosen))
    chosen = [record for record in records if record["registers"] == 0]
    if chosen:
        rows.insert(0, summary_row("0 (macro gates)", chosen))
    print("\nRegisters behind each gate\n")
    print(rst_table(["Registers", "Gates", "Registers", "Mean duty", "Edges/cycle", "Power mW"], rows))

    rows = []
    for low, high in DUTY_BUCKETS:
        if low == high:
            chosen = [record for record in records if record["enable_duty"] == low]
        else:
            chosen = [record for record in records if low < record["enable_duty"] <= high]
        rows.append(summary_row(bucket_label(low, high, percent=True), chosen))
    print("\nEnable duty of each gate\n")
    print(rst_table(["ENA duty", "Gates", "Registers", "Mean duty", "Edges/cycle", "Power mW"], rows))

    # Gates of one synthesized enable, the copies and repair buffers included
    enables = collections.defaultdict(list)
    for record in records:
        enables[record["enable"]].append(record)
    rows = []
    for low, high in REGISTER_BUCKETS:
        chosen = [group for group in enables.values()
                  if len(group) >= low and (high is None or len(group) <= high)]
        gates_in = [record for group in chosen for record in group]
        if chosen:
            rows.append([bucket_label(low, high), len(chosen), len(gates_in),
                         sum(record["registers"] for record in gates_in),
                         milliwatts(sum(record["power_w"] for record in gates_in))])
    print(f"\n{len(enables)} synthesized enables\n")
    print(rst_table(["Gates per enable", "Enables", "Gates", "Registers", "Power mW"], rows))
    rows = []
    ranked = sorted(enables.items(), key=lambda item: -sum(record["power_w"] for record in item[1]))
    for enable, group in ranked[:15]:
        first = min((record["gate"] for record in group), key=lambda name: (len(name), name))
        rows.append([enable, len(group), sum(record["registers"] for record in group),
                     f"{group[0]['enable_duty']:.3f}", milliwatts(sum(record["power_w"] for record in group)),
                     first])
    print("\nEnables by power, first 15\n")
    print(rst_table(["ENA net", "Gates", "Registers", "Duty", "Power mW", "First gate"], rows))


def summary_row(name, chosen):
    registers = sum(record["registers"] for record in chosen)
    power = sum(record["power_w"] for record in chosen)
    if not chosen:
        return [name, 0, 0, "--", "--", milliwatts(0.0)]
    duty = sum(record["enable_duty"] for record in chosen) / len(chosen)
    edges = sum(record["edges_per_cycle"] for record in chosen) / len(chosen)
    return [name, len(chosen), registers, f"{duty:.3f}", f"{edges:.3f}", milliwatts(power)]


def macro_report(netlist, roles, activity):
    clock_rate = activity["clk"][0]
    rows = []
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        if not MACRO.match(cell):
            continue
        enable_rate, enable_duty = pin_activity(activity, name, "ce_in")
        write_rate, write_duty = pin_activity(activity, name, "we_in")
        edge_rate, _ = pin_activity(activity, name, "clk")
        gate = roles.get(name, {}).get("gate") or "none"
        rows.append([name, cell, f"{enable_duty:.4f}", f"{enable_rate / 1e6:.1f}", f"{write_duty:.4f}",
                     f"{edge_rate / clock_rate:.4f}", gate])
    print("\nMacro enables and clocks\n")
    print(rst_table(["Macro", "Cell", "ce_in duty", "ce_in MHz", "we_in duty", "clk edges/cycle", "Gate"], rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--clock-pins")
    parser.add_argument("--csv")
    parser.add_argument("--reference")
    parser.add_argument("--reference-netlist")
    parser.add_argument("--activity")
    parser.add_argument("--gates-csv")
    arguments = parser.parse_args()

    # Read and trace
    stated = read_stated_power(arguments.limits)
    print(f"power groups: reading {arguments.netlist}", flush=True)
    netlist = Netlist(arguments.netlist)
    roles, strays = trace_clocks(netlist)
    print(f"power groups: {len(netlist.cells)} instances, {len(roles)} on the clock trees", flush=True)
    for stray in strays[:10]:
        print(f"power groups: clock reaches a pin that is no clock input: {stray}")
    if strays:
        fail(f"{len(strays)} clock loads are neither buffers, gates, flip-flops nor macros")
    table = read_table(arguments.table)
    clock_pins = read_table(arguments.clock_pins) if arguments.clock_pins else None
    if clock_pins:
        extra = [name for name in clock_pins if roles.get(name, {}).get("role") != "flop"]
        if extra:
            fail(f"{len(extra)} instances of the clock-pin table are no clocked flip-flops, such as {extra[0]}")

    # Groups alone, or against a reference table
    if arguments.reference:
        reference_netlist = netlist
        reference_roles = roles
        if arguments.reference_netlist:
            reference_netlist = Netlist(arguments.reference_netlist)
            reference_roles, strays = trace_clocks(reference_netlist)
            if strays:
                fail(f"{len(strays)} clock loads of the reference netlist are neither buffers, gates, "
                     "flip-flops nor macros")
        groups = group_power(table, netlist, roles, stated)
        reference = group_power(read_table(arguments.reference), reference_netlist, reference_roles, stated)
        print_comparison(groups, reference, arguments.csv)
        print("\nBy kind\n")
        print_comparison(by_kind(groups), by_kind(reference), None)
    else:
        groups = group_power(table, netlist, roles, stated, clock_pins)
        total = print_groups(groups, arguments.csv)
        print("\nBy kind\n")
        print_groups(by_kind(groups), None)
        print(f"\npower groups: {total[0]} cells, {total[4] * 1e3:.3f} mW with the stated macro power")

    # Clock gates and macro enables
    if arguments.activity:
        if clock_pins is None:
            fail("--activity needs --clock-pins for the flip-flops' clock pin power")
        activity = read_activity(arguments.activity)
        gate_report(netlist, roles, table, clock_pins, activity, arguments.gates_csv)
        macro_report(netlist, roles, activity)


if __name__ == "__main__":
    main()
