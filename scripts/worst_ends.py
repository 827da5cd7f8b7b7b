#!/usr/bin/env python3
"""Worst timing ends by unit"""
import argparse
import re
import sys
from collections import defaultdict


def unit(pin, depth):
    """Name a pin's register or instance, with copies and bits folded."""
    if "/" not in pin:
        return re.sub(r"\[\d+\]", "[*]", pin)
    path = pin.rsplit("/", 1)[0]
    path = re.sub(r"\$_[A-Z0-9_]+_$", "", path)
    path = re.sub(r"\[\d+\]", "[*]", path)
    levels = path.split(".")
    return ".".join(levels[:depth]) if depth else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", nargs="+", help="the sign-off timing facts (sta.tsv) of a mode and corner")
    parser.add_argument("--side", default="max", choices=["max", "min"])
    parser.add_argument("--below", type=float, default=0.3, help="list ends with less slack than this (ns)")
    parser.add_argument("--depth", type=int, default=0, help="hierarchy levels of a start or end to keep, 0 for all")
    args = parser.parse_args()

    # Collect each end's worst slack
    ends = {}
    rows = 0
    for facts in args.facts:
        with open(facts) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != args.side:
                    continue
                if len(fields) < 7:
                    sys.exit(f"worst-ends: FAIL unparsed line in {facts}: {line.strip()}")
                rows += 1
                kind, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
                if end not in ends or slack < ends[end][0]:
                    ends[end] = (slack, start, kind)
    if rows == 0:
        sys.exit("worst-ends: FAIL no slack rows read")

    # Group by the units of end and start
    groups = defaultdict(list)
    for end, (slack, start, kind) in ends.items():
        if slack < args.below:
            groups[(unit(start, args.depth), unit(end, args.depth), kind)].append((slack, start, end))
    print(f"{'worst':>8} {'ends':>5}  {'kind':<9} from -> to; worst end")
    for key, items in sorted(groups.items(), key=lambda item: min(entry[0] for entry in item[1])):
        items.sort()
        slack, start, end = items[0]
        print(f"{slack:8.3f} {len(items):5d}  {key[2]:<9} {key[0]} -> {key[1]}; {start} -> {end}")
    print(f"worst-ends: {len(ends)} ends read, {sum(len(items) for items in groups.values())} under {args.below} ns")


if __name__ == "__main__":
    main()
