#!/usr/bin/env python3
# ============================================================================
# scan_expect.py : expected scan chains from the netlist structure
# ============================================================================

import argparse
import re
import sys

from netlist import cells_used, read_liberty, read_netlist

SCAN_FLOP_RE  = re.compile(r"^SDF([HL])x[0-9]+_ASAP7")
CLOCK_PATH_RE = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
INVERTING_RE  = re.compile(r"^(INV|CKINV)")


def drivers_of(module, cells, parts=None):
    """Net to driver: (instance name, cell, pin), a port name, or an alias."""
    parts = parts or {}
    drivers = {}
    for name, direction in module.ports.items():
        if direction == "input":
            for bit in module.bits(name):
                drivers[bit] = ("port", bit)
    for left, right in module.assigns:
        drivers[left] = ("alias", right)
    for cell, name, pins in module.instances:
        if cell in parts:
            outputs = [port for port, direction in parts[cell].ports.items() if direction == "output"]
        else:
            outputs = cells[cell].outputs() if cell in cells else []
        for pin in outputs:
            for net in pins.get(pin, []):
                drivers[net] = ("cell", name, cell, pin)
    return drivers


def clock_source(net, drivers, pins_of):
    """Clock port behind a clock pin, and the inversions on the way."""
    inversions = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, inversions
        if driver[0] == "port":
            return driver[1], inversions
        if driver[0] == "alias":
            net = driver[1]
            continue
        _, name, cell, _ = driver
        if not CLOCK_PATH_RE.match(cell):
            return None, inversions
        if INVERTING_RE.match(cell):
            inversions += 1
        pin = "CLK" if cell.startswith("ICG") else "A"
        net = pins_of[name][pin][0]
    return None, inversions


def scan_flops(module, cells):
    """Scan flops of a module by clock port: counts of rising and falling."""
    drivers = drivers_of(module, cells)
    pins_of = {name: pins for _, name, pins in module.instances}
    domains = {}
    for cell, name, pins in module.instances:
        match = SCAN_FLOP_RE.match(cell)
        if not match:
            continue
        port, inversions = clock_source(pins["CLK"][0], drivers, pins_of)
        if inversions % 2:
            raise ValueError(f"{name}: inverted clock, chain timing not derived")
        edge = "rising" if match.group(1) == "H" else "falling"
        counts = domains.setdefault(port, {"rising": 0, "falling": 0})
        counts[edge] += 1
    return domains


def walk_chain(module, cells, drivers, pins_of, out_bit, parts):
    """Flops, inverting cells and links of odd inversion walking back from a
    scan output, and where the walk ended."""
    flops = 0
    inverters = 0
    odd_links = 0
    link = 0
    net = out_bit
    for _ in range(1_000_000):
        driver = drivers.get(net)
        if driver is None:
            return flops, inverters, odd_links, f"no driver on {net}"
        if driver[0] == "port":
            return flops, inverters, odd_links, driver[1]
        if driver[0] == "alias":
            net = driver[1]
            continue
        _, name, cell, pin = driver
        pins = pins_of[name]
        if SCAN_FLOP_RE.match(cell):
            flops += 1
            odd_links += link % 2
            link = 0
            following = "SI"
        elif cell in parts and pin == "scan_out":
            inner_flops, inner_inverters, inner_odd, end = parts[cell]
            if end != "scan_in":
                return flops, inverters, odd_links, f"{name} chain ends at {end}"
            flops += inner_flops
            inverters += inner_inverters
            odd_links += inner_odd + link % 2
            link = 0
            following = "scan_in"
        elif re.match(r"^(BUF|HB)", cell):
            following = "A"
        elif INVERTING_RE.match(cell):
            inverters += 1
            link += 1
            following = "A"
        else:
            return flops, inverters, odd_links, f"{name} ({cell}) drives {net}"
        if not pins.get(following):
            return flops, inverters, odd_links, f"{name} has no {following} net"
        net = pins[following][0]
    return flops, inverters, odd_links, "no end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", action="append", default=[],
                        help="MODULE=NETLIST of a partition placed in the level")
    parser.add_argument("--chain", nargs="+", required=True,
                        help="INDEX:SOURCE, where SOURCE is a clock port or an instance")
    parser.add_argument("--output", required=True, help="plusargs file")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    parts = {}
    for entry in arguments.part:
        module_name, path = entry.split("=", 1)
        parts[module_name] = read_netlist(path)[module_name]
    used = cells_used(modules)
    for part in parts.values():
        used |= {cell for cell, _, _ in part.instances}
    cells = read_liberty(arguments.liberty, used)

    top = modules[arguments.top]
    domains = scan_flops(top, cells)
    part_chains = {name: scan_flops(part, cells) for name, part in parts.items()}
    instance_of = {name: cell for cell, name, _ in top.instances}

    # The walk from each scan output back to its input is only reported. It
    # counts the inversions that the netlist really has, while the expected
    # stream keeps to the stitching rule of one inversion per flop.
    part_walks = {}
    for name, part in parts.items():
        part_drivers = drivers_of(part, cells)
        part_pins = {instance: pins for _, instance, pins in part.instances}
        part_walks[name] = walk_chain(part, cells, part_drivers, part_pins, "scan_out", {})
    top_drivers = drivers_of(top, cells, parts)
    top_pins = {instance: pins for _, instance, pins in top.instances}
    scan_out_bits = top.bits("scan_out")[::-1]

    # Every flop of a chain inverts once, since the chains are stitched from
    # QN to SI. Falling-edge flops end their chain, so each flop still adds
    # exactly one cycle.
    plusargs = []
    failed = False
    for entry in arguments.chain:
        index, source = entry.split(":", 1)
        if source in instance_of:
            module_name = instance_of[source]
            inner = part_chains.get(module_name)
            if inner is None or len(inner) != 1:
                print(f"scan_expect: {source} ({module_name}) has no single chain", file=sys.stderr)
                failed = True
                continue
            counts = next(iter(inner.values()))
        else:
            counts = domains.pop(source, None)
            if counts is None:
                print(f"scan_expect: no scan flops clocked from {source}", file=sys.stderr)
                failed = True
                continue
        length = counts["rising"] + counts["falling"]
        invert = length % 2
        flops, inverters, odd_links, end = walk_chain(top, cells, top_drivers, top_pins,
                                                      scan_out_bits[int(index)], part_walks)
        print(f"FIGURE scan_walk_flops_{arguments.top}_chain{index} {flops}")
        print(f"FIGURE scan_walk_inverters_{arguments.top}_chain{index} {inverters}")
        print(f"FIGURE scan_walk_odd_links_{arguments.top}_chain{index} {odd_links}")
        print(f"scan_expect: chain {index} walked back from its output: {flops} flops, "
              f"{inverters} inverting cells, {odd_links} links of odd inversion, ends at {end}")
        plusargs += [f"+length{index}={length}", f"+invert{index}={invert}"]
        print(f"FIGURE scan_flops_{arguments.top}_chain{index} {length}")
        print(f"scan_expect: chain {index} from {source}: {counts['rising']} rising, "
              f"{counts['falling']} falling, output {'inverted' if invert else 'true'}")

    for port, counts in domains.items():
        print(f"scan_expect: {sum(counts.values())} scan flops clocked from {port} on no chain",
              file=sys.stderr)
        failed = True

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
