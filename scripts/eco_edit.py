#!/usr/bin/env python3
# Functional edit of a metal-only ECO

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def plain(name):
    return name.strip().lstrip("\\").strip()


def register_name(instance):
    return plain(instance).split("$")[0]


def read_liberty(paths):
    directions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
                sequential.add(cell)
    return directions, sequential


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1] + " ")
        return [plain(part) for part in parts if part.strip()]
    return [plain(expression)] if expression else []


class Netlist:
    def __init__(self, path, directions, sequential, macros):
        text = open(path).read()
        body = text[text.index(";", text.index("module")) + 1:]
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.sequential = set()
        for statement in body.split(";\n"):
            match = INSTANCE.match(statement + ";")
            if not match or match.group(1) in ("wire", "input", "output", "inout", "assign"):
                continue
            master, name = match.group(1), plain(match.group(2))
            known = master in directions
            if not known or master in sequential or master in macros:
                self.sequential.add(name)
            pins = {}
            for pin, expression in CONNECTION.findall(match.group(3)):
                nets = split_nets(expression)
                pins[pin] = nets
                direction = directions.get(master, {}).get(pin, "input" if known else "unknown")
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
            self.cells[name] = (master, pins)

    def support(self, net):
        sources = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                sources.add(net)
                continue
            name = driver[0]
            if name in self.sequential:
                sources.add(register_name(name))
                continue
            for pin, nets in self.cells[name][1].items():
                if pin != driver[1]:
                    stack.extend(nets)
        return sources

    def endpoints(self, pins):
        found = {}
        for name in self.sequential:
            for pin, nets in self.cells[name][1].items():
                if pin in pins and nets:
                    found[(register_name(name), pin)] = nets[0]
        return found

    def reached(self, instance):
        found = set()
        seen = {instance}
        stack = [instance]
        while stack:
            name = stack.pop()
            master, pins = self.cells[name]
            for pin, nets in pins.items():
                if self.drivers.get(nets[0] if nets else None, (None,))[0] != name:
                    continue
                for load, load_pin in self.loads[nets[0]]:
                    if load in self.sequential:
                        found.add((register_name(load), load_pin))
                    elif load not in seen:
                        seen.add(load)
                        stack.append(load)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="views of the macros, which end every cone")
    parser.add_argument("--valid", required=True)
    parser.add_argument("--range", required=True, help="register and bits, such as u_ingress.s1_range[11:4]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty(args.liberty)
    macro_directions, _ = read_liberty(args.macro_liberty)
    directions.update(macro_directions)
    macros = set(macro_directions)
    print(f"eco-edit: reading {args.base}")
    base = Netlist(args.base, directions, sequential, macros)
    print(f"eco-edit: reading {args.patched}")
    patched = Netlist(args.patched, directions, sequential, macros)

    register, high, low = re.match(r"(.+)\[(\d+):(\d+)\]$", args.range).groups()
    range_bits = [f"{register}[{bit}]" for bit in range(int(low), int(high) + 1)]

    # Compare each endpoint's registers in the two netlists
    pins = {"D", "GATE"}
    base_ends = base.endpoints(pins)
    patched_ends = patched.endpoints(pins)
    common = sorted(set(base_ends) & set(patched_ends))
    print(f"eco-edit: {len(common)} register and clock gate inputs in both netlists")
    # Synthesis may drop a redundant register from a cone, which the
    # equivalence check judges; a register that a cone gains is a change
    changed = {}
    narrower = 0
    for end in common:
        before = base.support(base_ends[end])
        after = patched.support(patched_ends[end])
        if after - before:
            changed[end] = (sorted(after - before), sorted(before - after))
        elif before - after:
            narrower += 1
    for end, (added, removed) in sorted(changed.items()):
        print(f"eco-edit: {end[0]}/{end[1]} gains {' '.join(added)}, loses {' '.join(removed) or 'nothing'}")
    print(f"eco-edit: {narrower} other input(s) read fewer registers in the patched netlist, left to the equivalence check")
    expected = set(range_bits)
    wrong = [end for end, (added, removed) in changed.items() if set(added) != expected or removed]
    if not changed or wrong:
        print("eco-edit: FAIL the patched netlist changes more than the range term at its endpoints")
        return 1

    # Find the loads of the valid register that reach the changed inputs
    valid_net = args.valid
    moved = []
    for load, pin in base.loads[valid_net]:
        if load in base.sequential:
            if (register_name(load), pin) in changed:
                moved.append((load, pin))
            continue
        reached = base.reached(load)
        hit = reached & set(changed)
        if not hit:
            continue
        if reached - set(changed):
            print(f"eco-edit: FAIL {load}/{pin} also feeds {sorted(reached - set(changed))[:4]}")
            return 1
        moved.append((load, pin))
        print(f"eco-edit: {load}/{pin} ({base.cells[load][0]}) reaches only {sorted(hit)}")
    covered = set()
    for load, pin in moved:
        covered |= base.reached(load) if load not in base.sequential else {(register_name(load), pin)}
    if covered != set(changed):
        print(f"eco-edit: FAIL the loads reach {sorted(covered)}, not every changed input")
        return 1

    with open(args.out, "w") as out:
        out.write(f"valid {valid_net}\n")
        for bit in range_bits:
            if bit not in base.drivers:
                print(f"eco-edit: FAIL no net {bit} in the base netlist")
                return 1
            out.write(f"range {bit}\n")
        for load, pin in moved:
            out.write(f"load {load} {pin}\n")
        for end in sorted(changed):
            out.write(f"endpoint {end[0]} {end[1]}\n")
    print(f"eco-edit: {len(moved)} load pin(s) move from {valid_net} to the new term, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
