#!/usr/bin/env python3
# Splice of rerouted ECO nets

import argparse
import re
import sys

ENCODING = "latin-1"
WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    with open(path, encoding=ENCODING, newline="") as source:
        return source.readlines()


def section(lines, keyword):
    start = end = None
    for number, line in enumerate(lines):
        if start is None and re.match(rf"{keyword}\s+\d+\s*;", line):
            start = number
        elif start is not None and line.startswith(f"END {keyword}"):
            end = number
            break
    return start, end


def entries(lines, keyword):
    """Map each net's plain name to its (first line, last line + 1) in a section."""
    start, end = section(lines, keyword)
    found = {}
    if start is None:
        return found
    number = start + 1
    while number < end:
        match = re.match(r"\s*- (\S+)", lines[number])
        if not match:
            number += 1
            continue
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
        found[plain(match.group(1))] = (first, number + 1)
        number += 1
    return found


def entry_text(lines, span):
    return "".join(lines[span[0]:span[1]])


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def has_wiring(text):
    flat = " ".join(text.split())
    return any(word in flat for word in WIRING)


def wiring_summary(text):
    """Layers, vias and centre-line length (DEF units) of a net's regular wiring."""
    flat = " ".join(text.split())
    layers, vias, length = set(), set(), 0
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ", flat)[1:]:
        statement = statement.split(" + ")[0].rstrip(" ;")
        words = statement.split()
        if not words:
            continue
        last = None
        rest = re.sub(r"RECT \([^)]*\)", " ", statement[len(words[0]):])
        if rest != statement[len(words[0]):]:
            layers.add(words[0])
        for point, word in re.findall(r"\(\s*([^)]*?)\s*\)|(\S+)", rest):
            if word:
                if word not in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL") and not word.isdigit():
                    vias.add(word)
                continue
            values = point.split()
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
                layers.add(words[0])
            last = (x, y)
    return layers, vias, length


def normalized(lines, keyword):
    start, end = section(lines, keyword)
    if start is None:
        return []
    return [" ".join(line.split()) for line in lines[start:end + 1]]


def via_names(lines):
    start, end = section(lines, "VIAS")
    if start is None:
        return set()
    return {match.group(1) for line in lines[start:end]
            if (match := re.match(r"\s*- (\S+)", line))}


def main():
    parser = argparse.ArgumentParser(description="Put the rerouted nets of an ECO into the patched DEF.")
    parser.add_argument("--patched", required=True, help="patched DEF, every net but the touched ones routed as released")
    parser.add_argument("--routed", required=True, help="DEF written by the ECO route session")
    parser.add_argument("--nets", required=True, help="file of touched net names, one a line")
    parser.add_argument("--out", required=True, help="final DEF to write")
    args = parser.parse_args()

    failures = []
    print(f"eco_splice: reading {args.patched}")
    patched = read_lines(args.patched)
    print(f"eco_splice: reading {args.routed}")
    routed = read_lines(args.routed)
    with open(args.nets, encoding=ENCODING) as source:
        touched = [plain(line.strip()) for line in source
                   if line.strip() and not line.strip().startswith("#")]
    touched_set = set(touched)
    if not touched:
        sys.exit("eco_splice: FAIL no touched nets in " + args.nets)
    if len(touched_set) != len(touched):
        failures.append("the net list names a net twice")

    patched_nets = entries(patched, "NETS")
    routed_nets = entries(routed, "NETS")
    routed_special = entries(routed, "SPECIALNETS")
    print(f"eco_splice: {len(patched_nets)} nets in the patched DEF, {len(touched_set)} touched")

    # Check the touched nets
    for name in touched:
        if name not in patched_nets:
            failures.append(f"touched net {name} is not in the patched DEF")
            continue
        if name not in routed_nets:
            failures.append(f"touched net {name} is not among the routed DEF's nets")
            continue
        before = entry_text(patched, patched_nets[name])
        after = entry_text(routed, routed_nets[name])
        if connections(before) != connections(after):
            failures.append(f"touched net {name} has other connections in the routed DEF")
        if not has_wiring(after) and len(connections(after)) > 1:
            failures.append(f"touched net {name} has no wiring in the routed DEF")
        if has_wiring(before):
            print(f"eco_splice: note: the old wiring of {name} is replaced")

    # Check that the route session held every other net and moved no cell or pin
    held_changes = []
    for name, span in patched_nets.items():
        if name in touched_set:
            continue
        if name in routed_nets:
            text = entry_text(routed, routed_nets[name])
            if connections(text) != connections(entry_text(patched, span)):
                held_changes.append(f"{name} has other connections")
            elif has_wiring(text) and text != entry_text(patched, span):
                held_changes.append(f"{name} was routed again")
        elif name not in routed_special:
            held_changes.append(f"{name} is missing")
    for name in routed_nets:
        if name not in patched_nets:
            held_changes.append(f"{name} is not in the patched DEF")
    if held_changes:
        failures.append(f"{len(held_changes)} held nets differ in the routed DEF: " + "; ".join(held_changes[:10]))
    for keyword in ("COMPONENTS", "PINS"):
        if normalized(patched, keyword) != normalized(routed, keyword):
            failures.append(f"the {keyword} sections of the two DEFs differ")

    # Check that each via of the new wiring is defined in the patched DEF or the LEF
    patched_vias = via_names(patched)
    routed_vias = via_names(routed) - patched_vias
    summaries = {}
    for name in touched:
        if name in routed_nets:
            summaries[name] = wiring_summary(entry_text(routed, routed_nets[name]))
            missing = summaries[name][1] & routed_vias
            if missing:
                failures.append(f"touched net {name} uses vias that only the routed DEF defines: {sorted(missing)}")

    if failures:
        for failure in failures:
            print(f"eco_splice: FAIL {failure}")
        sys.exit(1)

    # Replace the touched nets' entries
    replace = {patched_nets[name][0]: (patched_nets[name][1], routed_nets[name]) for name in touched}
    final = []
    number = 0
    while number < len(patched):
        if number in replace:
            end, span = replace[number]
            final.extend(routed[span[0]:span[1]])
            number = end
        else:
            final.append(patched[number])
            number += 1
    with open(args.out, "w", encoding=ENCODING, newline="") as target:
        target.writelines(final)
    print(f"eco_splice: wrote {args.out}")

    # Read the final DEF back and compare it with both inputs
    written = read_lines(args.out)
    written_nets = entries(written, "NETS")
    spliced = {name: written_nets.get(name) for name in touched}
    patched_skip = {number for name in touched for number in range(*patched_nets[name])}
    written_skip = {number for span in spliced.values() if span for number in range(*span)}
    kept = [line for number, line in enumerate(patched) if number not in patched_skip]
    outside = [line for number, line in enumerate(written) if number not in written_skip]
    if outside != kept:
        for old, new in zip(kept, outside):
            if old != new:
                print(f"eco_splice: FAIL line differs from the patched DEF: {new.rstrip()}")
                break
        failures.append("lines outside the touched nets differ from the patched DEF")
    for name, span in spliced.items():
        if span is None or entry_text(written, span) != entry_text(routed, routed_nets[name]):
            failures.append(f"touched net {name} in the final DEF is not its routed entry")
    if failures:
        for failure in failures:
            print(f"eco_splice: FAIL {failure}")
        sys.exit(1)
    print(f"eco_splice: {len(kept)} lines unchanged from the patched DEF, {len(touched)} nets spliced")

    # Report the wiring of each touched net
    units = 1000
    match = next((re.match(r"UNITS DISTANCE MICRONS (\d+)", line) for line in written
                  if line.startswith("UNITS DISTANCE MICRONS")), None)
    if match:
        units = int(match.group(1))
    print(f"{'net':32} {'pins':>4} {'wire (um)':>9}  layers; vias")
    for name in touched:
        layers, vias, length = summaries[name]
        pins = len(connections(entry_text(routed, routed_nets[name])))
        print(f"{name:32} {pins:4d} {length / units:9.1f}  {' '.join(sorted(layers))}; {' '.join(sorted(vias))}")


if __name__ == "__main__":
    main()
