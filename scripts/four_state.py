#!/usr/bin/env python3
"""Verdict of the four-state run: control outputs known once reset has acted, and ports idle in reset."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--name", default="design")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            log = handle.read()
    except OSError:
        print(f"FOUR-STATE FAIL: no simulation log {arguments.log}")
        sys.exit(1)

    checks = re.search(r"^FIGURE four_state_checks (\d+)$", log, re.M)
    unknown = sorted({name for line in re.findall(r"^ERROR: at .* unknown:(.*)$", log, re.M) for name in line.split()})
    busy = sorted({name for line in re.findall(r"^ERROR: at .* in reset:(.*)$", log, re.M) for name in line.split()})
    bench_pass = re.search(r"^BENCH PASS$", log, re.M) and "BENCH FAIL" not in log
    if arguments.status != 0 or not checks or int(checks.group(1)) == 0 or not bench_pass or unknown or busy:
        if unknown:
            print("unknown after reset: " + " ".join(unknown))
        if busy:
            print("offering or taking a transfer in reset: " + " ".join(busy))
        for line in [line for line in log.splitlines() if "ERROR" in line][:5]:
            print(f"  {line}")
        print(f"FOUR-STATE FAIL ({arguments.name}): simulation status {arguments.status}, "
              f"{checks.group(1) if checks else 'no'} checks")
        sys.exit(1)
    print(f"FOUR-STATE PASS ({arguments.name}): every control output known at {checks.group(1)} checks")


if __name__ == "__main__":
    main()
