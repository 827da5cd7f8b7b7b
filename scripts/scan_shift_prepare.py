#!/usr/bin/env python3
"""Scan shift bench inputs: chain peeks and stagger delays."""

import argparse
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
LOCKUP = re.compile(r"^sg13g2_dllrq_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
BENCH_SCOPE = "g_level.dut"


def fail(message):
    print(f"scan_shift_prepare: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def verilog_name(name):
    """A name as a bench reference spells it, escaped where it is no identifier."""
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return f"\\{name} "


def read_chains(path):
    """Chains of a .chains file, each a list of (name, cell, in_pin, out_pin)."""
    if not path.is_file():
        fail(f"no chain order at {path}")
    chains = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if int(words[1]) != len(chains):
                fail(f"{path}: chain {words[1]} out of order")
            chains.append([])
        else:
            chains[-1].append((unescape(words[0]), words[1], words[2], words[3]))
    return chains


def read_instances(path):
    """Instance name to (cell, pin connections) for one netlist."""
    if not path.is_file():
        fail(f"no netlist at {path}")
    instances = {}
    for match in INSTANCE.finditer(path.read_text()):
        cell, name, body = match.groups()
        if cell not in KEYWORDS:
            name = name[1:] if name.startswith("\\") else name
            instances[name] = (cell, dict(PIN.findall(body)))
    return instances


def net_reference(scope, connection):
    """A bench expression for what a pin is connected to."""
    if re.match(r"^\d+'[bhd]\w+$", connection):
        return connection
    if connection.startswith("\\"):
        return f"{scope}.{connection} "
    return f"{scope}.{connection}"


def group_body(text, start):
    """Text between the brace at or after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    fail("unbalanced Liberty group")
    return ""


def subgroups(text, kind):
    """(argument, body) of every group of a kind, at any depth."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        found.append((match.group(1), group_body(text, match.end() - 1)))
    return found


class Liberty:
    def __init__(self, path):
        if not path.is_file():
            fail(f"no Liberty at {path}")
        self.text = path.read_text()
        self.path = path
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), self.text)
            if not match:
                fail(f"{self.path}: no cell {name}")
            self.cells[name] = group_body(self.text, match.end() - 1)
        return self.cells[name]

    def arc(self, cell, output, related):
        for pin, body in subgroups(self.cell(cell), "pin"):
            if pin != output:
                continue
            for _, timing in subgroups(body, "timing"):
                if re.search(r"related_pin\s*:\s*\"?%s\"?\s*;" % related, timing):
                    return timing
        fail(f"{self.path}: {cell} has no arc from {related} to {output}")
        return ""

    def delay(self, cell, output, related, chained=False):
        """Rise and fall delay of an arc at the lightest load of the table.
        The input transition is the table's sharpest, or for a cell that
        drives its own kind in a line, its own output transition."""
        timing = self.arc(cell, output, related)
        values = []
        for kind, transition in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
            slews, delays = self.first_column(timing, kind)
            slew = self.first_column(timing, transition)[1][0] if chained else slews[0]
            values.append(interpolate(slews, delays, slew))
        return tuple(values)

    def first_column(self, timing, kind):
        """Input transitions and the values at the lightest load of a table."""
        tables = subgroups(timing, kind)
        if not tables:
            fail(f"{self.path}: an arc has no {kind}")
        template, body = tables[0]
        layout = re.search(r"lu_table_template\s*\(\s*%s\s*\)\s*\{[^}]*variable_1\s*:\s*(\w+)"
                           % re.escape(template), self.text)
        if not layout or layout.group(1) != "input_net_transition":
            fail(f"{self.path}: table {template} is not indexed by input transition first")
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        rows = re.findall(r"\"([^\"]*)\"", body[body.index("values"):])
        slews = [float(value) for value in index.group(1).split(",")]
        return slews, [float(row.split(",")[0]) for row in rows]


def interpolate(points, values, at):
    if at <= points[0]:
        return values[0]
    for index in range(1, len(points)):
        if at <= points[index]:
            share = (at - points[index - 1]) / (points[index] - points[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def arcs_of(cell):
    if REGISTER.match(cell):
        return [("CLK", "Q")]
    if LOCKUP.match(cell):
        return [("D", "Q"), ("GATE_N", "Q")]
    return [("A", "X")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--partition", required=True, help="the partition's level, also its master in the top")
    parser.add_argument("--core-path", default="", help="hierarchy of the top's logic under the top, with its dot")
    parser.add_argument("--scan-dir", required=True, type=Path)
    parser.add_argument("--netlist", required=True, action="append", type=Path)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--spare-prefix", required=True)
    arguments = parser.parse_args()

    # Read the chains and the netlists
    level = arguments.level
    partition_level = arguments.partition
    chains = read_chains(arguments.scan_dir / level / "scan" / f"{level}.chains")
    bank_chains = read_chains(arguments.scan_dir / partition_level / "scan" / f"{partition_level}.chains")
    netlists = {}
    for path in arguments.netlist:
        module = re.search(r"^module\s+(\S+)\s*\(", path.read_text() if path.is_file() else "", re.M)
        if not module:
            fail(f"no module in {path}")
        netlists[module.group(1)] = read_instances(path)
    for needed in {level, partition_level}:
        if needed not in netlists:
            fail(f"no netlist of {needed} given")

    # Expand the partition segments and keep the registers in chain order
    registers = []
    partitions = []
    for chain_index, chain in enumerate(chains):
        members = []
        for name, cell, in_pin, _ in chain:
            if cell == partition_level:
                if name not in partitions:
                    partitions.append(name)
                lane = int(re.search(r"\[(\d+)\]", in_pin).group(1))
                members += [(name, element) for element in bank_chains[lane]]
            else:
                members.append(("", (name, cell, in_pin, "Q")))
        chain_registers = []
        for partition, (name, cell, _, _) in members:
            instances = netlists[partition_level if partition else level]
            if name not in instances:
                fail(f"chain {chain_index}: {partition + '.' if partition else ''}{name} is not in the netlist")
            placed_cell, pins = instances[name]
            if LOCKUP.match(placed_cell):
                continue
            if not REGISTER.match(placed_cell):
                fail(f"chain {chain_index}: {name} is a {placed_cell}, not a scan register")
            chain_registers.append((partition, name, pins))
        registers.append(chain_registers)

    # Write the bench's view of the chains, with a task that reads every
    # register's pins. The task reads the nets on the pins, because a reference
    # into a cell slows the whole simulation down several times.
    lengths = [len(chain) for chain in registers]
    longest = max(lengths)
    declarations = [
        f"localparam integer CHAINS = {len(registers)};",
        f"localparam integer LONGEST = {longest};",
        "localparam integer CHAIN_LENGTH [0:CHAINS-1] = '{%s};" % ", ".join(map(str, lengths)),
        "logic [LONGEST-1:0] element_q [0:CHAINS-1];",
        "logic [LONGEST-1:0] element_d [0:CHAINS-1];",
        "logic [LONGEST-1:0] element_clock [0:CHAINS-1];",
        "string element_name [0:CHAINS-1][0:LONGEST-1];",
    ]
    reads = []
    names = []
    for chain_index, chain in enumerate(registers):
        for index, (partition, name, pins) in enumerate(chain):
            scope = BENCH_SCOPE + (f".{verilog_name(partition)}" if partition else "")
            for signal, pin in (("element_q", "Q"), ("element_d", "D"), ("element_clock", "CLK")):
                if pin not in pins:
                    fail(f"chain {chain_index}: {name} has nothing on {pin}")
                reads.append(f"  {signal}[{chain_index}][{index}] = {net_reference(scope, pins[pin])};")
            full = f"{partition}.{name}" if partition else name
            names.append(f"  element_name[{chain_index}][{index}] = \"{full}\";")
    # Dump the level's own nets and each partition's
    scopes = [BENCH_SCOPE] + [f"{BENCH_SCOPE}.{verilog_name(partition)}" for partition in partitions]
    dump = ["task automatic dump_levels;", f"  $dumpvars(1, {', '.join(scopes)});", "endtask"]
    lines = (declarations + ["task automatic read_elements;"] + reads + ["endtask"] + dump
             + ["initial begin"] + names + ["end"])
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "scan_chains.svh").write_text("\n".join(lines) + "\n")
    print(f"scan_shift_prepare: {level}, {len(registers)} chains of {min(lengths)} to {longest} registers")

    # Find the cells to time: registers and lockups everywhere but in the
    # spare clusters, whose flops never clock, the stagger lines and their
    # trim cells by name
    timed_cells = set()
    spare = f"{arguments.spare_prefix}_"
    for instances in netlists.values():
        timed_cells |= {cell for name, (cell, _) in instances.items()
                        if not name.startswith(spare) and (REGISTER.match(cell) or LOCKUP.match(cell))}
    stagger_name = re.compile(r"^(?:%su_test_clocking\.u_line_bank|stagger_trim_bank)(\d+)[._]"
                              % re.escape(arguments.core_path))
    stagger = sorted((name, cell) for name, (cell, _) in netlists[level].items() if stagger_name.match(name))
    if level != partition_level and not stagger:
        fail("no stagger line cells in the top netlist")

    # Write one SDF a corner
    for corner_file in arguments.liberty:
        corner, _, path = corner_file.partition("=")
        liberty = Liberty(Path(path))
        entries = []
        for cell in sorted(timed_cells):
            paths = " ".join(f"(IOPATH {related} {output} ({rise:.3f}) ({fall:.3f}))"
                             for related, output in arcs_of(cell)
                             for rise, fall in [liberty.delay(cell, output, related)])
            entries.append(f" (CELL (CELLTYPE \"{cell}\") (INSTANCE *)\n  (DELAY (ABSOLUTE {paths})))")
        tap = {}
        for name, cell in stagger:
            rise, fall = liberty.delay(cell, "X", "A", chained=True)
            line = int(stagger_name.match(name).group(1))
            tap[line] = tap.get(line, 0.0) + (rise + fall) / 2
            entries.append(f" (CELL (CELLTYPE \"{cell}\") (INSTANCE {sdf_name(name)})\n"
                           f"  (DELAY (ABSOLUTE (IOPATH A X ({rise:.3f}) ({fall:.3f})))))")
        text = ["(DELAYFILE", " (SDFVERSION \"3.0\")", f" (DESIGN \"{level}\")", " (DIVIDER .)",
                " (TIMESCALE 1ns)"] + entries + [")"]
        (arguments.out / f"{corner}.sdf").write_text("\n".join(text) + "\n")

        # Report the delays used
        register = sorted(cell for cell in timed_cells if REGISTER.match(cell))[0]
        clock_to_q = liberty.delay(register, "Q", "CLK")
        summary = f"{corner}: {register} CLK to Q {clock_to_q[0]:.3f}/{clock_to_q[1]:.3f} ns"
        if tap:
            arrival = 0.0
            steps = []
            for line in sorted(tap):
                arrival += tap[line]
                steps.append(f"{arrival:.2f}")
            summary += f", bank clocks {', '.join(steps)} ns after the top's"
        print(f"scan_shift_prepare: {summary}")


if __name__ == "__main__":
    main()
