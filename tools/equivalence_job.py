#!/usr/bin/env python3
"""Inputs of an eqcheck job: the netlist as compared, and the job file."""

import argparse
import os
import re
import sys


def fail(message):
    print(f"equivalence_job: {message}", file=sys.stderr)
    sys.exit(1)


def copy_netlist(source, target, top, ports):
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in ports:
        if port not in names:
            fail(f"{source}: {top} has no port {port}")
        names.remove(port)

        # The port becomes a wire, so its drivers stay and nothing is left open
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
        if count != 1:
            fail(f"{source}: no output declaration of {port}")

    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]

    # Instances that connect nothing, such as the layout's tap cells, carry
    # no logic and have no Liberty, so they go before the checker sees them.
    pinless = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\S+)\s*\(\s*\)\s*;[ \t]*\n", re.M)
    dropped = {}
    for match in pinless.finditer(text):
        dropped[match.group(1)] = dropped.get(match.group(1), 0) + 1
    text = pinless.sub("", text)
    for cell, count in sorted(dropped.items()):
        print(f"{target}: {count} instances of {cell} without connections left out")

    with open(target, "w") as handle:
        handle.write(text)


def quoted(paths):
    return "[" + ", ".join(f"'{path}'" for path in paths) + "]"


def write_job(args):
    for path in [args.template, args.reference, args.netlist] + args.liberty:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not os.path.isdir(args.hints):
        fail(f"missing stages folder {args.hints}")

    # eqcheck takes its inputs one folder below its working folder
    work = os.path.realpath(args.work)
    for path in (args.reference, args.netlist):
        if os.path.dirname(os.path.realpath(path)) == work or not os.path.realpath(path).startswith(work + os.sep):
            fail(f"{path} must lie in a folder below {work}")

    boxes = args.reference + ".boxes"
    if not os.path.isfile(boxes):
        fail(f"missing {boxes}")

    fields = {
        "GOLDEN": quoted([os.path.relpath(os.path.realpath(path), work) for path in (args.reference, boxes)]),
        "CANDIDATE": quoted([os.path.relpath(os.path.realpath(path), work) for path in (args.netlist, boxes)]),
        "TOP": args.top,
        "LIBERTY": quoted([os.path.realpath(path) for path in args.liberty]),
        "CLOCKS": quoted(args.clock),
        "CONSTANTS": "{" + ", ".join(f"{name}: 0" for name in args.hold_low) + "}",
        "HINTS": quoted([os.path.realpath(args.hints)]),
        "THREADS": str(args.threads),
        "WALL": str(args.wall),
    }

    with open(args.template) as handle:
        text = handle.read()
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    left = re.findall(r"@[A-Z_]+@", text)
    if left:
        fail(f"{args.template}: fields left open: {' '.join(sorted(set(left)))}")

    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy a netlist without some outputs and without pinless instances")
    netlist.add_argument("source")
    netlist.add_argument("target")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--port", action="append", required=True)

    job = commands.add_parser("job", help="write job.yaml into the working folder")
    job.add_argument("--template", required=True)
    job.add_argument("--work", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--hints", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--liberty", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--hold-low", action="append", default=[])
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, required=True)

    args = parser.parse_args()
    if args.command == "netlist":
        copy_netlist(args.source, args.target, args.top, args.port)
    else:
        write_job(args)


if __name__ == "__main__":
    main()
