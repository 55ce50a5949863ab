#!/usr/bin/env python3
"""Copy of a netlist with one gate turned into its complement."""

import argparse
import re
import sys

# Complement of each gate family, with the same pins
COMPLEMENTS = {
    "INV": "BUFx2",
    "BUF": "INVx2",
    "NAND2": "AND2x2",
    "AND2": "NAND2x1",
    "NOR2": "OR2x2",
    "OR2": "NOR2x1",
}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z]\w*?)(x\w+?)(_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--drives", help="the net or port that the gate drives")
    choice.add_argument("--instance", help="the instance to change")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    for match in INSTANCE.finditer(text):
        family, drive, flavour, name, pins = match.groups()
        if args.instance is not None:
            chosen = name == args.instance
        else:
            chosen = re.search(r"\.Y\(\s*" + re.escape(args.drives) + r"\s*\)", pins) is not None
        if chosen:
            break
    else:
        sys.exit(f"change_gate: no gate {args.instance or 'driving ' + args.drives} in {args.source}")

    if family not in COMPLEMENTS:
        sys.exit(f"change_gate: {name} is a {family}{drive}{flavour}, which has no complement here")

    old_cell = family + drive + flavour
    new_cell = COMPLEMENTS[family] + flavour
    start, end = match.span(1)[0], match.span(3)[1]
    with open(args.target, "w") as handle:
        handle.write(text[:start] + new_cell + text[end:])
    print(f"{name}: {old_cell} -> {new_cell}")


if __name__ == "__main__":
    main()
