#!/usr/bin/env python3
"""Tables, copies and the manifest of the integration hand-off."""

import argparse
import fnmatch
import hashlib
import re
import shutil
import sys
from pathlib import Path

CORNERS = ("fast", "slow")
GROUPS = ("scan_clk_top", "scan_clk_bank0", "scan_clk_bank1", "scan_clk_bank2", "scan_clk_bank3")
MANIFEST = "manifest.txt"


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def say(message):
    print(f"handoff: {message}")


# Scan chains

def read_chains(path):
    """Read a chain order file: a header line a chain, then one line an element."""
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.match(r"chain (\d+) (\S+) (\S+) (\d+)$", line)
        element = re.match(r"\s+(\S+) (\S+) (\S+) (\S+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "in": header.group(2), "out": header.group(3),
                           "count": int(header.group(4)), "elements": []})
        elif element and chains:
            name, cell, in_pin, out_pin = element.groups()
            chains[-1]["elements"].append({"name": name, "cell": cell, "in": in_pin, "out": out_pin})
        elif line.strip():
            fail(f"{path}:{number} is no chain line: {line}")
    if not chains:
        fail(f"{path} holds no chains")
    return chains


def compare_chains(traced, written, written_path):
    """Hold the flow's chain file to the order traced in the final layout.
    Repair resizes registers after stitching, so cells may differ."""
    faults = []
    if len(traced) != len(written):
        faults.append(f"{len(written)} chains in the file, {len(traced)} in the layout")
    for layout, listed in zip(traced, written):
        head = (listed["index"], listed["in"], listed["out"], len(listed["elements"]))
        if head != (layout["index"], layout["in"], layout["out"], len(layout["elements"])):
            faults.append(f"chain {listed['index']} is {head[1]} to {head[2]} with {head[3]} elements in the file, "
                          f"{layout['in']} to {layout['out']} with {len(layout['elements'])} in the layout")
            continue
        for position, (ours, theirs) in enumerate(zip(layout["elements"], listed["elements"]), 1):
            if (ours["name"], ours["in"], ours["out"]) != (theirs["name"], theirs["in"], theirs["out"]):
                faults.append(f"chain {listed['index']} element {position} is {theirs['name']} in the file, "
                              f"{ours['name']} in the layout")
                break
    if faults:
        for fault in faults[:10]:
            say(f"  {fault}")
        fail(f"{written_path} does not match the final layout in {len(faults)} of {len(traced)} chains, "
             "so the chain file and the layout come from different runs")


def kind_of(element):
    if element["in"] == "SCD":
        return "register"
    if element["in"] == "D":
        return "lockup"
    return "partition"


def expand(chain, partition_chains, level):
    """List a chain's registers and latches in shift order with their groups.
    A partition element stands for its own chain on its copy's group."""
    rows = []
    for element in chain["elements"]:
        kind = kind_of(element)
        if kind == "partition":
            lane = int(re.search(r"\[(\d+)\]", element["in"]).group(1))
            copy = element["name"]
            group = "scan_clk_bank" + re.search(r"(\d+)$", copy).group(1)
            inner = partition_chains[lane]
            if inner["in"] != element["in"] or inner["out"] != element["out"]:
                fail(f"{copy} joins the chain at {element['in']} and {element['out']}, "
                     f"but the partition's chain {lane} runs {inner['in']} to {inner['out']}")
            for part in inner["elements"]:
                rows.append({"kind": kind_of(part), "group": group, "cell": part["cell"],
                             "name": f"{copy}/{part['name']}", "element": copy})
        else:
            group = "scan_clk_top" if level.startswith("snook_cp") else "clk"
            rows.append({"kind": kind, "group": group, "cell": element["cell"], "name": element["name"],
                         "element": element["name"]})
    return rows


def write_scan(options):
    traced = read_chains(options.traced)
    compare_chains(traced, read_chains(options.flow), options.flow)
    partition = read_chains(options.partition) if options.partition else None
    if any(kind_of(element) == "partition" for chain in traced for element in chain["elements"]) and not partition:
        fail(f"{options.level} has partition chain elements, give the partition's traced chains")

    out = Path(options.out)
    summary = []
    orders = []
    definition = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {options.level} ;",
                  f"SCANCHAINS {len(traced)} ;"]
    for chain in traced:
        rows = expand(chain, partition, options.level)
        registers = [row for row in rows if row["kind"] == "register"]
        lockups = [row["name"] for row in rows if row["kind"] == "lockup"]
        groups = sorted({row["group"] for row in registers}, key=lambda name: (name != "scan_clk_top", name))
        group = groups[-1]
        summary.append(f"{chain['index']:<6} {chain['in']:<13} {chain['out']:<14} {len(registers):>9}  {group:<15} "
                       f"{registers[0]['name']:<40} {registers[-1]['name']:<40} {' '.join(lockups) or '-'}")

        # List the order, numbering registers from scan_in
        orders += ["", f"chain {chain['index']} from {chain['in']} to {chain['out']}",
                   f"{'bit':>6}  {'group':<15} {'cell':<18} instance"]
        bit = 0
        for row in rows:
            if row["kind"] == "register":
                bit += 1
                label = str(bit)
            else:
                label = "lockup"
            orders.append(f"{label:>6}  {row['group']:<15} {row['cell']:<18} {row['name']}")

        # Write the DEF section, a partition as one element with its bits
        definition += [f"- chain{chain['index']}", f"  + PARTITION {group} MAXBITS {len(registers)}",
                       f"  + START PIN {chain['in']}", "  + ORDERED"]
        for element in chain["elements"]:
            kind = kind_of(element)
            bits = {"register": 1, "lockup": 0}.get(kind)
            if bits is None:
                bits = sum(1 for row in rows if row["element"] == element["name"] and row["kind"] == "register")
            definition.append(f"    {element['name']} ( IN {element['in']} ) ( OUT {element['out']} ) ( BITS {bits} )")
        definition.append(f"  + STOP PIN {chain['out']} ;")
    definition += ["END SCANCHAINS", "END DESIGN"]

    header = [f"Scan chains of {options.level}", ""]
    header += [f"{line}" for line in options.note]
    if options.level.startswith("voxel_bank"):
        header.append("In the top, copy u_bankK shifts on scan_clk_bankK and its chain k sits in top chain 4K + 4 + k.")
    header += ["Registers count from scan_in, so bit 1 leaves scan_out last. Lockup latches hold no bit.", "",
               f"{'chain':<6} {'scan_in':<13} {'scan_out':<14} {'registers':>9}  {'group':<15} "
               f"{'head register':<40} {'tail register':<40} lockup latches"]
    (out / f"{options.level}_chains.txt").write_text("\n".join(header + summary + orders) + "\n")
    (out / f"{options.level}.scandef").write_text("\n".join(definition) + "\n")
    say(f"{options.level}: {len(traced)} chains written to {out}/{options.level}_chains.txt and .scandef")


# Netlists

def check_netlists(options):
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, options.cells)) + r")\s", re.M)
    counts = {}
    for path in (options.full, options.logic):
        counts[path] = len(pattern.findall(Path(path).read_text()))
    if counts[options.logic]:
        fail(f"{options.logic} holds {counts[options.logic]} fill, decap or antenna cells")
    if not counts[options.full]:
        fail(f"{options.full} holds no fill, decap or antenna cells")
    say(f"{Path(options.full).name}: {counts[options.full]} physical cells, {Path(options.logic).name}: none")


# Stagger

def read_stagger_log(path, corner):
    text = Path(path).read_text()
    arrivals = {}
    for match in re.finditer(r"^(scan_clk_\w+)\s+(\d+) sinks, mean clock arrival\s+([-0-9.]+) ns", text, re.M):
        arrivals[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    steps = {}
    for match in re.finditer(r"^Step (\S+) to (\S+)\s+([-0-9.]+) ns ?(PASS|FAIL)?", text, re.M):
        steps[(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4) or "")
    window = re.search(r"^Window of all five groups\s+([-0-9.]+) ns(.*)$", text, re.M)
    verdict = re.search(rf"^(PASS|FAIL) stagger spacing at the {corner} corner", text, re.M)
    if set(arrivals) != set(GROUPS) or len(steps) != len(GROUPS) - 1 or not window or not verdict:
        fail(f"{path} holds no complete stagger measurement at the {corner} corner")
    return {"arrivals": arrivals, "steps": steps, "window": float(window.group(1)),
            "window_note": window.group(2).strip(), "verdict": verdict.group(1)}


def sdc_commands(path):
    """Join continued lines and drop comments."""
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def write_stagger(options):
    measured = {}
    for text in options.log:
        corner, path = text.split("=", 1)
        measured[corner] = read_stagger_log(path, corner)
    if set(measured) != set(CORNERS):
        fail(f"stagger logs of {' and '.join(CORNERS)} needed, got {' '.join(measured)}")

    # Read the shift clock and its generated clocks from the shift constraints
    period = None
    generated = []
    for command in sdc_commands(options.sdc):
        match = re.match(r"create_clock -name scan_clk -period ([0-9.]+)", command)
        if match:
            period = float(match.group(1))
        match = re.match(r"create_generated_clock -name (\S+) -source (.+?) -divide_by (\d+) (.+)$", command)
        if match:
            pins = re.sub(r"[\[\]{}]|get_pins|get_ports", " ", match.group(4)).split()
            source = re.sub(r"[\[\]]|get_ports", " ", match.group(2)).split()
            generated.append((match.group(1), " ".join(source), match.group(3), " ".join(pins)))
    if period is None:
        fail(f"{options.sdc} defines no scan_clk")
    if [name for name, *_ in generated] != list(GROUPS):
        fail(f"{options.sdc} defines the generated clocks {[name for name, *_ in generated]}, expected {list(GROUPS)}")

    lines = [f"Shift stagger of {options.top}", ""] + options.note + [""]
    lines += [f"Generated clocks of {Path(options.sdc).name} (scan_clk, {period:.1f} ns)", "",
              f"{'clock':<15} {'source':<8} {'divide':>6}  pins"]
    lines += [f"{name:<15} {source:<8} {divide:>6}  {pins}" for name, source, divide, pins in generated]
    lines += ["", "Mean register clock arrival of each group. A partition is one clock pin, and its",
              "arrival there is added to the insertion delay that its timing view gives.", "",
              f"{'group':<15} {'clock_pins':>10} " + " ".join(f"{corner + '_ns':>9}" for corner in CORNERS)]
    for group in GROUPS:
        sinks = measured[CORNERS[0]]["arrivals"][group][0]
        lines.append(f"{group:<15} {sinks:>10} " + " ".join(f"{measured[corner]['arrivals'][group][1]:9.3f}"
                                                          for corner in CORNERS))
    lines += ["", "Step from each group to the next", "",
              f"{'from':<15} {'to':<15} " + " ".join(f"{corner + '_ns':>9}" for corner in CORNERS) + "  fast_verdict"]
    for before, after in zip(GROUPS, GROUPS[1:]):
        values = [measured[corner]["steps"].get((before, after)) for corner in CORNERS]
        if None in values:
            fail(f"no step from {before} to {after} in the stagger logs")
        verdicts = " ".join(value[1] for value in values if value[1]) or "-"
        lines.append(f"{before:<15} {after:<15} " + " ".join(f"{value[0]:9.3f}" for value in values) + f"  {verdicts}")
    lines.append(f"{'all five groups':<31} " + " ".join(f"{measured[corner]['window']:9.3f}" for corner in CORNERS))
    for corner in CORNERS:
        rule = re.sub(r"\s*(PASS|FAIL)$", "", measured[corner]["window_note"].lstrip(", "))
        if rule.startswith("against"):
            rule = "all five groups within " + rule.removeprefix("against").strip()
        lines.append(f"{corner} corner: {measured[corner]['verdict']}, {rule}")
    lines += ["", "Test controller rule for scan_en", "",
              "Change scan_en only while scan_clk, clk and ring_clk are all low,",
              f"and at least one scan_clk period ({period:.1f} ns) after the last rising edge of scan_clk.",
              "Change scan_mode only while the block is in reset."]
    Path(options.out).write_text("\n".join(lines) + "\n")
    say(f"stagger table written to {options.out}")
    for corner in CORNERS:
        if measured[corner]["verdict"] != "PASS":
            say(f"the stagger check FAILED at the {corner} corner, the table shows the steps it measured")


# IR drop

def copy_ir(options):
    source = Path(options.source)
    if not source.is_dir():
        fail(f"no IR folder at {source}: run make ir-windows")
    if not (source / "summary.txt").is_file():
        fail(f"{source} has no summary.txt, so the IR check did not finish: run make ir-windows")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # Copy every file but the activity dumps, so that files the check adds come along
    copied = 0
    for path in sorted(source.rglob("*")):
        if not path.is_file() or any(fnmatch.fnmatch(path.name, pattern) for pattern in options.skip):
            continue
        target = out / path.relative_to(source)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, target)
        copied += 1

    # Collect each session's worst point of every rail
    rows = []
    for log in sorted(source.glob("*_*.log")):
        match = re.match(r"([a-z]+)_((?:voxel_bank|snook_cp)\w*)\.log$", log.name)
        if not match:
            continue
        window, level = match.groups()
        for line in log.read_text().splitlines():
            point = re.match(r"(VDD|VSS) drop ([0-9.]+) mV \(([0-9.]+)%\) at (\S+ \([-0-9.]+, [-0-9.]+\))", line)
            if point:
                rows.append(f"{window:<7} {level:<11} {point.group(1):<4} {float(point.group(2)):8.2f} "
                            f"{float(point.group(3)):7.3f}  {point.group(4)}")
    own = sorted(str(path.relative_to(out)) for path in out.rglob("worst_points*.txt"))
    if not rows:
        if not own:
            fail(f"no worst points in the session logs or files of {source}")
        say(f"IR: {copied} files copied from {source}, worst points in {' '.join(own)}")
        return
    table = ["Worst drop of each window, level and rail, at 1.0 times the window's own power", "",
             f"{'window':<7} {'level':<11} {'rail':<4} {'drop_mv':>8} {'pct':>7}  instance (x, y um)"] + rows
    summary = out / "worst_points_all.txt"
    if summary.exists():
        fail(f"{source} already holds {summary.name}, which the hand-off writes")
    summary.write_text("\n".join(table) + "\n")
    say(f"IR: {copied} files copied from {source}, {len(rows)} worst points in {summary.name}")


# Manifest

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write_manifest(options):
    folder = Path(options.folder)
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != MANIFEST)
    if not files:
        fail(f"{folder} is empty")
    lines = [f"# Snook-CP hand-off, {len(files)} files"] + [f"# {line}" for line in options.note]
    lines.append("# bytes sha256 file")
    for path in files:
        lines.append(f"{path.stat().st_size} {digest(path)} {path.relative_to(folder)}")
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    say(f"manifest of {len(files)} files written to {folder / MANIFEST}")


def check_manifest(options):
    folder = Path(options.folder)
    manifest = folder / MANIFEST
    if not manifest.is_file():
        fail(f"no {MANIFEST} in {folder}")
    listed = {}
    for line in manifest.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        size, sha, name = line.split(" ", 2)
        listed[name] = (int(size), sha)
    faults = []
    for name, (size, sha) in sorted(listed.items()):
        path = folder / name
        if not path.is_file():
            faults.append(f"missing {name}")
        elif path.stat().st_size != size:
            faults.append(f"size of {name} is {path.stat().st_size}, manifest {size}")
        elif digest(path) != sha:
            faults.append(f"SHA-256 of {name} differs from the manifest")
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
    faults += [f"unlisted {name}" for name in sorted(present - set(listed) - {MANIFEST})]
    for fault in faults:
        say(f"  {fault}")
    if faults:
        fail(f"{len(faults)} of {len(listed)} files in {folder} do not match {MANIFEST}")
    say(f"PASS {len(listed)} files in {folder} match {MANIFEST}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    scan = commands.add_parser("scan", help="chain table and scan DEF of a level")
    scan.add_argument("--level", required=True)
    scan.add_argument("--traced", required=True, help="chain order traced in the final layout")
    scan.add_argument("--flow", required=True, help="chain order that the flow wrote")
    scan.add_argument("--partition", help="traced chains of the partition, for the top")
    scan.add_argument("--out", required=True)
    scan.add_argument("--note", action="append", default=[])

    netlists = commands.add_parser("netlists", help="check the physical cells of a level's two netlists")
    netlists.add_argument("--full", required=True, help="netlist with every cell")
    netlists.add_argument("--logic", required=True, help="netlist without physical cells")
    netlists.add_argument("--cells", nargs="+", required=True)

    stagger = commands.add_parser("stagger", help="stagger table from the shift constraints and both corners' logs")
    stagger.add_argument("--sdc", required=True)
    stagger.add_argument("--top", required=True, help="the top level's name")
    stagger.add_argument("--log", action="append", default=[], help="CORNER=LOG")
    stagger.add_argument("--out", required=True)
    stagger.add_argument("--note", action="append", default=[])

    ir = commands.add_parser("ir", help="copy the IR check's folder and its worst points")
    ir.add_argument("--source", required=True)
    ir.add_argument("--out", required=True)
    ir.add_argument("--skip", nargs="*", default=[])

    manifest = commands.add_parser("manifest", help="write the manifest of a hand-off folder")
    manifest.add_argument("folder")
    manifest.add_argument("--note", action="append", default=[])

    check = commands.add_parser("check", help="check a hand-off folder against its manifest")
    check.add_argument("folder")

    options = parser.parse_args()
    {"scan": write_scan, "netlists": check_netlists, "stagger": write_stagger, "ir": copy_ir,
     "manifest": write_manifest, "check": check_manifest}[options.command](options)


if __name__ == "__main__":
    main()
