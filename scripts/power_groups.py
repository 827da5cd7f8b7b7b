#!/usr/bin/env python3
"""Power by cell class and by clock-gate group, from sign-off runs."""

import argparse
import csv
import re
import sys
from pathlib import Path

CLASSES = ["registers", "clock gates", "clock tree", "SRAMs and partitions", "other buffers", "logic"]


def read_groups(path, role, prefix):
    """Groups of one level's role, with the path of its logic before each name."""
    groups = []
    prefix = re.escape(prefix)
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"power-groups: FAIL cannot read the line {line!r} of {path}")
        if fields[0] != role:
            continue
        groups.append({
            "name": fields[1],
            "gate": re.compile(prefix + fields[2] + r"\.u_cell$"),
            "registers": [re.compile(prefix + pattern) for pattern in fields[3].split(";")],
        })
    if not groups:
        sys.exit(f"power-groups: FAIL no group of the {role} in {path}")
    return groups


def cell_class(instance, cell):
    if "slgcp" in cell or "lgcp" in cell:
        return "clock gates"
    if re.search(r"dfrbp|sdfrbp|dll|dlh", cell):
        return "registers"
    if instance.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if cell.startswith("RM_") or not cell.startswith("sg13g2_"):
        return "SRAMs and partitions"
    if re.search(r"buf|inv|dlygate", cell):
        return "other buffers"
    return "logic"


def read_run(folder, groups):
    table = Path(folder) / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"power-groups: FAIL {table} is missing")
    classes = dict.fromkeys(CLASSES, 0.0)
    counts = dict.fromkeys(CLASSES, 0)
    group_power = [0.0] * len(groups)
    group_registers = [0] * len(groups)
    group_gates = [0] * len(groups)
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            instance = row["instance"].replace("\\", "")
            try:
                power = float(row["total_w"]) * 1e3
            except ValueError:
                sys.exit(f"power-groups: FAIL unreadable power {row['total_w']!r} of {instance} in {table}")
            kind = cell_class(instance, row["cell"])
            classes[kind] += power
            counts[kind] += 1
            for index, group in enumerate(groups):
                if kind == "registers" and any(pattern.match(instance) for pattern in group["registers"]):
                    group_power[index] += power
                    group_registers[index] += 1
                    break
                if kind == "clock gates" and group["gate"].match(instance):
                    group_gates[index] += 1
                    break
    return {"classes": classes, "counts": counts, "group_power": group_power,
            "group_registers": group_registers, "group_gates": group_gates}


def read_shares(folder, groups):
    activity = Path(folder) / "activity" / "activity.tcl"
    if not activity.is_file():
        sys.exit(f"power-groups: FAIL {activity} is missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\.GATE\)" \{(\S+) (\S+)\}')
    duties = [[] for _ in groups]
    for line in activity.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        instance = match.group(1).replace("\\", "")
        for index, group in enumerate(groups):
            if group["gate"].match(instance):
                duties[index].append(float(match.group(3)))
                break
    return duties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--role", required=True, choices=["partition", "top"])
    parser.add_argument("--prefix", default="", help="path of the level's logic under the level, with its dot")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--after", required=True, help="sign-off folder of the gated layout")
    parser.add_argument("--before", help="sign-off folder of the layout before gating")
    arguments = parser.parse_args()

    groups = read_groups(arguments.groups, arguments.role, arguments.prefix)
    print(f"power-groups: reading {arguments.after}" + (f" and {arguments.before}" if arguments.before else ""))
    after = read_run(arguments.after, groups)
    before = read_run(arguments.before, groups) if arguments.before else None
    duties = read_shares(arguments.after, groups)

    failed = False
    print(f"\n{'class':<40} {'before mW':>10} {'after mW':>10} {'cells':>8}")
    for kind in CLASSES:
        old = f"{before['classes'][kind]:10.3f}" if before else f"{'':>10}"
        print(f"{kind:<40} {old} {after['classes'][kind]:10.3f} {after['counts'][kind]:8d}")
    old_total = f"{sum(before['classes'].values()):10.3f}" if before else f"{'':>10}"
    print(f"{'total':<40} {old_total} {sum(after['classes'].values()):10.3f}")

    print(f"\n{'gated group':<40} {'before mW':>10} {'after mW':>10} {'regs':>6} {'gates':>6} {'enabled':>8}")
    for index, group in enumerate(groups):
        registers = after["group_registers"][index]
        gates = after["group_gates"][index]
        share = duties[index]
        if not registers or not gates or len(share) != gates:
            print(f"power-groups: FAIL {group['name']}: {registers} registers, {gates} gates, {len(share)} enables with activity")
            failed = True
            continue
        mean_share = sum(share) / len(share)
        old = f"{before['group_power'][index]:10.3f}" if before else f"{'':>10}"
        print(f"{group['name']:<40} {old} {after['group_power'][index]:10.3f} {registers:6d} {gates:6d} {100 * mean_share:7.1f}%")
    if failed:
        print("power-groups: FAIL")
        return 1
    print("power-groups: PASS every group has its registers, gates and enable activity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
