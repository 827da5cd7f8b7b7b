#!/usr/bin/env python3
# Abstract LEF comparison

import re
import sys


def sections(path):
    """Split a LEF into its lines outside pins and one block per pin."""
    other = []
    pins = {}
    name = None
    for line in open(path):
        if name is None:
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                name = match.group(1)
                pins[name] = [line]
            else:
                other.append(line)
        else:
            pins[name].append(line)
            if re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
                name = None
    return other, pins


def main():
    if len(sys.argv) != 3:
        print("usage: lef_compare.py LEF REFERENCE")
        return 2
    other, pins = sections(sys.argv[1])
    reference_other, reference_pins = sections(sys.argv[2])
    failures = []

    # Compare each pin's geometry, whatever order the writer gave the pins
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            failures.append(f"pin {name} is missing")
        elif name not in reference_pins:
            failures.append(f"pin {name} is new")
        elif pins[name] != reference_pins[name]:
            failures.append(f"pin {name} differs")
    if other != reference_other:
        failures.append("the macro's outline, properties or obstructions differ")

    for failure in failures[:20]:
        print(f"lef: {failure}")
    if failures:
        print(f"lef: FAIL {sys.argv[1]} differs from {sys.argv[2]} in {len(failures)} places")
        return 1
    print(f"lef: PASS {len(pins)} pins and every other line equal to {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
