#!/usr/bin/env python3
"""Faulty copies of a final layout for the spare check."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"spare_faults: {message}")
    sys.exit(1)


def split_components(text):
    head, rest = text.split("\nCOMPONENTS ", 1)
    components, tail = rest.split("END COMPONENTS", 1)
    lines = components.splitlines(keepends=True)
    return head, lines[1:], tail


def join_components(head, lines, tail):
    return f"{head}\nCOMPONENTS {len(lines)} ;\n{''.join(lines)}END COMPONENTS{tail}"


def remove_cells(text, pattern):
    head, lines, tail = split_components(text)
    kept = [line for line in lines if not re.match(rf"\s+- {pattern} ", line)]
    tail = re.sub(rf"\( {pattern} \S+ \)", "", tail)
    return join_components(head, kept, tail), len(lines) - len(kept)


def add_pin(text, pin, after):
    if after not in text:
        fail(f"no {after} in the layout")
    return text.replace(after, f"{after} {pin}", 1)


def move_pin(text, pin, after):
    if pin not in text:
        fail(f"no {pin} in the layout")
    return add_pin(text.replace(pin, "", 1), pin, after)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--only", help="write this fault alone")
    options = parser.parse_args()

    text = options.def_file.read_text()
    prefix = re.escape(options.prefix)

    # Leave one input of a spare that an ECO has taken open
    if options.only == "used_input_open":
        nets = text.split("\nNETS ", 1)[1]
        used = None
        for entry in re.split(r"\n\s+- ", nets):
            name = entry.split(None, 1)[0]
            if "_tie_" in name:
                continue
            match = re.search(rf"\( ({prefix}_r\d+_c\d+_\d+_(?!tie)\w+) (A|B|A0|A1|A2|B1|S|D) \)", entry)
            if match:
                used = match
                break
        if used is None:
            fail(f"no spare in use in {options.def_file}")
        options.out.mkdir(parents=True, exist_ok=True)
        (options.out / "used_input_open.def").write_text(text.replace(used.group(0), "", 1))
        print(f"spare_faults: used_input_open, {used.group(1)} {used.group(2)} taken off net {name}")
        return
    names = re.findall(rf"^\s+- ({prefix}_r\d+_c\d+_\d+)_flop ", text, re.M)
    if not names:
        fail(f"no spare flop in {options.def_file}")
    cluster = sorted(names)[0]
    faults = {}

    # Remove one whole cluster
    faults["cluster_removed"], count = remove_cells(text, rf"{re.escape(cluster)}_\S+")
    print(f"spare_faults: cluster_removed, {cluster} taken out ({count} cells)")

    # Remove one cell of a cluster
    faults["cell_removed"], count = remove_cells(text, rf"{re.escape(cluster)}_xor")
    print(f"spare_faults: cell_removed, {cluster}_xor taken out ({count} cell)")

    # Leave one input open
    pin = f"( {cluster}_mux S )"
    if pin not in text:
        fail(f"no pin {pin} in {options.def_file}")
    faults["input_open"] = text.replace(pin, "", 1)
    print(f"spare_faults: input_open, {cluster}_mux S left open")

    # Give one tie net a ninth load
    faults["tie_crowded"] = move_pin(text, f"( {cluster}_oai A1 )", f"( {cluster}_tie_1 L_LO )")
    print(f"spare_faults: tie_crowded, {cluster}_oai A1 moved to {cluster}_tie_1")

    # Load one output
    faults["output_loaded"] = add_pin(text, f"( {cluster}_inv_a Y )", f"( {cluster}_tie_3 L_LO )")
    print(f"spare_faults: output_loaded, {cluster}_inv_a Y put on {cluster}_tie_3's net")

    # Put the spare flop's clock on a clock net
    clock = re.search(r"^\s+- (\S+) (\( \S+ \S+ \))[^\n]*\+ USE CLOCK", text, re.M)
    if clock is None:
        fail(f"no clock net in {options.def_file}")
    faults["flop_on_clock"] = move_pin(text, f"( {cluster}_flop CLK )", clock.group(2))
    print(f"spare_faults: flop_on_clock, {cluster}_flop CLK moved to net {clock.group(1)}")

    # Double every spare cell, over the area limit
    head, lines, tail = split_components(text)
    copies = [re.sub(rf"^(\s+- {prefix}_r\d+_c)(\d+)_", lambda match: f"{match.group(1)}{int(match.group(2)) + 100}_", line)
              for line in lines if re.match(rf"\s+- {prefix}_", line)]
    faults["spares_doubled"] = join_components(head, lines + copies, tail)
    print(f"spare_faults: spares_doubled, {len(copies)} spare cells copied")

    options.out.mkdir(parents=True, exist_ok=True)
    for name, faulty in faults.items():
        (options.out / f"{name}.def").write_text(faulty)


if __name__ == "__main__":
    main()
