#!/usr/bin/env python3
"""Hold slack of the flow's timer against sign-off's at the same endpoints, per mode."""

import argparse
import math
import random
import sys
from pathlib import Path

KINDS = ("data", "scan", "macro", "gate", "port", "other")
HOLD_ROLES = ("hold", "output hold")
SAMPLE_COLUMNS = ("mode", "set", "kind", "pin", "signoff_ps", "flow_ps", "difference_ps",
                  "signoff_startpoint", "flow_startpoint")


class CorrelationError(Exception):
    pass


def read_flow_table(path):
    """Worst fast-corner hold slack of every endpoint in the flow's session."""
    if not path.is_file():
        raise CorrelationError(f"no flow hold table {path}")
    endpoints = {}
    corners = None
    rows = 0
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "kind", "role", "slack_ps", "startpoint"]:
        raise CorrelationError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("# endpoints "):
            words = line.split()
            if len(words) < 5 or words[3] != "corners" or int(words[2]) != rows:
                raise CorrelationError(f"{path}:{number}: closing line does not match the table")
            corners = " ".join(words[4:])
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in KINDS or fields[2] not in HOLD_ROLES:
            raise CorrelationError(f"{path}:{number}: cannot parse '{line}'")
        pin, kind, _, slack, startpoint = fields
        try:
            slack = float(slack)
        except ValueError:
            raise CorrelationError(f"{path}:{number}: slack '{fields[3]}' is not a number") from None
        if pin not in endpoints or slack < endpoints[pin][1]:
            endpoints[pin] = (kind, slack, startpoint)
        rows += 1
    if corners is None:
        raise CorrelationError(f"{path}: the table has no closing line, so it was cut short")
    return endpoints, corners


def read_signoff_table(path):
    """Worst hold slack of every endpoint in one sign-off mode, from the timer's own table."""
    if not path.is_file():
        raise CorrelationError(f"no sign-off hold table {path}")
    endpoints = {}
    worst = None
    unread = []
    with open(path, errors="replace") as file:
        for number, line in enumerate(file, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) > 1 and fields[1] == "min":
                try:
                    worst = float(fields[2]) * 1000.0
                except (IndexError, ValueError):
                    unread.append(number)
                continue
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                continue
            try:
                if len(fields) != 7 or fields[2] not in HOLD_ROLES or fields[3] not in ("0", "1"):
                    raise ValueError
                slack = float(fields[4]) * 1000.0
                if not math.isfinite(slack) or not fields[5]:
                    raise ValueError
            except ValueError:
                unread.append(number)
                continue
            pin = fields[5]
            if pin in endpoints:
                raise CorrelationError(f"{path}:{number}: endpoint {pin} is listed twice")
            endpoints[pin] = (slack, fields[6])
    if unread:
        raise CorrelationError(f"{len(unread)} hold slack lines of {path} cannot be read, "
                               f"the first at line {unread[0]}")
    if not endpoints:
        raise CorrelationError(f"{path} holds no hold slack lines")
    if worst is None:
        raise CorrelationError(f"{path} has no worst hold slack line")
    lowest = min(slack for slack, _ in endpoints.values())
    if abs(lowest - worst) > 0.001:
        raise CorrelationError(f"{path}: the lowest endpoint slack {lowest:.3f} ps is not the worst "
                               f"hold slack {worst:.3f} ps, so the table is incomplete")
    return endpoints


def choose_sample(mode, endpoints, flow, near_ps, per_kind, seed):
    """Every endpoint under the near limit, and a fixed random draw of each kind above it."""
    near = sorted(pin for pin, (slack, _) in endpoints.items() if slack < near_ps)
    rest = {}
    for pin, (slack, _) in endpoints.items():
        if slack >= near_ps:
            kind = flow[pin][0] if pin in flow else "absent"
            rest.setdefault(kind, []).append(pin)
    draw = random.Random(f"{seed}/{mode}")
    drawn = []
    for kind in sorted(rest):
        pins = sorted(rest[kind])
        drawn.extend(draw.sample(pins, min(per_kind, len(pins))))
    return [("near", pin) for pin in near] + [("random", pin) for pin in sorted(drawn)]


def statistics(differences):
    count = len(differences)
    mean = sum(differences) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in differences) / (count - 1)) if count > 1 else 0.0
    optimistic = [value for value in differences if value > 0.0]
    return {
        "count": count,
        "mean": mean,
        "deviation": deviation,
        "minimum": min(differences),
        "maximum": max(differences),
        "optimistic": 100.0 * len(optimistic) / count,
        "worst": max(optimistic) if optimistic else 0.0,
    }


def table_rows(rows, group_name):
    lines = [f"{'mode':6} {group_name:7} {'kind':6} {'count':>6} {'mean':>7} {'std':>6} {'min':>7} {'max':>7} "
             f"{'optimistic':>10} {'worst opt':>9}"]
    for key, stats in rows:
        mode, group, kind = key
        lines.append(f"{mode:6} {group:7} {kind:6} {stats['count']:6d} {stats['mean']:7.2f} {stats['deviation']:6.2f} "
                     f"{stats['minimum']:7.2f} {stats['maximum']:7.2f} {stats['optimistic']:9.1f}% "
                     f"{stats['worst']:9.2f}")
    return lines


def scan_modes(tables):
    """Sign-off's slack at scan inputs, shift mode against functional mode."""
    if "func" not in tables or "shift" not in tables:
        return []
    differences = []
    same_start = 0
    for pin, (slack, start) in tables["func"].items():
        if pin.endswith("/SI") and pin in tables["shift"]:
            differences.append(tables["shift"][pin][0] - slack)
            same_start += start == tables["shift"][pin][1]
    if not differences:
        return ["No scan input is timed in both modes."]
    stats = statistics(differences)
    return [
        f"Sign-off times {stats['count']} scan inputs in both modes. Shift minus functional slack at them: "
        f"mean {stats['mean']:.2f} ps, std {stats['deviation']:.2f} ps, "
        f"range {stats['minimum']:.2f} to {stats['maximum']:.2f} ps, "
        f"with the same worst startpoint at {100.0 * same_start / stats['count']:.1f}% of them.",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="hold table of the flow's session")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's timing folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--near-ps", type=float, default=30.0)
    parser.add_argument("--per-kind", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--minimum", type=int, default=100, help="fewest endpoints compared in a mode")
    parser.add_argument("--hold-margin", type=float, help="the flow's hold margin, in ps")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    report = arguments.out / "correlation.txt"
    lines = [f"Hold slack of the flow against sign-off at {arguments.corner} (ps, flow minus sign-off)"]
    try:
        flow, corners = read_flow_table(arguments.flow)
        tables = {}
        for mode in arguments.modes:
            tables[mode] = read_signoff_table(arguments.signoff / mode / arguments.corner / "sta.tsv")
        lines.append(f"Flow: {arguments.flow}, fast corner of a session with the corners {corners}, "
                     f"{len(flow)} endpoints.")
        lines.append(f"Sign-off: {arguments.signoff}, modes {' '.join(arguments.modes)}.")
        lines.append(f"Sample: every endpoint under {arguments.near_ps:g} ps at sign-off (near), and "
                     f"{arguments.per_kind} of each kind above it drawn with seed {arguments.seed} (random).")

        samples = []
        absent = []
        for mode in arguments.modes:
            for group, pin in choose_sample(mode, tables[mode], flow, arguments.near_ps, arguments.per_kind,
                                             arguments.seed):
                signoff_slack, signoff_start = tables[mode][pin]
                if pin not in flow:
                    absent.append(f"{mode} {pin}")
                    continue
                kind, flow_slack, flow_start = flow[pin]
                samples.append((mode, group, kind, pin, signoff_slack, flow_slack, flow_slack - signoff_slack,
                                signoff_start, flow_start))
        if absent:
            raise CorrelationError(f"the flow's timer has no hold endpoint at {len(absent)} of the sampled pins, "
                                   f"first {absent[0]}")

        with open(arguments.out / "samples.tsv", "w") as file:
            file.write("\t".join(SAMPLE_COLUMNS) + "\n")
            for sample in samples:
                file.write("\t".join(f"{field:.3f}" if isinstance(field, float) else field for field in sample) + "\n")

        groups = {}
        for mode, group, kind, *_, difference, _, _ in samples:
            for key in ((mode, group, kind), (mode, group, "all"), (mode, "total", kind), (mode, "total", "all")):
                groups.setdefault(key, []).append(difference)
        order = {name: index for index, name in enumerate(KINDS + ("all",))}
        rows = [(key, statistics(values)) for key, values in
                sorted(groups.items(), key=lambda item: (arguments.modes.index(item[0][0]),
                                                         ("near", "random", "total").index(item[0][1]),
                                                         order[item[0][2]]))]
        lines.append("")
        lines.extend(table_rows(rows, "set"))

        lines.append("")
        lines.append("Most optimistic endpoints (flow slack above sign-off's)")
        lines.append(f"{'mode':6} {'kind':6} {'signoff':>8} {'flow':>8} {'diff':>7}  pin  (sign-off start / flow start)")
        for mode in arguments.modes:
            listed = sorted((sample for sample in samples if sample[0] == mode and sample[6] > 0.0),
                            key=lambda sample: -sample[6])[:10]
            for _, _, kind, pin, signoff_slack, flow_slack, difference, signoff_start, flow_start in listed:
                starts = signoff_start if signoff_start == flow_start else f"{signoff_start} / {flow_start}"
                lines.append(f"{mode:6} {kind:6} {signoff_slack:8.2f} {flow_slack:8.2f} {difference:7.2f}  "
                             f"{pin}  ({starts})")

        lines.append("")
        for mode in arguments.modes:
            shared = [(flow[pin][1] - slack, pin, slack) for pin, (slack, _) in tables[mode].items() if pin in flow]
            difference, pin, slack = max(shared)
            lines.append(f"All {len(tables[mode])} endpoints of {mode}: {len(shared)} are in the flow's timer, "
                         f"the most optimistic by {difference:.2f} ps at {pin} (sign-off slack {slack:.2f} ps).")

        lines.append("")
        lines.extend(scan_modes(tables))
        same = sum(1 for sample in samples if sample[2] == "scan" and sample[7] == sample[8])
        scans = sum(1 for sample in samples if sample[2] == "scan")
        if scans:
            lines.append(f"The flow and sign-off name the same worst startpoint at {100.0 * same / scans:.1f}% "
                         f"of the {scans} sampled scan inputs.")

        counts = {mode: sum(1 for sample in samples if sample[0] == mode) for mode in arguments.modes}
        short = [mode for mode in arguments.modes if counts[mode] < arguments.minimum]
        if short:
            raise CorrelationError(f"only {counts[short[0]]} endpoints compared in mode {short[0]}, "
                                   f"fewer than {arguments.minimum}")

        worst = max(samples, key=lambda sample: sample[6])
        near = [sample for sample in samples if sample[1] == "near"]
        worst_near = max(near, key=lambda sample: sample[6]) if near else worst
        lines.append("")
        if arguments.hold_margin is not None:
            lines.append(f"The flow repairs hold to a margin of {arguments.hold_margin:g} ps. Under "
                         f"{arguments.near_ps:g} ps at sign-off the flow is optimistic by up to "
                         f"{max(worst_near[6], 0.0):.2f} ps ({worst_near[0]} {worst_near[2]} {worst_near[3]}).")
        summary = ", ".join(f"{counts[mode]} {mode}" for mode in arguments.modes)
        lines.append(f"PASS hold correlation: {summary} endpoints compared, the flow is optimistic by up to "
                     f"{max(worst_near[6], 0.0):.2f} ps under {arguments.near_ps:g} ps and "
                     f"{max(worst[6], 0.0):.2f} ps in the whole sample")
        status = 0
    except CorrelationError as error:
        lines.append(f"FAIL hold correlation: {error}")
        status = 1
    text = "\n".join(lines) + "\n"
    report.write_text(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
