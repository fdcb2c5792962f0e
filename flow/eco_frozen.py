#!/usr/bin/env python3
"""Writes the [frozen] table of the ECO's sign-off from the stage's record.

The exceptions are exactly the cells that the stage removed: the old
power-on logic and the logic left driving nothing. Sign-off leaves fillers
out of the comparison and fails on an exception that matches no change, so
the fillers that new cells displaced are not listed. Sign-off then fails on
any other start cell that moved or went.
"""

import argparse
import re
import sys

RECORD = re.compile(r"^removed \{(.+)\}$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="the stage's 6_0_eco_change.txt")
    parser.add_argument("--start", required=True, help="the start database, as sign-off reads it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    removed = []
    for line in open(args.record):
        match = RECORD.match(line.strip())
        if match:
            removed.append(match.group(1).replace("\\", ""))
    fillers = sum(1 for name in removed if name.startswith("FILLER_"))
    removed = [name for name in removed if not name.startswith("FILLER_")]
    if not removed:
        sys.exit(f"eco_frozen: no removed cell in {args.record}")

    with open(args.output, "w") as out:
        out.write("# Written by flow/eco_frozen.py from the ECO stage's record, 6_0_eco_change.txt.\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement"]\n')
        out.write("except = [\n")
        for name in sorted(removed):
            out.write(f'  "{name}",\n')
        out.write("]\n")
        out.write(f'reason = "the ECO removes the power-on reset synchronizer, the OR of the three reset ports '
                  f'and the tie cells that served it, the old cones of the registers whose next state changed '
                  f'({len(removed)} cells in all)"\n')
    print(f"eco_frozen: {len(removed)} exceptions, {fillers} displaced fillers left out")


if __name__ == "__main__":
    main()
