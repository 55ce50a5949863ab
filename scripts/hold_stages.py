#!/usr/bin/env python3
"""Fast-corner hold slack of the same layout under two wire estimates, split into clock and data."""

import argparse
import math
import sys
from pathlib import Path

KINDS = ("data", "scan", "macro", "gate", "port", "other")
KIND_LABELS = {"data": "D", "scan": "SI", "macro": "macro", "gate": "gate", "port": "port", "other": "other",
               "all": "all"}
HOLD_ROLES = ("hold", "output hold")
END_COLUMNS = ["end", "pin", "clock", "kind", "role", "slack_ps", "arrival_ps", "required_ps", "capture_ps", "crpr_ps",
               "margin_ps", "capture_pin", "startpoint", "start_ps", "launch_pin", "launch_clock"]
ARRIVAL_COLUMNS = ["arrival", "pin", "clock", "edge", "early_ps", "late_ps"]
# Register clock pins are read to 3 decimals, path times to the timer's own precision
ROUNDING_PS = 0.002


class StagesError(Exception):
    pass


def number(path, line_number, text):
    try:
        value = float(text)
    except ValueError:
        raise StagesError(f"{path}:{line_number}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise StagesError(f"{path}:{line_number}: '{text}' is not a finite number")
    return value


def read_table(path):
    """Endpoints keyed by pin and capture clock, and clock pin arrivals keyed by pin, clock and edge."""
    if not path.is_file():
        raise StagesError(f"no hold table {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# database "):
        raise StagesError(f"{path}: no title line")
    title = lines[0][2:]
    ends = {}
    arrivals = {}
    closing = None
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields == END_COLUMNS or fields == ARRIVAL_COLUMNS:
            continue
        if line.startswith("# endpoints "):
            words = line.split()
            if len(words) != 5 or words[3] != "clock_arrivals" or not (words[2] + words[4]).isdigit():
                raise StagesError(f"{path}:{line_number}: cannot parse '{line}'")
            closing = (int(words[2]), int(words[4]))
            continue
        if closing is not None:
            raise StagesError(f"{path}:{line_number}: a line after the closing line")
        if fields[0] == "end" and len(fields) == len(END_COLUMNS):
            _, pin, clock, kind, role, *times, capture_pin, startpoint, start, launch_pin, launch_clock = fields
            if kind not in KINDS or role not in HOLD_ROLES:
                raise StagesError(f"{path}:{line_number}: cannot parse '{line}'")
            slack, arrival, required, capture, crpr, margin = (number(path, line_number, text) for text in times)
            if abs(arrival - required - slack) > ROUNDING_PS:
                raise StagesError(f"{path}:{line_number}: slack {slack} is not arrival {arrival} less "
                                  f"required {required}")
            if (pin, clock) in ends:
                raise StagesError(f"{path}:{line_number}: endpoint {pin} is listed twice for {clock}")
            ends[(pin, clock)] = {
                "kind": kind, "slack": slack, "capture": capture, "crpr": crpr, "capture_pin": capture_pin,
                "startpoint": startpoint, "start": number(path, line_number, start), "launch_pin": launch_pin,
                "launch_clock": launch_clock,
            }
        elif fields[0] == "arrival" and len(fields) == len(ARRIVAL_COLUMNS) and fields[3] in ("rise", "fall"):
            _, pin, clock, edge, early, late = fields
            if (pin, clock, edge) in arrivals:
                raise StagesError(f"{path}:{line_number}: {pin} has two {edge} arrivals for {clock}")
            arrivals[(pin, clock, edge)] = (number(path, line_number, early), number(path, line_number, late))
        else:
            raise StagesError(f"{path}:{line_number}: cannot parse '{line}'")
    if closing is None:
        raise StagesError(f"{path}: the table has no closing line, so it was cut short")
    if closing != (len(ends), len(arrivals)):
        raise StagesError(f"{path}: the closing line counts {closing[0]} endpoints and {closing[1]} clock arrivals, "
                          f"the table holds {len(ends)} and {len(arrivals)}")
    return title, ends, arrivals


def launch_arrival(end, arrivals):
    """Early clock arrival at the launching register, or the arrival at a launching port."""
    if end["launch_pin"] == end["startpoint"]:
        return end["start"]
    key = (end["launch_pin"], end["launch_clock"], "rise")
    if key not in arrivals:
        return None
    return arrivals[key][0]


def check_table(path, table):
    """Every launch pin has an arrival, and every capture is the late arrival at its clock pin."""
    _, ends, arrivals = table
    missing = [end["launch_pin"] for end in ends.values() if launch_arrival(end, arrivals) is None]
    if missing:
        raise StagesError(f"{path}: {len(missing)} launch pins have no clock arrival, first {missing[0]}")
    off = []
    for (pin, clock), end in ends.items():
        key = (end["capture_pin"], clock, "rise")
        if key not in arrivals or abs(arrivals[key][1] - end["capture"]) > ROUNDING_PS:
            off.append(pin)
    if off:
        raise StagesError(f"{path}: the capture arrival of {len(off)} endpoints is not the late arrival at their "
                          f"clock pin, first {off[0]}")


def statistics(values):
    count = len(values)
    mean = sum(values) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / (count - 1)) if count > 1 else 0.0
    return {"count": count, "mean": mean, "deviation": deviation, "minimum": min(values), "maximum": max(values)}


def compare(name, first, second, arguments):
    """Report lines of one pair, and the figures for the closing line."""
    (first_title, first_ends, first_arrivals), (second_title, second_ends, second_arrivals) = first, second
    only_first = sorted(set(first_ends) - set(second_ends))
    only_second = sorted(set(second_ends) - set(first_ends))
    unmatched = len(only_first) + len(only_second)
    if unmatched > arguments.unmatched:
        example = (only_first or only_second)[0]
        raise StagesError(f"{name}: {unmatched} endpoint{'s are' if unmatched > 1 else ' is'} in one table only, "
                          f"more than {arguments.unmatched}, first {example[0]} ({example[1]})")

    rows = []
    for key in sorted(set(first_ends) & set(second_ends)):
        before, after = first_ends[key], second_ends[key]
        launch = launch_arrival(after, second_arrivals) - launch_arrival(before, first_arrivals)
        capture = after["capture"] - before["capture"]
        crpr = after["crpr"] - before["crpr"]
        clock = launch - capture - crpr
        difference = after["slack"] - before["slack"]
        rows.append({
            "pin": key[0], "clock_name": key[1], "kind": before["kind"], "before": before["slack"],
            "after": after["slack"], "difference": difference, "launch": launch, "capture": capture, "crpr": crpr,
            "clock": clock, "data": difference - clock, "same_start": before["startpoint"] == after["startpoint"],
        })

    if not rows:
        raise StagesError(f"{name}: the two tables have no endpoint in common")

    near = [row for row in rows if min(row["before"], row["after"]) < arguments.near]
    lines = [f"{name}: {len(rows)} endpoints, {unmatched} in one table only",
             f"  before: {first_title}", f"  after:  {second_title}"]
    for label, selected in (("All endpoints", rows), (f"Endpoints under {arguments.near:g} ps in either", near)):
        lines.append(f"  {label}, slack after minus before (ps)")
        lines.append(f"    {'kind':6} {'count':>6} {'mean':>7} {'sd':>6} {'min':>7} {'max':>7}  "
                     f"{'clock':>7} {'sd':>6}  {'data':>7} {'sd':>6}  {'launch':>7} {'capture':>7} {'crpr':>6}")
        groups = {}
        for row in selected:
            for kind in (row["kind"], "all"):
                groups.setdefault(kind, []).append(row)
        for kind in KINDS + ("all",):
            if kind not in groups:
                continue
            group = groups[kind]
            total = statistics([row["difference"] for row in group])
            clock = statistics([row["clock"] for row in group])
            data = statistics([row["data"] for row in group])
            means = [statistics([row[part] for row in group])["mean"] for part in ("launch", "capture", "crpr")]
            lines.append(f"    {KIND_LABELS[kind]:6} {total['count']:6d} {total['mean']:7.2f} "
                         f"{total['deviation']:6.2f} {total['minimum']:7.2f} {total['maximum']:7.2f}  "
                         f"{clock['mean']:7.2f} {clock['deviation']:6.2f}  {data['mean']:7.2f} {data['deviation']:6.2f}  "
                         f"{means[0]:7.2f} {means[1]:7.2f} {means[2]:6.2f}")

    counts = []
    for side in ("before", "after"):
        slacks = [row[side] for row in rows]
        counts.append((min(slacks), sum(1 for slack in slacks if slack < 0.0),
                       sum(1 for slack in slacks if slack < arguments.hold_margin),
                       sum(min(slack, 0.0) for slack in slacks)))
    margin_label = f"under {arguments.hold_margin:g}"
    lines.append(f"  {'':7} {'worst':>8} {'under 0':>8} {margin_label:>9} {'total neg':>10}")
    for side, (worst, negative, margin, total) in zip(("before", "after"), counts):
        lines.append(f"  {side:7} {worst:8.2f} {negative:8d} {margin:9d} {total:10.1f}")
    same = sum(1 for row in rows if row["same_start"])
    lines.append(f"  The worst path keeps its startpoint at {same} of {len(rows)} endpoints.")

    common = sorted(set(first_arrivals) & set(second_arrivals))
    for clock_name in sorted({key[1] for key in common}):
        keys = [key for key in common if key[1] == clock_name and key[2] == "rise"]
        if not keys:
            continue
        early = statistics([second_arrivals[key][0] - first_arrivals[key][0] for key in keys])
        late = statistics([second_arrivals[key][1] - first_arrivals[key][1] for key in keys])
        lines.append(f"  {clock_name} at {early['count']} clock pins: early arrival moves "
                     f"{early['mean']:.2f} ps (sd {early['deviation']:.2f}, {early['minimum']:.2f} to "
                     f"{early['maximum']:.2f}), late {late['mean']:.2f} ps (sd {late['deviation']:.2f}, "
                     f"{late['minimum']:.2f} to {late['maximum']:.2f})")

    lines.append("  Largest losses")
    lines.append(f"    {'kind':6} {'before':>7} {'after':>7} {'diff':>7} {'clock':>7} {'data':>7}  pin")
    for row in sorted(rows, key=lambda row: row["difference"])[:arguments.listed]:
        lines.append(f"    {KIND_LABELS[row['kind']]:6} {row['before']:7.2f} {row['after']:7.2f} "
                     f"{row['difference']:7.2f} {row['clock']:7.2f} {row['data']:7.2f}  {row['pin']}")
    summary = (f"{name} {len(rows)} endpoints, worst {counts[0][0]:.1f} to {counts[1][0]:.1f} ps, "
               f"under {arguments.hold_margin:g} ps {counts[0][2]} to {counts[1][2]}")
    if near:
        summary += f", clock {statistics([row['clock'] for row in near])['mean']:+.1f} ps near the limit"
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", action="append", required=True, metavar="NAME=BEFORE,AFTER",
                        help="two tables of the same endpoints, the earlier estimate first")
    parser.add_argument("--hold-margin", type=float, required=True, help="the flow's hold margin, in ps")
    parser.add_argument("--near", type=float, default=20.0, help="slack under which an endpoint counts as near")
    parser.add_argument("--unmatched", type=int, default=0, help="most endpoints allowed in one table only")
    parser.add_argument("--listed", type=int, default=8)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    report = arguments.out / "stages.txt"
    lines = ["Fast-corner hold slack of each layout under two wire estimates",
             "Clock is the change in early launch arrival less late capture arrival and CRPR. Data is the rest,",
             "the data path and the library hold time. A port launches at its own arrival."]
    summaries = []
    try:
        tables = {}
        pairs = []
        for pair in arguments.pair:
            name, _, files = pair.partition("=")
            paths = [Path(text) for text in files.split(",")]
            if not name or len(paths) != 2:
                raise StagesError(f"cannot read the pair '{pair}'")
            for path in paths:
                if path not in tables:
                    tables[path] = read_table(path)
                    check_table(path, tables[path])
            pairs.append((name, paths))
        for name, (first, second) in pairs:
            pair_lines, summary = compare(name, tables[first], tables[second], arguments)
            lines.append("")
            lines.extend(pair_lines)
            summaries.append(summary)
        lines.append("")
        lines.append("PASS hold stages: " + "; ".join(summaries))
        status = 0
    except StagesError as error:
        lines.append(f"FAIL hold stages: {error}")
        status = 1
    text = "\n".join(lines) + "\n"
    report.write_text(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
