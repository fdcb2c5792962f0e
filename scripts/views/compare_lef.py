#!/usr/bin/env python3
"""Checks that an abstract keeps the outline and the pins of an earlier one."""

import argparse
import sys


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = []
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] in ("DIRECTION", "USE", "LAYER", "RECT", "POLYGON"):
                pins[pin].append(" ".join(words))
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract of the earlier release")
    parser.add_argument("--lef", required=True, help="abstract to check")
    args = parser.parse_args()

    failures = []
    reference_size, reference_pins = read_abstract(args.reference)
    size, pins = read_abstract(args.lef)
    if reference_size is None or size is None:
        failures.append("no SIZE statement")
    elif size != reference_size:
        failures.append(f"outline {size} differs from {reference_size}")
    if not reference_pins:
        failures.append(f"no pins in {args.reference}")
    for name in sorted(set(reference_pins) | set(pins)):
        if name not in pins:
            failures.append(f"pin {name} is missing")
        elif name not in reference_pins:
            failures.append(f"pin {name} is new")
        elif pins[name] != reference_pins[name]:
            failures.append(f"pin {name} has other shapes or attributes")

    for failure in failures[:20]:
        print(f"FAIL LEF against release 1.0: {failure}")
    if failures:
        print(f"RESULT lef_release FAIL {len(failures)} differences")
        sys.exit(1)
    print(f"RESULT lef_release PASS outline {size} and {len(pins)} pins equal")


if __name__ == "__main__":
    main()
