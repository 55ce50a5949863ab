#!/usr/bin/env python3
"""Writes a copy of design.json with one clock at another grade's period."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"{args.design}: {len(clocks)} clocks on port {args.clock}, expected one")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
