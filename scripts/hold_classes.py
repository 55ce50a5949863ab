#!/usr/bin/env python3
"""Hold repair cells of a routed layout by stage, path class, slack before repair and power."""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = [
    ("cts", "clock tree"),
    ("grt", "global route"),
    ("repair", "route repair"),
    ("eco", "ECO"),
]
STAGE_TITLES = dict(STAGES)

CLASSES = [
    "scan shift in one leaf",
    "scan shift across leaves",
    "macro input",
    "input port",
    "output port",
    "reset",
    "crossing",
    "register to register",
]

BINS = ["below 0", "0 to 5", "5 to 10", "10 and above", "not found"]
HOLD_NAME = re.compile(r"^hold")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
RESET_WORDS = {"rst", "rstn", "reset", "resetn"}
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def def_hold_cells(path):
    """Hold cells and their masters from the COMPONENTS section of a DEF."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing stage layout {path}")
    cells = {}
    inside = False
    closed = False
    with path.open() as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                closed = True
                break
            match = COMPONENT.match(line)
            if match:
                name = unescape(match.group(1))
                if HOLD_NAME.match(name):
                    cells[name] = match.group(2)
    if not closed:
        raise CheckError(f"no complete COMPONENTS section in {path}")
    return cells


def write_tsv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def read_tsv(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


# Stage of each cell
def stages(args):
    stage_defs = {"cts": args.cts, "grt": args.grt, "repair": args.repair}
    for path in [args.layout, args.eco_before, *stage_defs.values()]:
        if not Path(path).is_file():
            raise CheckError(f"missing stage layout {path}")
    layout = def_hold_cells(args.layout)
    stage_cells = {key: def_hold_cells(path) for key, path in stage_defs.items()}
    eco_before = def_hold_cells(args.eco_before)

    rows = []
    counts = Counter()
    for name in sorted(layout, key=natural_key):
        key = next((key for key in ("cts", "grt", "repair") if name in stage_cells[key]), "eco")
        rows.append([name, layout[name], key, STAGE_TITLES[key]])
        counts[key] += 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tsv(out / "stages.tsv", ["cell", "master", "stage_key", "stage"], rows)

    # Cells to take out of each stage's starting database
    # The clock tree stage's database already holds its own cells, those
    # removed later included. The ECO starts from the final database, which
    # holds the ECO's cells only when that database is itself the layout.
    eco_cells = [row[0] for row in rows if row[2] == "eco"]
    remove = {
        "cts": sorted(stage_cells["cts"], key=natural_key),
        "grt": [],
        "repair": [],
        "eco": [name for name in eco_cells if name in eco_before],
    }
    for key, names in remove.items():
        (out / f"remove_{key}.txt").write_text("".join(f"{name}\n" for name in names))

    # Cells each stage added, and those that a later stage took out again
    previous = set()
    added_rows = []
    for key, cells in list(stage_cells.items()) + [("eco", layout)]:
        added = set(cells) - previous
        gone = sorted(added - set(layout), key=natural_key)
        added_rows.append([key, len(added), len(gone), " ".join(gone[:10]) or "-"])
        previous = set(cells)
    write_tsv(out / "added.tsv", ["stage_key", "added", "gone", "gone_cells"], added_rows)

    print(f"hold cells {len(rows)}: " + ", ".join(f"{STAGE_TITLES[key]} {counts[key]}" for key, _ in STAGES))
    return 0


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Path classes
def interface_of(port):
    words = re.sub(r"\[.*", "", port).split("_")
    if len(words) > 1 and len(words[0]) == 1:
        return "_".join(words[:2])
    return words[0]


def is_reset_name(name):
    words = re.split(r"[^A-Za-z0-9]+", name.lower())
    return any(word in RESET_WORDS for word in words)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def matching_classes(path):
    """Every class whose rule the path meets, in order of precedence."""
    found = []
    start_type = path["start_type"]
    end_type = path["end_type"]
    if end_type == "register" and path["end_pin"] == "SI" and start_type == "register":
        same = path["start_clock_net"] == path["end_clock_net"] and path["end_clock_net"] != "-"
        found.append("scan shift in one leaf" if same else "scan shift across leaves")
    if end_type == "macro":
        found.append("macro input")
    if start_type == "port":
        found.append("input port")
    if end_type == "port":
        found.append("output port")
    ends = [path["startpoint"] if start_type == "port" else instance_of(path["startpoint"]),
            path["endpoint"] if end_type == "port" else instance_of(path["endpoint"])]
    if any(is_reset_name(name) for name in ends):
        found.append("reset")
    if path["start_clock"] != path["end_clock"]:
        found.append("crossing")
    found.append("register to register")
    return found


def bin_of(slack):
    if slack is None:
        return "not found"
    if slack < 0:
        return "below 0"
    if slack < 5:
        return "0 to 5"
    if slack < 10:
        return "5 to 10"
    return "10 and above"


def read_power(path, layout_cells):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no power table {path}")
    total = 0.0
    hold = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != POWER_COLUMNS:
            raise CheckError(f"power table {path} has columns {header}, not {POWER_COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(POWER_COLUMNS):
                raise CheckError(f"power table {path} line {number} has {len(row)} fields")
            try:
                power = float(row[5])
            except ValueError:
                raise CheckError(f"power table {path} line {number} has total_w '{row[5]}'") from None
            if not math.isfinite(power) or power < 0:
                raise CheckError(f"power table {path} line {number} has total_w {power}")
            total += power
            name = unescape(row[0])
            if HOLD_NAME.match(name):
                hold[name] = (row[1], power)
    missing = [name for name in layout_cells if name not in hold]
    extra = [name for name in hold if name not in layout_cells]
    if missing:
        raise CheckError(f"power table {path} lacks {len(missing)} of the layout's hold cells: "
                         + " ".join(sorted(missing, key=natural_key)[:10]))
    if extra:
        raise CheckError(f"power table {path} has {len(extra)} hold cells that are not in the layout: "
                         + " ".join(sorted(extra, key=natural_key)[:10]))
    wrong = [name for name, master in layout_cells.items() if hold[name][0] != master]
    if wrong:
        raise CheckError(f"power table {path} gives other masters for {len(wrong)} hold cells: "
                         + " ".join(sorted(wrong, key=natural_key)[:10]))
    if total <= 0:
        raise CheckError(f"power table {path} sums to {total} W")
    return {name: power for name, (_, power) in hold.items()}, total


def read_slacks(out):
    slacks = {}
    before = {}
    for key, _ in STAGES:
        table = out / f"slacks_{key}.tsv"
        if not table.is_file():
            raise CheckError(f"no endpoint slacks for the {STAGE_TITLES[key]} stage ({table})")
        found = {}
        for row in read_tsv(table):
            values = [float(row[column]) for column in ("slack_fast_ps", "slack_slow_ps")
                      if row["found"] == "1" and row[column] != "-"]
            found[row["endpoint"]] = min(values) if values else None
        slacks[key] = found
        summary = out / f"hold_before_{key}_timing.txt"
        if summary.is_file():
            before[key] = summary.read_text().splitlines()
    return slacks, before


def report(args):
    out = Path(args.out)
    stage_rows = read_tsv(out / "stages.tsv")
    layout_cells = {row["cell"]: row["master"] for row in stage_rows}
    stage_of = {row["cell"]: row["stage_key"] for row in stage_rows}

    paths = {}
    area = {}
    for row in read_tsv(out / "paths.tsv"):
        area[row["cell"]] = float(row["area_um2"])
        ranked = paths.setdefault(row["cell"], [])
        if row["rank"] != "-":
            ranked.append(row)

    faults = []
    if not layout_cells:
        faults.append("no hold cells in the layout")
    timed = set(paths)
    if timed != set(layout_cells):
        only_db = sorted(timed - set(layout_cells), key=natural_key)
        only_def = sorted(set(layout_cells) - timed, key=natural_key)
        faults.append(f"database and DEF differ: {len(only_db)} hold cells only in the database, "
                      f"{len(only_def)} only in the DEF")
    unpathed = sorted((name for name in layout_cells if not paths.get(name)), key=natural_key)
    for name in unpathed:
        print(f"no timed hold path through {name}")
    if unpathed:
        faults.append(f"hold cells without a timed hold path: {len(unpathed)}")

    power, total_power = read_power(args.power, layout_cells)
    slacks, before = read_slacks(out)

    # One row a cell
    cells = []
    overlaps = Counter()
    several = 0
    mixed = 0
    for name in sorted(layout_cells, key=natural_key):
        ranked = paths.get(name) or []
        key = stage_of[name]
        if ranked:
            worst = ranked[0]
            classes = matching_classes(worst)
            cell_class = classes[0]
            if len(classes) > 2:
                overlaps[(cell_class, classes[1])] += 1
            interface = interface_of(worst["startpoint"]) if cell_class == "input port" else "-"
            endpoint = worst["endpoint"]
            slack = slacks[key].get(endpoint)
            if len(ranked) > 1:
                several += 1
                if len({matching_classes(row)[0] for row in ranked}) > 1:
                    mixed += 1
            startpoint = worst["startpoint"]
        else:
            cell_class, interface, startpoint, endpoint, slack = "no path", "-", "-", "-", None
        cells.append({
            "name": name, "master": layout_cells[name], "area": area.get(name, 0.0),
            "stage": key, "class": cell_class, "interface": interface,
            "startpoint": startpoint, "endpoint": endpoint, "slack": slack,
            "bin": bin_of(slack), "power": power[name],
        })

    write_tsv(out / "hold_cells.tsv",
              ["name", "master", "area", "stage", "class", "interface", "startpoint", "endpoint",
               "slack_before_ps", "bin", "power_w"],
              [[cell["name"], cell["master"], f"{cell['area']:.4f}", STAGE_TITLES[cell["stage"]],
                cell["class"], cell["interface"], cell["startpoint"], cell["endpoint"],
                "-" if cell["slack"] is None else f"{cell['slack']:.2f}", cell["bin"],
                f"{cell['power']:.6e}"] for cell in cells])

    # Table by class
    groups = defaultdict(list)
    for cell in cells:
        label = cell["class"]
        if label == "input port":
            label = f"input port {cell['interface']}"
        groups[label].append(cell)
    order = []
    for label in CLASSES + ["no path"]:
        if label == "input port":
            order += sorted(name for name in groups if name.startswith("input port "))
        elif label in groups:
            order.append(label)

    stage_keys = [key for key, _ in STAGES]
    header = ["class", "cells", "area um2"] + [STAGE_TITLES[key] for key in stage_keys] + BINS + ["power mW", "share %"]
    widths = [26, 6, 9] + [max(6, len(STAGE_TITLES[key])) for key in stage_keys] + [max(5, len(b)) for b in BINS] + [9, 8]

    def line(values):
        text = f"{values[0]:<{widths[0]}}"
        for value, width in zip(values[1:], widths[1:]):
            text += f"  {value:>{width}}"
        return text.rstrip()

    def summary(label, members):
        stage_counts = Counter(cell["stage"] for cell in members)
        bin_counts = Counter(cell["bin"] for cell in members)
        watts = sum(cell["power"] for cell in members)
        return line([label, str(len(members)), f"{sum(cell['area'] for cell in members):.2f}"]
                    + [str(stage_counts[key]) for key in stage_keys]
                    + [str(bin_counts[b]) for b in BINS]
                    + [f"{watts * 1e3:.3f}", f"{100 * watts / total_power:.2f}"])

    lines = [
        f"Hold repair cells of {args.layout}",
        f"Power: {args.power}, {total_power * 1e3:.2f} mW in all",
        "Slack before repair: worst hold slack of the endpoint of each cell's worst hold path, "
        "the worse of the fast and slow corners, in the database that the stage's hold repair started from",
        "",
    ]
    for key in stage_keys:
        found = slacks[key]
        if not found:
            continue
        measured = sum(1 for value in found.values() if value is not None)
        lines.append(f"{STAGE_TITLES[key]} endpoints: {len(found)}, {measured} with a hold slack before repair")
        for text in before.get(key, []):
            lines.append("  " + " ".join(text.split()))
        lost = sorted(name for name, value in found.items() if value is None)
        for name in lost[:20]:
            lines.append(f"  not found before repair: {name}")
        if len(lost) > 20:
            lines.append(f"  and {len(lost) - 20} more endpoints not found")
    for row in read_tsv(out / "added.tsv"):
        if row["gone"] != "0":
            lines.append(f"The {STAGE_TITLES[row['stage_key']]} stage added {row['added']} hold cells, "
                         f"and a later stage took out {row['gone']} of them: {row['gone_cells']}")
    lines += ["", line(header), "-" * len(line(header))]
    for label in order:
        lines.append(summary(label, groups[label]))
    lines.append("-" * len(line(header)))
    for key in stage_keys:
        members = [cell for cell in cells if cell["stage"] == key]
        if members:
            lines.append(summary(f"added at {STAGE_TITLES[key]}", members))
    lines.append("-" * len(line(header)))
    lines.append(summary("total", cells))
    lines.append("")

    masters = Counter(cell["master"] for cell in cells)
    lines.append("Masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    interfaces = sorted({cell["interface"] for cell in cells if cell["interface"] != "-"})
    lines.append("Input interfaces: " + (", ".join(interfaces) if interfaces else "none"))
    lines.append(f"Cells padding more than one endpoint: {several}, of which {mixed} reach endpoints of more than one class "
                 "(each cell is classed by its worst path)")
    for (first, second), count in sorted(overlaps.items()):
        lines.append(f"Classed {first} that also meet the rule of {second}: {count}")

    if faults:
        lines.append(f"FAIL hold classes: {'; '.join(faults)}")
    else:
        lines.append(f"PASS hold classes: {len(cells)} cells")
    (out / "hold_classes.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("stages", help="stage that added each hold cell")
    command.add_argument("--layout", required=True, help="DEF of the layout under test")
    command.add_argument("--cts", required=True, help="DEF after the clock tree stage")
    command.add_argument("--grt", required=True, help="DEF after the global route stage")
    command.add_argument("--repair", required=True, help="DEF after route repair")
    command.add_argument("--eco-before", required=True, help="DEF that an ECO starts from")
    command.add_argument("--out", required=True)

    command = commands.add_parser("report", help="classes, slack before repair and power")
    command.add_argument("--layout", required=True, help="layout under test, for the report")
    command.add_argument("--power", required=True, help="sign-off's power by instance")
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        return stages(args) if args.command == "stages" else report(args)
    except CheckError as error:
        message = f"FAIL hold classes: {error}"
        if args.command == "report":
            Path(args.out, "hold_classes.txt").write_text(message + "\n")
        print(message)
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL hold classes: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
