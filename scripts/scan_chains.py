#!/usr/bin/env python3
# Scan chains of a layout
"""Usage: scan_chains.py --def DEF --map CHAIN_MAP [--testbench-include FILE]

Traces every chain from scan_in[k] to scan_out[k] through the layout's connections, holds it to
the chain map, to the balance limit and to the rules for chain 0 and chain ends, and can write the
chain lengths and output polarities for the scan shift testbench. Spare flops (named spare_*)
stand outside the chains: every other flop must be on one, and a spare flop on a chain fails.
"""
import argparse
import re
import sys

BALANCE = 0.10
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
FIRST_STAGE = re.compile(r"(^|[./])first_stage($|[^A-Za-z0-9_])")
SPARE = re.compile(r"^spare_c\d+_")


def read_def(path):
    """Components and net connections of a DEF."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                statement.append(line)
                if ";" in line:
                    text = " ".join(statement)
                    statement = []
                    head = text.split(" + ")[0]
                    tokens = head.split()
                    if len(tokens) < 2 or tokens[0] != "-":
                        continue
                    name = tokens[1]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    nets[name] = pins
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--map", dest="chain_map", required=True)
    parser.add_argument("--testbench-include")
    arguments = parser.parse_args()

    masters, nets = read_def(arguments.definition)
    net_of = {}
    loads = {}
    driver = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = name
            if instance == "PIN":
                if pin.startswith("scan_out") or pin in ("out_valid", "in_ready", "ring_out_valid"):
                    loads.setdefault(name, []).append((instance, pin))
                else:
                    driver[name] = (instance, pin)
            elif pin in OUTPUT_PINS:
                driver[name] = (instance, pin)
            else:
                loads.setdefault(name, []).append((instance, pin))

    # Clock port of a register, back through tree buffers and clock gates
    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = masters.get(source, "")
            if pin == "GCLK":
                net = net_of.get((source, "CLK"))
            elif PASS_THROUGH.match(master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    # Next element of a chain from a net, through buffers and inverters only
    def successors(net, inverted, seen):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append((instance, pin, inverted))
                continue
            master = masters.get(instance, "")
            if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                found.append((instance, pin, inverted))
            elif pin == "A" and PASS_THROUGH.match(master) and instance not in seen:
                seen.add(instance)
                output = net_of.get((instance, "Y"))
                if output:
                    found.extend(successors(output, inverted ^ bool(INVERTING.match(master)), seen))
        return found

    # Trace each chain
    ports = {pin for pins in nets.values() for instance, pin in pins if instance == "PIN"}
    chain_count = 0
    while f"scan_in[{chain_count}]" in ports:
        chain_count += 1
    chains = []
    failures = []
    if chain_count == 0:
        failures.append("no port scan_in[0]")
    for k in range(chain_count):
        net = net_of.get(("PIN", f"scan_in[{k}]"))
        cells = []
        inverted = False
        end = None
        while net is not None:
            found = successors(net, inverted, set())
            if len(found) != 1:
                failures.append(f"chain {k}: {len(found)} successors after {len(cells)} cells")
                break
            instance, pin, inverted = found[0]
            if instance == "PIN":
                end = pin
                break
            cells.append((instance, masters[instance]))
            if pin == "SI":
                inverted = not inverted
                net = net_of.get((instance, "QN"))
            else:
                net = net_of.get((instance, "Q"))
            if net is None:
                failures.append(f"chain {k}: {instance} drives nothing")
        if end != f"scan_out[{k}]":
            failures.append(f"chain {k} ends at {end}")
        chains.append((cells, inverted))

    # Chain map as written at stitching
    chain_map = {}
    with open(arguments.chain_map) as mapping:
        for line in mapping:
            words = line.split()
            if len(words) == 4 and not line.startswith("#"):
                chain_map.setdefault(int(words[0]), []).append(words[2])

    # Judge every chain
    lengths = []
    for k, (cells, inverted) in enumerate(chains):
        flops = [instance for instance, master in cells if master.startswith("SDF")]
        latches = [instance for instance, master in cells if master.startswith("DLL")]
        lengths.append(len(flops))
        print(f"chain {k:2d}: {len(flops)} flops, {len(latches)} lockup latches, "
              f"scan_out {'inverted' if inverted else 'true'}")
        if flops and FIRST_STAGE.search(flops[-1]):
            failures.append(f"chain {k} ends on the synchronizer first stage {flops[-1]}")
        if chain_map.get(k) != flops:
            failures.append(f"chain {k} differs from the chain map")
        spares = [instance for instance in flops if SPARE.match(instance)]
        if spares:
            failures.append(f"chain {k} holds spare flops, {spares[0]} first")
        ring = [clock_port(instance) == "ring_clk" for instance in flops]
        if k == 0:
            count = sum(ring)
            if count and (ring[:count] != [True] * count or len(latches) != 1
                          or cells.index((latches[0], masters[latches[0]])) != count):
                failures.append("chain 0 does not start with the ring flops behind one lockup latch")
        elif any(ring) or latches:
            failures.append(f"chain {k} holds ring flops or a latch")
    if not lengths:
        failures.append("no chain traced")
    else:
        longest = max(lengths)
        shortest = min(lengths)
        spread = (longest - shortest) / shortest if shortest else float("inf")
        print(f"chains: {len(lengths)}, {sum(lengths)} flops, {shortest} to {longest} a chain")
        print(f"FIGURE chain_balance_pct {100.0 * spread:.1f}")
        if spread > BALANCE:
            failures.append(f"chains differ by {100.0 * spread:.1f}%, over {100.0 * BALANCE:.0f}%")
        spare_flops = sum(1 for instance, master in masters.items()
                          if master.startswith(("SDF", "DFF")) and SPARE.match(instance))
        registers = sum(1 for instance, master in masters.items()
                        if master.startswith(("SDF", "DFF")) and not SPARE.match(instance))
        print(f"chains: {registers} function flops, {spare_flops} spare flops outside the chains")
        chained = {instance for cells, _ in chains for instance, master in cells if master.startswith("SDF")}
        unchained = sorted(instance for instance, master in masters.items()
                           if master.startswith(("SDF", "DFF")) and not SPARE.match(instance)
                           and instance not in chained)
        if unchained:
            failures.append(f"{len(unchained)} of {registers} function flops are on no chain, {unchained[0]} first")

    # Lengths and polarities for the testbench
    if arguments.testbench_include and lengths:
        with open(arguments.testbench_include, "w") as include:
            include.write("// Generated by scripts/scan_chains.py from the routed layout\n")
            include.write(f"localparam int CHAINS = {len(lengths)};\n")
            include.write(f"localparam int LONGEST = {max(lengths)};\n")
            include.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
            include.write("localparam bit INVERTS [CHAINS] = '{"
                          + ", ".join("1'b1" if inverted else "1'b0" for _, inverted in chains) + "};\n")

    for failure in failures:
        print(f"chains: FAIL, {failure}")
    if failures:
        return 1
    print(f"chains: PASS, balanced within {100.0 * BALANCE:.0f}%, chain map matched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
