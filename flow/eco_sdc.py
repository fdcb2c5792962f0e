#!/usr/bin/env python3
"""Writes the ECO database's constraints from those of its start database.

The start database's SDC keeps the port budgets that the tree stage tied
to register clock pins. Its lists of cells name removed cells, so each run
of such names in a list is replaced by the patterns of the new cells that
take their place.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="SDC written with the start database")
    parser.add_argument("--removed", required=True, help="instance prefix of the removed cells")
    parser.add_argument("--added", nargs="+", required=True, help="patterns of the cells that replace them")
    parser.add_argument("--lists", type=int, required=True, help="how many lists must name the removed cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    entry = re.compile(r"^(\s*)\[get_cells \{" + re.escape(args.removed) + r"[^}]*\}\](.*)$")
    lines = open(args.start).read().split("\n")
    out = []
    replaced = 0
    index = 0
    while index < len(lines):
        match = entry.match(lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue
        end = index
        while end + 1 < len(lines) and entry.match(lines[end + 1]):
            end += 1
        tail = entry.match(lines[end]).group(2)
        out.append(f"{match.group(1)}[get_cells {{{' '.join(args.added)}}}]{tail}")
        replaced += 1
        index = end + 1

    if replaced != args.lists:
        sys.exit(f"eco_sdc: {replaced} lists name {args.removed}, expected {args.lists}")
    if any(args.removed in line for line in out):
        sys.exit(f"eco_sdc: {args.removed} is still named outside a list of cells")
    with open(args.output, "w") as sdc:
        sdc.write(f"# Written by flow/eco_sdc.py from {args.start}\n")
        sdc.write("\n".join(out))
    print(f"eco_sdc: {replaced} lists of {args.removed} replaced")


if __name__ == "__main__":
    main()
