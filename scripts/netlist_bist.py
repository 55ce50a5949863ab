#!/usr/bin/env python3
"""Verdict of the memory BIST run on a layout netlist, macro by macro."""

import argparse
import re
import sys

# Fail bits of BIST_STATUS, from bit 2 up
MACROS = [
    "g_cache_mem[0] stage-1 tags",
    "g_cache_mem[1] stage-1 data",
    "g_cache_mem[2] stage-2 tags",
    "g_cache_mem[3] stage-2 data",
    "u_ring_mem ring state",
] + [f"g_rob_mem[{k}] reorder buffer" for k in range(8)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            log = handle.read()
    except OSError:
        print(f"BIST FAIL: no simulation log {arguments.log}")
        sys.exit(1)

    faults = [line for line in log.splitlines() if line.startswith("ERROR")]
    status = re.search(r"^BIST status done ([01x]) pass ([01x]) fail ([01x]{13})$", log, re.M)
    if not status:
        print("BIST FAIL: the run printed no BIST status")
        for line in faults[:5]:
            print(f"  {line}")
        sys.exit(1)

    done, passed, fails = status.groups()
    print(f"done {done}, pass {passed}")
    print(f"{'bit':>3}  {'macro':32}  verdict")
    failed_macros = 0
    for index, name in enumerate(MACROS):
        bit = fails[len(MACROS) - 1 - index]
        failed_macros += bit != "0"
        print(f"{index:3d}  {name:32}  {'pass' if bit == '0' else 'FAIL'}")

    bench_pass = "BENCH PASS" in log and "BENCH FAIL" not in log
    if arguments.status != 0 or not bench_pass or done != "1" or passed != "1" or failed_macros:
        for line in faults[:5]:
            print(f"  {line}")
        print(f"BIST FAIL: {failed_macros} macros fail, done {done}, pass {passed}, simulation status {arguments.status}")
        sys.exit(1)
    print(f"BIST PASS: all {len(MACROS)} macros")


if __name__ == "__main__":
    main()
