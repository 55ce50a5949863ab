#!/usr/bin/env python3
"""Scan shift check on a layout netlist: chain lengths for the bench, its verdict, and a cut copy for the bad case."""

import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def normal(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    """Chains of the flow's report: number, domain, length, output inversion and members in shift order."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        fail(f"no chain report {path}")
    chains = []
    for line in lines:
        header = re.match(
            r"^chain (\d+) domain (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] inverting_port_driver ([01])$", line
        )
        if header:
            number, domain, length, scan_in, scan_out, inverting = header.groups()
            if int(scan_in) != int(number) or int(scan_out) != int(number):
                fail(f"chain {number} does not run from scan_in[{number}] to scan_out[{number}]")
            chains.append({"number": int(number), "domain": domain, "length": int(length),
                           "inverting": int(inverting), "members": []})
        elif line.startswith("  ") and chains:
            chains[-1]["members"].append(normal(line))
        elif line.strip():
            fail(f"{path}: cannot read the line '{line}'")
    if sorted(chain["number"] for chain in chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {[chain['number'] for chain in chains]}, not 0 to {CHAINS - 1}")
    for chain in chains:
        if len(chain["members"]) != chain["length"]:
            fail(f"chain {chain['number']} has {len(chain['members'])} members but length {chain['length']}")
    return sorted(chains, key=lambda chain: chain["number"])


def scan_flops(netlist):
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError:
        fail(f"no netlist {netlist}")
    return {normal(name) for _, name in SCAN_FLOP.findall(text)}, text


def plusargs(arguments):
    chains = read_chains(arguments.chains)
    flops, _ = scan_flops(arguments.netlist)
    members = [member for chain in chains for member in chain["members"]]
    repeated = len(members) - len(set(members))
    if repeated:
        fail(f"{repeated} flops stand in more than one chain")
    missing = set(members) - flops
    if missing:
        fail(f"{len(missing)} chain members are no scan flops of the netlist, such as {sorted(missing)[0]}")
    left_out = flops - set(members)
    if left_out:
        fail(f"{len(left_out)} scan flops of the netlist are in no chain, such as {sorted(left_out)[0]}")
    print(" ".join(f"+length{chain['number']}={chain['length']} +invert{chain['number']}={chain['inverting']}" for chain in chains))


def check(arguments):
    chains = read_chains(arguments.chains)
    try:
        with open(arguments.log) as handle:
            log = handle.read()
    except OSError:
        fail(f"no simulation log {arguments.log}")
    results = {
        int(number): (int(length), int(checked), int(mismatches))
        for number, length, checked, mismatches in re.findall(
            r"^chain (\d+) length (\d+) checked (\d+) mismatches (\d+)$", log, re.M)
    }
    failed = 0
    print(f"{'chain':>5} {'domain':>8} {'length':>7} {'checked':>8} {'mismatches':>11}  verdict")
    for chain in chains:
        number = chain["number"]
        if number not in results:
            print(f"{number:5d} {chain['domain']:>8} {chain['length']:7d} {'-':>8} {'-':>11}  FAIL (not simulated)")
            failed += 1
            continue
        length, checked, mismatches = results[number]
        good = length == chain["length"] and mismatches == 0 and checked > 0
        failed += not good
        print(f"{number:5d} {chain['domain']:>8} {length:7d} {checked:8d} {mismatches:11d}  {'pass' if good else 'FAIL'}")
    lines = [line for line in log.splitlines() if line.strip()]
    bench_pass = any(line == "BENCH PASS" for line in lines) and not re.search(r"BENCH FAIL", log)
    if arguments.status != 0 or not bench_pass:
        print(f"the simulation ended with status {arguments.status} and {'BENCH PASS' if bench_pass else 'no BENCH PASS'}")
        failed += 1
    if failed:
        print(f"SCAN FAIL: {failed} faults")
        sys.exit(1)
    print(f"SCAN PASS: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")


def cut(arguments):
    """A copy of the netlist with one chain cut in the middle: the member's scan input is tied low."""
    chains = read_chains(arguments.chains)
    chain = chains[arguments.chain]
    victim = chain["members"][len(chain["members"]) // 2]
    with open(arguments.netlist) as handle:
        text = handle.read()
    done = 0

    def tie(match):
        nonlocal done
        if normal(match.group(2)) != victim:
            return match.group(0)
        done += 1
        return re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", match.group(0))

    text = re.sub(r"(?m)^(\s*SDF\w+\s+)(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\([^;]*;", tie, text)
    if done != 1:
        fail(f"could not cut chain {arguments.chain} at {victim}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.chain} cut at {victim}, member {len(chain['members']) // 2} of {chain['length']}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("plusargs", help="chain lengths and inversions for the bench")
    first.add_argument("--chains", required=True)
    first.add_argument("--netlist", required=True)
    second = commands.add_parser("check", help="the bench's verdict, chain by chain")
    second.add_argument("--chains", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", type=int, required=True)
    third = commands.add_parser("cut", help="a copy of the netlist with one chain cut")
    third.add_argument("--chains", required=True)
    third.add_argument("--netlist", required=True)
    third.add_argument("--chain", type=int, required=True)
    third.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"plusargs": plusargs, "check": check, "cut": cut}[arguments.command](arguments)


if __name__ == "__main__":
    main()
