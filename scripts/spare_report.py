#!/usr/bin/env python3
"""Spare and revision cells of a routed layout: area, power, reach of the spare flops, integrity and mix."""

import argparse
import csv
import math
import re
import sys
import traceback
from collections import Counter, defaultdict
from pathlib import Path

TABLE_COLUMNS = ["group", "instance", "master", "role", "region", "x_um", "y_um"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROLES = ["flop", "logic", "inverter", "buffer", "tie"]

SPARE_CELL = re.compile(r"^spare_(\d{3})_(\d{2})$")
SPARE_TIE = re.compile(r"^spare_(\d{3})_tie(\d+)$")
TABLE_GROUP = re.compile(r"^(?:spare_)?(\d{3})$")
REVISION_PREFIX = "u_apb.u_revision."
REVISION_CELL = re.compile(r"^u_apb\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$")
REVISION_BITS = 8
REVISION_MASTERS = {"high": "TIEHI", "low": "TIELO"}

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SEQUENTIAL = re.compile(r"DFF|^SDF|^DHL|^DLL")
NOT_LOGIC = re.compile(r"^(BUF|INV|HB|ICG|TIE)")
PLACED = {"PLACED", "FIXED", "COVER"}
TURNED = {"E", "W", "FE", "FW"}

# Pins of a spare flop that are not tied
FLOP_CLOCK = "CLK"
FLOP_SCAN_ENABLE = "SE"
FLOP_SCAN_IN = "SI"
FLOP_UNTIED = {FLOP_CLOCK, FLOP_SCAN_ENABLE, FLOP_SCAN_IN}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_OUT_PORT = re.compile(r"^scan_out(\[\d+\])?$")
TRACE_DEPTH = 64

SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES",
    "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "STYLES",
}


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def is_spare(name):
    return name.startswith("spare_")


def is_revision(name):
    return name.startswith(REVISION_PREFIX)


def role_of(master):
    if SEQUENTIAL.search(master):
        return "flop"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith("BUF"):
        return "buffer"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def group_of(name):
    match = SPARE_CELL.match(name) or SPARE_TIE.match(name)
    return match.group(1) if match else None


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def listed(names, limit=10):
    names = sorted(names, key=natural_key)
    text = " ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def found(names, noun, what, limit=10):
    return [f"{counted(len(names), noun)} {what}: {listed(names, limit)}"] if names else []


# Cell library
class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"no cell LEF {path}")
        macro = None
        pin = None
        site = None
        direction = None
        use = None
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                try:
                    if key == "MACRO":
                        macro = Master(words[1])
                    elif key == "SITE" and macro is None:
                        site = words[1]
                    elif key == "SIZE" and (macro or site):
                        size = (float(words[1]), float(words[3]))
                        if words[2] != "BY":
                            raise ValueError
                        if macro and pin is None:
                            macro.width, macro.height = size
                        elif site and not macro:
                            sites[site] = size
                    elif key == "PIN" and macro:
                        pin, direction, use = words[1], None, "SIGNAL"
                    elif key == "DIRECTION" and pin:
                        direction = words[1]
                    elif key == "USE" and pin:
                        use = words[1]
                    elif key == "END" and len(words) == 2:
                        if pin and words[1] == pin:
                            if use not in ("POWER", "GROUND"):
                                if direction == "INPUT":
                                    macro.inputs.append(pin)
                                elif direction == "OUTPUT":
                                    macro.outputs.append(pin)
                                else:
                                    raise CheckError(f"{path} line {number}: pin {pin} of {macro.name} "
                                                     f"has direction {direction}")
                            pin = None
                        elif macro and words[1] == macro.name:
                            if macro.width is None:
                                raise CheckError(f"{path} line {number}: {macro.name} has no SIZE")
                            masters[macro.name] = macro
                            macro = None
                        elif site and words[1] == site:
                            site = None
                except (IndexError, ValueError):
                    raise CheckError(f"{path} line {number}: cannot read '{line.strip()}'") from None
    if not masters:
        raise CheckError("no cell masters in " + " ".join(paths))
    return sites, masters


# Layout
class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.placed = Counter()
        self.cells = {}
        self.kept = {}
        self.pin_net = {}
        self.net_pins = {}
        self.ports = {}
        self.components = 0
        self.nets = 0


def read_component(layout, text):
    words = text.split()
    if len(words) < 4 or words[0] != "-":
        raise ValueError
    name = unescape(words[1])
    master = words[2]
    status = None
    x = y = None
    orient = None
    for index in range(3, len(words)):
        if words[index] in PLACED:
            status = words[index]
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ValueError
            x = int(words[index + 2])
            y = int(words[index + 3])
            orient = words[index + 5]
            break
        if words[index] == "UNPLACED":
            status = "UNPLACED"
            break
    layout.components += 1
    if status in PLACED:
        layout.placed[master] += 1
    if not FILL.match(master) and not TAP.match(master):
        layout.cells[name] = master
    if is_spare(name) or is_revision(name):
        layout.kept[name] = Component(name, master, status, x, y, orient)


def read_port(layout, text):
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        raise ValueError
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    layout.ports[unescape(words[1])] = direction


def read_net(layout, name, pins):
    layout.nets += 1
    layout.net_pins[name] = pins
    for pin in pins:
        layout.pin_net[pin] = name


def read_def(path):
    """One pass over the DEF: rows, every component's master, port directions and every net's pins."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no layout DEF {path}")
    layout = Layout()
    section = None
    declared = {}
    pending = ""
    pending_line = 0
    net = None
    routing = False
    finished = set()
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            try:
                if section is None:
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    key = words[0]
                    if key == "UNITS":
                        layout.units = int(words[3])
                    elif key == "ROW":
                        if words[-1] != ";" or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                            raise ValueError
                        layout.rows.append((words[1], words[2], int(words[3]), int(words[4]),
                                            int(words[7]), int(words[9]), int(words[11]), int(words[12])))
                    elif key in ("COMPONENTS", "NETS", "PINS"):
                        section = key
                        declared[key] = int(words[1])
                    elif key in SKIPPED_SECTIONS:
                        section = "END " + key
                    continue

                if section.startswith("END "):
                    if line.strip() == section:
                        section = None
                    continue

                if section in ("COMPONENTS", "PINS"):
                    text = line.strip()
                    if text == "END " + section:
                        if pending:
                            raise CheckError(f"{path} line {pending_line}: statement without its ';'")
                        finished.add(section)
                        section = None
                        continue
                    if not text or text.startswith("#"):
                        continue
                    if not pending:
                        pending_line = number
                    pending = f"{pending} {text}" if pending else text
                    if pending.endswith(";"):
                        (read_component if section == "COMPONENTS" else read_port)(layout, pending)
                        pending = ""
                    continue

                # Nets: connections up to the first '+', routing skipped to the ';'
                if routing:
                    if line.rstrip().endswith(";"):
                        routing = False
                        read_net(layout, *net)
                        net = None
                    continue
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if net is None:
                    if words[0] == "END" and words[1:] == ["NETS"]:
                        section = None
                        finished.add("NETS")
                        continue
                    if words[0] != "-":
                        raise ValueError
                    net = (unescape(words[1]), [])
                    words = words[2:]
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        net[1].append((unescape(words[index + 1]), words[index + 2]))
                        index = words.index(")", index + 3) + 1
                    elif word == ";":
                        read_net(layout, *net)
                        net = None
                        break
                    elif word == "+":
                        if words[-1] == ";":
                            read_net(layout, *net)
                            net = None
                        else:
                            routing = True
                        break
                    else:
                        raise ValueError
            except (IndexError, ValueError):
                raise CheckError(f"{path} line {number}: cannot read '{line.strip()[:120]}'") from None
    for key in ("COMPONENTS", "NETS"):
        if key not in finished:
            raise CheckError(f"no complete {key} section in {path}")
    if layout.units is None:
        raise CheckError(f"no UNITS statement in {path}")
    if layout.components != declared["COMPONENTS"]:
        raise CheckError(f"{path} declares {declared['COMPONENTS']} components and holds {layout.components}")
    if layout.nets != declared["NETS"]:
        raise CheckError(f"{path} declares {declared['NETS']} nets and holds {layout.nets}")
    if len(layout.ports) != declared.get("PINS", 0):
        raise CheckError(f"{path} declares {declared.get('PINS', 0)} pins and holds {len(layout.ports)}")
    return layout


# Stage table and power table
def data_lines(handle):
    for number, line in enumerate(handle, start=1):
        if not line.startswith("#"):
            yield number, line


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no spare table {path}")
    rows = {}
    with path.open(newline="") as handle:
        lines = data_lines(handle)
        header = next(lines, (0, ""))[1].rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise CheckError(f"spare table {path} has columns {header}, not {TABLE_COLUMNS}")
        for number, line in lines:
            fields = line.rstrip("\n").split("\t")
            try:
                group, instance, master, role, region, x_um, y_um = fields
                x_um = float(x_um)
                y_um = float(y_um)
                if not (math.isfinite(x_um) and math.isfinite(y_um)) or role not in ROLES or not region:
                    raise ValueError
                if not REVISION_CELL.match(instance):
                    name = SPARE_CELL.match(instance) or SPARE_TIE.match(instance)
                    table_group = TABLE_GROUP.match(group)
                    if not name or not table_group:
                        raise ValueError
                    group = table_group.group(1)
                    if group != name.group(1):
                        raise CheckError(f"spare table {path} line {number}: {instance} is listed in group {fields[0]}")
                    if (role == "tie") != bool(SPARE_TIE.match(instance)):
                        raise CheckError(f"spare table {path} line {number}: {instance} has role {role}")
            except ValueError:
                raise CheckError(f"spare table {path} line {number}: cannot read '{line.strip()}'") from None
            if instance in rows:
                raise CheckError(f"spare table {path} line {number}: {instance} is listed twice")
            rows[instance] = {"group": group, "master": master, "role": role, "region": region,
                              "x": x_um, "y": y_um, "line": number}
    if not rows:
        raise CheckError(f"spare table {path} lists no cells")
    return rows


def read_power(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no power table {path}")
    totals = {"leakage": 0.0, "total": 0.0}
    kept = {}
    with path.open(newline="") as handle:
        lines = data_lines(handle)
        header = next(lines, (0, ""))[1].rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise CheckError(f"power table {path} has columns {header}, not {POWER_COLUMNS}")
        for number, line in lines:
            row = line.rstrip("\n").split("\t")
            if len(row) != len(POWER_COLUMNS):
                raise CheckError(f"power table {path} line {number} has {len(row)} fields")
            try:
                leakage = float(row[4])
                total = float(row[5])
            except ValueError:
                raise CheckError(f"power table {path} line {number} cannot be read: '{line.strip()}'") from None
            if not all(math.isfinite(value) and value >= 0 for value in (leakage, total)):
                raise CheckError(f"power table {path} line {number} has power {leakage} {total}")
            totals["leakage"] += leakage
            totals["total"] += total
            name = unescape(row[0])
            if is_spare(name) or is_revision(name):
                kept[name] = (row[1], leakage, total)
    if totals["total"] <= 0:
        raise CheckError(f"power table {path} sums to {totals['total']} W")
    return kept, totals


# Reach of the spare flops
def envelope(points):
    """Lower envelope of the parabolas (x - px)^2 + f over points (px, f, flop) sorted by px, with distinct px."""
    hull = [0]
    bounds = [-math.inf, math.inf]
    for index in range(1, len(points)):
        x, f, _ = points[index]
        while True:
            px, pf, _ = points[hull[-1]]
            meet = ((f + x * x) - (pf + px * px)) / (2 * (x - px))
            if meet > bounds[len(hull) - 1]:
                break
            hull.pop()
            bounds.pop()
        bounds[-1] = meet
        hull.append(index)
        bounds.append(math.inf)
    return [points[index] for index in hull], bounds


def coverage(layout, sites, flops, limit_um):
    """Largest distance from a row site to the nearest spare flop centre, Euclidean and Manhattan."""
    units = layout.units
    limit_sq = (limit_um * units) ** 2
    by_x = sorted(range(len(flops)), key=lambda index: flops[index][0])
    result = {"samples": 0, "within": 0, "lines": 0,
              "euclid": (-1.0, None), "manhattan": (-1.0, None)}
    for name, site, x0, y0, columns, lines, step_x, step_y in layout.rows:
        if site not in sites:
            raise CheckError(f"row {name} is made of site {site}, which no LEF defines")
        width = round(sites[site][0] * units)
        height = round(sites[site][1] * units)
        if columns > 1 and step_x <= 0 or lines > 1 and step_y <= 0:
            raise CheckError(f"row {name} steps by {step_x} {step_y}")
        xs = [x0 + column * step_x + width / 2 for column in range(columns)]
        for line in range(lines):
            y = y0 + line * step_y + height / 2
            result["lines"] += 1

            # Euclidean, along the envelope of the flops' parabolas
            nearest = {}
            for index in by_x:
                fx, fy, _ = flops[index]
                squared = (fy - y) ** 2
                if fx not in nearest or squared < nearest[fx][0]:
                    nearest[fx] = (squared, index)
            hull, bounds = envelope(sorted((fx, squared, index) for fx, (squared, index) in nearest.items()))
            piece = 0
            worst = (-1.0, None, None)
            within = 0
            for x in xs:
                while bounds[piece + 1] < x:
                    piece += 1
                px, pf, index = hull[piece]
                squared = (x - px) ** 2 + pf
                if squared <= limit_sq:
                    within += 1
                if squared > worst[0]:
                    worst = (squared, x, index)
            result["samples"] += len(xs)
            result["within"] += within
            if math.sqrt(worst[0]) > result["euclid"][0]:
                result["euclid"] = (math.sqrt(worst[0]), (name, worst[1], y, flops[worst[2]][2]))

            # Manhattan, from the nearest flop on each side
            ahead = [(flops[index][0], abs(flops[index][1] - y)) for index in by_x]
            left = [math.inf] * len(xs)
            best = math.inf
            cursor = 0
            for index, x in enumerate(xs):
                while cursor < len(ahead) and ahead[cursor][0] <= x:
                    best = min(best, ahead[cursor][1] - ahead[cursor][0])
                    cursor += 1
                left[index] = best + x
            best = math.inf
            cursor = len(ahead) - 1
            worst = -1.0
            worst_x = None
            for index in range(len(xs) - 1, -1, -1):
                x = xs[index]
                while cursor >= 0 and ahead[cursor][0] >= x:
                    best = min(best, ahead[cursor][1] + ahead[cursor][0])
                    cursor -= 1
                distance = min(left[index], best - x)
                if distance > worst:
                    worst = distance
                    worst_x = x
            if worst > result["manhattan"][0]:
                result["manhattan"] = (worst, (name, worst_x, y))
    return result


# Report
class Report:
    def __init__(self):
        self.lines = []
        self.measures = []
        self.failed = []
        self.unmeasured = []

    def text(self, line=""):
        self.lines.append(line)

    def measure(self, section, item, measure, value):
        self.measures.append([section, item, measure, value])

    def check(self, key, faults, detail):
        if faults:
            self.failed.append(key)
            self.lines.append(f"FAIL {key}: {'; '.join(faults)}")
        else:
            self.lines.append(f"PASS {key}: {detail}")


def role_order(role):
    return ROLES.index(role) if role in ROLES else len(ROLES)


def area_of(masters, master):
    return masters[master].width * masters[master].height


def report_area(report, layout, masters, spares, roles, table, limits):
    report.text("Area")
    cell_area = 0.0
    cell_count = 0
    outside = Counter()
    for master, count in layout.placed.items():
        if FILL.match(master) or TAP.match(master):
            continue
        if master not in masters:
            outside[master] += count
            continue
        cell_area += count * area_of(masters, master)
        cell_count += count

    faults = []
    unknown = sorted({cell.master for cell in spares.values() if cell.master not in masters})
    if unknown:
        faults.append("spare masters not in the cell LEFs: " + " ".join(unknown))
    measured = {name: cell for name, cell in spares.items() if cell.master in masters and cell.status in PLACED}
    unplaced = [name for name, cell in spares.items() if cell.status not in PLACED]
    if unplaced:
        faults += found(unplaced, "spare cell", "not placed")
    if not spares:
        faults.append("no spare cells in the layout")
    if not cell_count:
        faults.append("no placed standard cells in the layout")

    by_master = defaultdict(list)
    by_role = defaultdict(list)
    by_group = defaultdict(list)
    for name, cell in measured.items():
        by_master[cell.master].append(name)
        by_role[roles[name]].append(name)
        by_group[group_of(name) or "unnamed"].append(name)

    def area(names):
        return sum(area_of(masters, spares[name].master) for name in names)

    spare_area = area(measured)
    share = 100 * spare_area / cell_area if cell_area else 0.0
    report.text(f"  {'master or role':<28}  {'cells':>7}  {'area um2':>10}")
    for master in sorted(by_master, key=lambda key: (role_order(role_of(key)), key)):
        names = by_master[master]
        report.text(f"  {master:<28}  {len(names):>7}  {area(names):>10.3f}")
        report.measure("area", master, "cells", len(names))
        report.measure("area", master, "area_um2", f"{area(names):.4f}")
    for role in ROLES:
        names = by_role.get(role, [])
        if names:
            report.text(f"  {'role ' + role:<28}  {len(names):>7}  {area(names):>10.3f}")
            report.measure("area", f"role {role}", "cells", len(names))
            report.measure("area", f"role {role}", "area_um2", f"{area(names):.4f}")
    report.text(f"  {'spares':<28}  {len(measured):>7}  {spare_area:>10.3f}")
    report.text(f"  {'standard cells':<28}  {cell_count:>7}  {cell_area:>10.3f}   fill and tap cells left out")
    report.measure("area", "spares", "cells", len(measured))
    report.measure("area", "spares", "area_um2", f"{spare_area:.4f}")
    report.measure("area", "standard cells", "cells", cell_count)
    report.measure("area", "standard cells", "area_um2", f"{cell_area:.4f}")
    report.measure("area", "spares", "share_pct", f"{share:.4f}")
    if outside:
        report.text("  Not in the cell LEFs, left out: "
                    + ", ".join(f"{master} {count}" for master, count in sorted(outside.items())))

    group_areas = {group: area(names) for group, names in by_group.items()}
    if group_areas:
        mean = sum(group_areas.values()) / len(group_areas)
        report.text(f"  Groups: {len(group_areas)}, {mean:.3f} um2 a group "
                    f"({min(group_areas.values()):.3f} to {max(group_areas.values()):.3f})")
        report.measure("groups", "all", "groups", len(group_areas))
        report.measure("groups", "all", "mean_area_um2", f"{mean:.4f}")
        regions = Counter()
        for group in sorted(group_areas, key=natural_key):
            region = " ".join(sorted({row["region"] for row in (table or {}).values() if row["group"] == group})) or "-"
            regions[region] += 1
            report.measure("groups", group, "cells", len(by_group[group]))
            report.measure("groups", group, "area_um2", f"{group_areas[group]:.4f}")
            report.measure("groups", group, "region", region)
        if table is not None:
            report.text("  Groups by region: " + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))
    report.text(f"  Spare share of the standard-cell area: {share:.2f}%")
    report.check("area", faults, f"{len(measured)} spare cells in {len(group_areas)} groups, "
                 f"{spare_area:.2f} um2 of {cell_area:.2f} um2")

    low, high = limits
    share_faults = []
    if cell_area and spare_area and not low <= share <= high:
        share_faults.append(f"spares take {share:.2f}% of the standard-cell area "
                            f"({spare_area:.2f} of {cell_area:.2f} um2), outside {low:g}% to {high:g}%")
    elif not (cell_area and spare_area):
        share_faults.append("no share without spare and standard-cell area")
    report.check("share", share_faults, f"{share:.2f}%, within {low:g}% to {high:g}%")


def report_power(report, power_path, power, spares, revisions):
    report.text("")
    if power_path is None:
        report.text("Power")
        report.text("power: not measured, no power table given")
        report.unmeasured.append("power")
        report.measure("power", "spares", "measured", "no")
        return
    report.text(f"Power (sign-off's virus run, {power_path})")
    if power is None:
        report.check("power", ["not measured without a power table"], "")
        return
    kept, totals = power
    faults = []
    for label, cells in (("spare", spares), ("revision", revisions)):
        lacking = [name for name in cells if name not in kept]
        if lacking:
            faults.append(f"the power table lacks {counted(len(lacking), label + ' cell')}: {listed(lacking)}")
        wrong = [name for name in cells if name in kept and kept[name][0] != cells[name].master]
        faults += found(wrong, label + " cell", "with another master in the power table")
    strays = [name for name in kept if name not in spares and name not in revisions]
    faults += found(strays, "spare or revision cell", "in the power table but not in the layout")
    if not spares:
        faults.append("no spare cells to measure")

    report.text(f"  Table: leakage {totals['leakage'] * 1e3:.4f} mW, total {totals['total'] * 1e3:.3f} mW")
    for label, cells in (("spares", spares), ("revision cells", revisions)):
        leakage = sum(kept[name][1] for name in cells if name in kept)
        total = sum(kept[name][2] for name in cells if name in kept)
        leakage_share = 100 * leakage / totals["leakage"] if totals["leakage"] else 0.0
        total_share = 100 * total / totals["total"]
        report.text(f"  {label.capitalize()}: leakage {leakage * 1e3:.6f} mW ({leakage_share:.4f}% of the table's leakage), "
                    f"total {total * 1e3:.6f} mW ({total_share:.4f}% of the table's total)")
        report.measure("power", label, "leakage_mw", f"{leakage * 1e3:.6f}")
        report.measure("power", label, "total_mw", f"{total * 1e3:.6f}")
        report.measure("power", label, "leakage_share_pct", f"{leakage_share:.5f}")
        report.measure("power", label, "total_share_pct", f"{total_share:.5f}")
    report.check("power", faults, f"{len(spares)} spare and {len(revisions)} revision cells in the power table")


def report_coverage(report, layout, sites, masters, spares, roles, limit):
    report.text("")
    report.text("Reach of the spare flops")
    units = layout.units
    flops = []
    for name, cell in spares.items():
        if roles[name] != "flop" or cell.master not in masters or cell.status not in PLACED:
            continue
        width = masters[cell.master].width * units
        height = masters[cell.master].height * units
        if cell.orient in TURNED:
            width, height = height, width
        flops.append((cell.x + width / 2, cell.y + height / 2, name))
    faults = []
    if not layout.rows:
        faults.append("no rows in the layout")
    if not flops:
        faults.append("no placed spare flops")
    if faults:
        report.check("coverage", faults, "")
        return

    result = coverage(layout, sites, flops, limit)
    euclid, (row, x, y, flop) = result["euclid"]
    manhattan, (m_row, m_x, m_y) = result["manhattan"]
    euclid_um = euclid / units
    manhattan_um = manhattan / units
    within = 100 * result["within"] / result["samples"]
    report.text(f"  {result['lines']} row lines, {result['samples']} sites, each sampled at its centre")
    report.text(f"  Spare flops: {len(flops)}")
    report.text(f"  Largest distance to the nearest spare flop: {euclid_um:.2f} um "
                f"at ({x / units:.3f}, {y / units:.3f}) in {row}, nearest flop {flop}")
    report.text(f"  Largest Manhattan distance: {manhattan_um:.2f} um "
                f"at ({m_x / units:.3f}, {m_y / units:.3f}) in {m_row}")
    report.text(f"  Row length within {limit:g} um of a spare flop: {within:.2f}%")
    report.measure("coverage", "euclidean", "max_um", f"{euclid_um:.3f}")
    report.measure("coverage", "euclidean", "worst_x_um", f"{x / units:.3f}")
    report.measure("coverage", "euclidean", "worst_y_um", f"{y / units:.3f}")
    report.measure("coverage", "manhattan", "max_um", f"{manhattan_um:.3f}")
    report.measure("coverage", "rows", "within_pct", f"{within:.4f}")
    report.measure("coverage", "rows", "sites", result["samples"])
    if euclid_um > limit:
        faults.append(f"a row point lies {euclid_um:.2f} um from the nearest spare flop, more than {limit:g} um, "
                      f"at ({x / units:.3f}, {y / units:.3f}) in {row}")
    report.check("coverage", faults, f"{euclid_um:.2f} um at most, limit {limit:g} um")


# Net graph
# A pin of an unknown master or a port without a direction counts both as a
# driver and as a load, so that it can only add faults.
def is_driver(layout, masters, pin):
    instance, name = pin
    if instance == "PIN":
        return layout.ports.get(name) != "OUTPUT"
    master = layout.cells.get(instance)
    return master not in masters or name in masters[master].outputs


def is_load(layout, masters, pin):
    instance, name = pin
    if instance == "PIN":
        return layout.ports.get(name) != "INPUT"
    master = layout.cells.get(instance)
    return master not in masters or name in masters[master].inputs


def pass_through(layout, masters, instance):
    """The master of a buffer or inverter, None for any other cell."""
    master = masters.get(layout.cells.get(instance))
    if master and PASS_THROUGH.match(master.name) and len(master.inputs) == 1 and len(master.outputs) == 1:
        return master
    return None


def show(pin):
    return f"port {pin[1]}" if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"


def source_of(layout, masters, net):
    """The pin that drives a net, back through buffers and inverters, as (pin, stages, inversions)."""
    stages = 0
    inversions = 0
    while True:
        drivers = [pin for pin in layout.net_pins[net] if is_driver(layout, masters, pin)]
        if len(drivers) != 1:
            sources = " ".join(show(pin) for pin in drivers[:3]) or "nothing"
            raise CheckError(f"{net} is driven by {sources}")
        instance, _ = drivers[0]
        master = None if instance == "PIN" else pass_through(layout, masters, instance)
        if master is None:
            return drivers[0], stages, inversions
        stages += 1
        inversions += bool(INVERTING.match(master.name))
        if stages > TRACE_DEPTH:
            raise CheckError(f"{net} is {TRACE_DEPTH} buffers or more from its source")
        net = layout.pin_net.get((instance, master.inputs[0]))
        if net is None:
            raise CheckError(f"{instance}/{master.inputs[0]} is on no net")


def reach_of(layout, masters, net):
    """Loads of a net, on through buffers and inverters: (scan inputs and scan-out ports, other loads)."""
    scan = []
    other = []
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for pin in layout.net_pins[net]:
            if not is_load(layout, masters, pin):
                continue
            instance, name = pin
            if instance == "PIN":
                (scan if SCAN_OUT_PORT.match(name) else other).append(pin)
                continue
            master = pass_through(layout, masters, instance)
            if master is not None:
                output = layout.pin_net.get((instance, master.outputs[0]))
                if output is not None:
                    nets.append(output)
            elif name == FLOP_SCAN_IN and role_of(layout.cells.get(instance, "")) == "flop":
                scan.append(pin)
            else:
                other.append(pin)
    return scan, other


def report_integrity(report, layout, masters, table, spares, revisions):
    report.text("")
    report.text("Integrity")
    units = layout.units
    missing = []
    other_master = []
    other_place = []
    roles_wrong = []
    if table is not None:
        for name, row in table.items():
            cell = layout.kept.get(name)
            if cell is None:
                missing.append(name)
                continue
            if cell.master != row["master"]:
                other_master.append(f"{name} ({cell.master}, table {row['master']})")
            if cell.status not in PLACED or (cell.x, cell.y) != (round(row["x"] * units), round(row["y"] * units)):
                place = f"({cell.x / units:.3f}, {cell.y / units:.3f})" if cell.status in PLACED else cell.status
                other_place.append(f"{name} at {place}, table ({row['x']:.3f}, {row['y']:.3f})")
            if row["role"] != role_of(row["master"]) and not REVISION_CELL.match(name):
                roles_wrong.append(f"{name} {row['master']} ({row['role']})")
        untabled = [name for name in spares if name not in table or not group_of(name)]
        report.check("missing", found(missing, "cell", "of the table not in the layout"),
                     f"all {len(table)} cells of the table are in the layout")
        report.check("master", found(other_master, "cell", "with another master", 5),
                     "every cell has the table's master")
        report.check("place", found(other_place, "cell", "placed elsewhere", 5),
                     "every cell stands where the table places it")
        report.check("untabled", found(untabled, "spare cell", "of the layout not in the table"),
                     f"all {len(spares)} spare cells of the layout are in the table")
        report.check("role", found(roles_wrong, "cell", "with a role that its master does not fit", 5),
                     "every role fits its master")
    else:
        for key in ("missing", "master", "place", "untabled", "role"):
            report.check(key, ["not checked without the spare table"], "")

    empty = [] if spares else ["no spare cells in the layout"]
    loose = [name for name, cell in list(spares.items()) + list(revisions.items()) if cell.status != "FIXED"]
    report.check("fixed", empty + found(loose, "cell", "not FIXED"),
                 f"all {len(spares) + len(revisions)} spare and revision cells are FIXED")

    # Tie nets and open outputs
    untied = []
    driven = []
    for name, cell in spares.items():
        master = masters.get(cell.master)
        if master is None:
            continue
        group = group_of(name)
        flop = role_of(cell.master) == "flop"
        if not SPARE_TIE.match(name):
            for pin in master.inputs:
                if flop and pin in FLOP_UNTIED:
                    continue
                net = layout.pin_net.get((name, pin))
                if net is None:
                    untied.append(f"{name}/{pin} on no net")
                    continue
                # Any port on a tie net counts as a second driver
                drivers = [other for other in layout.net_pins[net]
                           if other != (name, pin) and (other[0] == "PIN" or is_driver(layout, masters, other))]
                ties = [instance for instance, _ in drivers
                        if SPARE_TIE.match(instance) and SPARE_TIE.match(instance).group(1) == group]
                if len(drivers) != 1 or len(ties) != 1:
                    sources = " ".join(f"{instance}/{pin_name}" for instance, pin_name in drivers[:3]) or "nothing"
                    untied.append(f"{name}/{pin} on {net} driven by {sources}")
        for pin in master.outputs:
            if SPARE_TIE.match(name) or flop:
                continue
            net = layout.pin_net.get((name, pin))
            if net is not None:
                driven.append(f"{name}/{pin} on {net}")
    report.check("tie_net", empty + found(untied, "spare input", "not tied by its own group", 5),
                 "every spare input but a flop's clock and scan pins is on a net driven by a tie cell of its own group")
    report.check("output_net", empty + found(driven, "spare output", "on a net", 5),
                 "every spare output but a flop's is open")

    # Revision pairs
    faults = []
    bits = defaultdict(dict)
    for name, cell in revisions.items():
        match = REVISION_CELL.match(name)
        if not match:
            faults.append(f"{name} is no revision cell")
            continue
        bits[int(match.group(1))][match.group(2)] = cell
    absent = [f"u_apb.u_revision.g_bit[{bit}].u_{side}" for bit in range(REVISION_BITS) for side in ("high", "low")
              if side not in bits.get(bit, {})]
    if absent:
        faults.append(f"{counted(len(absent), 'revision cell')} not in the layout: {listed(absent, 4)}")
    for bit in range(REVISION_BITS):
        pair = bits.get(bit, {})
        if set(pair) != {"high", "low"}:
            continue
        for side, cell in pair.items():
            if not cell.master.startswith(REVISION_MASTERS[side]) or cell.master not in masters:
                faults.append(f"bit {bit} {side} cell is {cell.master}")
        high, low = pair["high"], pair["low"]
        if any(cell.status not in PLACED or cell.master not in masters for cell in (high, low)):
            faults.append(f"bit {bit} is not placed")
            continue
        high_right = high.x + round(masters[high.master].width * units)
        low_right = low.x + round(masters[low.master].width * units)
        if high.y != low.y or not (high_right == low.x or low_right == high.x):
            faults.append(f"bit {bit} cells are not side by side: "
                          f"high at ({high.x / units:.3f}, {high.y / units:.3f}), low at ({low.x / units:.3f}, {low.y / units:.3f})")
        loaded = []
        for side, cell in pair.items():
            for pin in masters[cell.master].outputs:
                net = layout.pin_net.get((cell.name, pin))
                if net is not None and len(layout.net_pins[net]) > 1:
                    loaded.append(side)
        if len(loaded) != 1:
            faults.append(f"bit {bit} is driven by {len(loaded)} of its cells, not one")
    extra = sorted(bit for bit in bits if bit >= REVISION_BITS)
    if extra:
        faults.append("bits beyond the field: " + " ".join(map(str, extra)))
    report.check("revision", faults, f"{REVISION_BITS} bits, each a side-by-side pair with one cell driving")


def stages_text(stages):
    low, high = min(stages), max(stages)
    return counted(high, "buffer") if low == high else f"{low} to {high} buffers"


def first(faults, limit=5):
    return faults[:limit] + ([f"and {len(faults) - limit} more"] if len(faults) > limit else [])


def flop_source(layout, masters, name, master, pin, faults):
    """The net on a flop input and its source as (net, pin, stages, inversions), or None with a fault added."""
    if pin not in master.inputs:
        faults.append(f"{name} has no pin {pin}")
        return None
    net = layout.pin_net.get((name, pin))
    if net is None:
        faults.append(f"{name}/{pin} on no net")
        return None
    try:
        return (net, *source_of(layout, masters, net))
    except CheckError as error:
        faults.append(f"{name}/{pin}: {error}")
        return None


def report_flops(report, layout, masters, spares, clock_port, scan_enable_port):
    report.text("")
    report.text("Clock and scan of the spare flops")
    flops = sorted((name for name, cell in spares.items() if role_of(cell.master) == "flop"), key=natural_key)
    faults = {key: [] if flops else ["no spare flops in the layout"]
              for key in ("flop_clock", "flop_scan_enable", "flop_scan_in", "flop_output", "chain")}
    clock_nets = set()
    clock_stages = []
    enable_stages = []
    chained = []
    for name in flops:
        master = masters.get(spares[name].master)
        if master is None:
            continue

        # Clock from the core clock port, scan enable from its port
        for pin, port, key, stages in ((FLOP_CLOCK, clock_port, "flop_clock", clock_stages),
                                       (FLOP_SCAN_ENABLE, scan_enable_port, "flop_scan_enable", enable_stages)):
            traced = flop_source(layout, masters, name, master, pin, faults[key])
            if traced is None:
                continue
            net, origin, count, inversions = traced
            if origin != ("PIN", port) or inversions % 2:
                inverted = " inverted" if origin == ("PIN", port) else ""
                faults[key].append(f"{name}/{pin} on {net} comes from{inverted} {show(origin)}, not port {port}")
                continue
            stages.append(count)
            if pin == FLOP_CLOCK:
                clock_nets.add(net)

        # Scan input driven by a cell or a port, never by a constant
        traced = flop_source(layout, masters, name, master, FLOP_SCAN_IN, faults["flop_scan_in"])
        if traced is not None:
            net, origin, _, _ = traced
            if origin[0] != "PIN" and role_of(layout.cells.get(origin[0], "")) == "tie":
                faults["flop_scan_in"].append(f"{name}/{FLOP_SCAN_IN} on {net} is tied by {show(origin)}")

        # Outputs reach scan inputs and scan-out ports only
        reached = []
        for pin in master.outputs:
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            scan, other = reach_of(layout, masters, net)
            reached += [load for load in scan if load != (name, FLOP_SCAN_IN)]
            if other:
                faults["flop_output"].append(f"{name}/{pin} on {net} reaches " + " ".join(show(load) for load in other[:3])
                                             + (f" and {len(other) - 3} more" if len(other) > 3 else ""))
        if reached:
            chained.append(name)

    unchained = [name for name in flops if name not in chained]
    report.text(f"  Spare flops: {len(flops)}, on a scan chain: {len(chained)}")
    if clock_stages:
        report.text(f"  Clock: {counted(len(clock_stages), 'flop')} on {counted(len(clock_nets), 'net')}, "
                    f"{stages_text(clock_stages)} from port {clock_port}")
    if enable_stages:
        report.text(f"  Scan enable: {counted(len(enable_stages), 'flop')}, "
                    f"{stages_text(enable_stages)} from port {scan_enable_port}")
    report.measure("flops", "spares", "flops", len(flops))
    report.measure("flops", "spares", "on_chain", len(chained))
    report.measure("flops", "clock", "nets", len(clock_nets))
    report.check("flop_clock", first(faults["flop_clock"]),
                 f"every spare flop is clocked from port {clock_port} through buffers")
    report.check("flop_scan_enable", first(faults["flop_scan_enable"]),
                 f"every spare flop takes its scan enable from port {scan_enable_port} through buffers")
    report.check("flop_scan_in", first(faults["flop_scan_in"]),
                 "every spare flop's scan input is driven, and not by a tie cell")
    report.check("flop_output", first(faults["flop_output"]),
                 "every spare flop output reaches scan inputs and scan-out ports only")
    report.check("chain", faults["chain"] + found(unchained, "spare flop", "on no scan chain"),
                 f"all {len(flops)} spare flops are on a scan chain")


def report_mix(report, layout, masters, spares):
    report.text("")
    report.text("Mix: logic masters of the layout outside the spares")
    counts = Counter(layout.placed)
    spare_counts = Counter(cell.master for cell in spares.values() if cell.status in PLACED)
    revision_counts = Counter(cell.master for name, cell in layout.kept.items()
                              if is_revision(name) and cell.status in PLACED)
    counts.subtract(spare_counts)
    counts.subtract(revision_counts)
    logic = {master: count for master, count in counts.items()
             if count > 0 and master in masters and role_of(master) == "logic" and not NOT_LOGIC.match(master)
             and not FILL.match(master) and not TAP.match(master)}
    ranked = sorted(logic.items(), key=lambda item: (-item[1], item[0]))[:10]
    report.text(f"  {'master':<28}  {'cells':>7}  {'in spares':>9}")
    for master, count in ranked:
        report.text(f"  {master:<28}  {count:>7}  {spare_counts.get(master, 0):>9}")
        report.measure("mix", master, "cells", count)
        report.measure("mix", master, "spares", spare_counts.get(master, 0))
    held = [master for master, _ in ranked if spare_counts.get(master)]
    ten = {master for master, _ in ranked}
    others = sorted(master for master in spare_counts if role_of(master) == "logic" and master not in ten)
    report.text(f"  The spares hold {len(held)} of these ten"
                + (f", and other logic masters: {', '.join(others)}" if others else ""))
    report.check("mix", [] if ranked else ["no logic cells in the layout"],
                 f"{len(held)} of the ten most used logic masters in the spares")


def run(args, report):
    sites, masters = read_lefs(args.lef)
    inputs = []
    table = None
    power = None
    try:
        table = read_table(args.table)
    except CheckError as error:
        inputs.append(str(error))
    if args.power is not None:
        try:
            power = read_power(args.power)
        except CheckError as error:
            inputs.append(str(error))
    try:
        layout = read_def(args.def_path)
    except CheckError as error:
        report.check("input", inputs + [str(error)], "")
        return

    spares = {name: cell for name, cell in layout.kept.items() if is_spare(name)}
    revisions = {name: cell for name, cell in layout.kept.items() if is_revision(name)}
    roles = {name: role_of(cell.master) for name, cell in spares.items()}

    report.text(f"Spare cells of {args.def_path}")
    report.text(f"Stage table {args.table}, power table {args.power or 'not given'}")
    report.check("input", inputs, "every input read")
    report.text("")
    report_area(report, layout, masters, spares, roles, table, (args.min_share, args.max_share))
    report_power(report, args.power, power, spares, revisions)
    report_coverage(report, layout, sites, masters, spares, roles, args.max_distance)
    report_integrity(report, layout, masters, table, spares, revisions)
    report_flops(report, layout, masters, spares, args.clock_port, args.scan_enable_port)
    report_mix(report, layout, masters, spares)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--table", required=True, help="spare table of the placement stage")
    parser.add_argument("--power", help="sign-off's power by instance; without it the power is not measured "
                        "and the verdict is no plain PASS")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once for each")
    parser.add_argument("--clock-port", default="clk", help="port of the core clock")
    parser.add_argument("--scan-enable-port", default="scan_en", help="port of the scan enable")
    parser.add_argument("--max-distance", type=float, default=30.0, help="um from any row point to a spare flop")
    parser.add_argument("--min-share", type=float, default=1.0, help="least spare share of the cell area, percent")
    parser.add_argument("--max-share", type=float, default=3.0, help="largest spare share of the cell area, percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Report()
    out = Path(args.out)
    try:
        out.mkdir(parents=True, exist_ok=True)
        run(args, report)
    except CheckError as error:
        report.check("input", [str(error)], "")
    except Exception as error:
        traceback.print_exc()
        report.check("run", [f"{type(error).__name__}: {error}"], "")

    # A run without a measure ends with status 2, so that no make target takes it for a pass
    if report.failed:
        report.text(f"FAIL spares: {' '.join(dict.fromkeys(report.failed))}")
    elif report.unmeasured:
        report.text(f"PASS spares ({' and '.join(report.unmeasured)} not measured)")
    else:
        report.text("PASS spares")
    text = "\n".join(report.lines) + "\n"
    try:
        (out / "report.txt").write_text(text)
        with open(out / "measures.tsv", "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["section", "item", "measure", "value"])
            writer.writerows(report.measures)
    except OSError as error:
        text += f"FAIL run: cannot write the report: {error}\n"
        report.failed.append("run")
    print(text, end="")
    if report.failed:
        return 1
    return 2 if report.unmeasured else 0


if __name__ == "__main__":
    sys.exit(main())
