#!/usr/bin/env python3
"""Static IR drop of txg's VDD and VSS grids at 1.25 times the power virus, from the layout's DEF."""

import argparse
import csv
import gzip
import math
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

# The solver's vector products would take every core otherwise
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, os.environ.get("THREADS", "4"))

import numpy  # noqa: E402

NETS = ("VDD", "VSS")
BUMP_PITCH_UM = 50.0
BUMP_OFFSET_UM = 25.0
PAD_UM = 20.0
FEED_LAYER = "M9"
BUCKET_UM = 10.0
LONG_VIA_UM = 1.0


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Technology

def read_resistances(rc_tcl, rcx_rules, tech_lef):
    """Sheet resistance of each metal (ohm per square) and resistance of one cut of each via layer (ohm)."""
    widths = {}
    with open(tech_lef) as handle:
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", handle.read(), re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
                if width:
                    widths[name] = float(width.group(1))

    # Per-length figures are kOhm per um at the layer's default width
    per_um = {}
    per_cut = {}
    with open(rc_tcl) as handle:
        for kind, name, value in re.findall(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", handle.read()):
            (per_um if kind == "layer" else per_cut)[name] = float(value) * 1000.0

    # M8 and M9 have no RC setting in the platform, so they take the extraction rules
    rule_widths = {}
    with open(rcx_rules) as handle:
        text = handle.read()
    for level, width, value in re.findall(
        r"^Metal\s+(\d+)\s+RESOVER\s+0\s*\nDIST count \d+ width ([\d.]+)\s*\n\S+\s+\S+\s+\S+\s+(\S+)", text, re.M
    ):
        layer = f"M{level}"
        if layer in widths and layer not in per_um:
            per_um[layer] = float(value) * 1000.0
            rule_widths[layer] = float(width)

    sheet = {}
    for layer, value in per_um.items():
        width = rule_widths.get(layer, widths.get(layer))
        if width is None:
            fail(f"no default width for {layer} in {tech_lef}")
        sheet[layer] = value * width
    for level in range(1, 10):
        if f"M{level}" not in sheet:
            fail(f"no resistance for M{level}")
    for level in range(1, 9):
        if f"V{level}" not in per_cut:
            fail(f"no resistance for V{level}")
    return sheet, per_cut


def read_cells(lef_files):
    """Size, class, pin directions and supply pin rectangles of each LEF macro."""
    cells = {}
    for path in lef_files:
        with opener(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)", body)
            pins = {}
            supplies = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
                if use and use.group(1) in ("POWER", "GROUND"):
                    rectangles = []
                    layer = None
                    for line in pin_body.splitlines():
                        layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
                        if layer_match:
                            layer = layer_match.group(1)
                        rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                        if rect:
                            rectangles.append((layer, *map(float, rect.groups())))
                    supplies["VDD" if use.group(1) == "POWER" else "VSS"] = rectangles
            cells[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
                "supplies": supplies,
            }
    return cells


# Layout

class Layout:
    pass


def read_def(path):
    with opener(path) as handle:
        text = handle.read()
    layout = Layout()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not units or not die:
        fail(f"{path} lacks UNITS or a rectangular DIEAREA")
    scale = float(units.group(1))
    layout.scale = scale
    layout.die = [int(value) / scale for value in die.groups()]

    layout.vias = read_def_vias(text, scale)

    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail(f"{path} has no COMPONENTS")
    layout.instances = []
    for name, master, status, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
        components.group(1), re.M,
    ):
        layout.instances.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    declared = len(re.findall(r"^\s*-\s", components.group(1), re.M))
    if declared != len(layout.instances):
        fail(f"{path}: {declared - len(layout.instances)} components are not placed")

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        fail(f"{path} has no SPECIALNETS")
    layout.wires = {net: [] for net in NETS}
    layout.via_uses = {net: [] for net in NETS}
    for entry in re.split(r"^\s*-\s+", special.group(1), flags=re.M)[1:]:
        net = entry.split()[0]
        if net not in NETS:
            continue
        read_special_net(entry, net, scale, layout)
    for net in NETS:
        if not layout.wires[net]:
            fail(f"{path} has no special wires on {net}")

    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    layout.nets = {}
    layout.clock_nets = set()
    if nets:
        for entry in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
            name = entry.split()[0].replace("\\", "")
            head = entry.split("+")[0]
            layout.nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            if re.search(r"\+\s+USE\s+CLOCK", entry):
                layout.clock_nets.add(name)
    return layout


def read_def_vias(text, scale):
    """Layers, cut count and extent (um, about the via's origin) of each via the DEF defines."""
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if rule:
            bottom, cut, top = rule.groups()
            size = [int(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", entry).groups()]
            spacing = [int(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", entry).groups()]
            rows, columns = [int(value) for value in re.search(r"ROWCOL\s+(\d+)\s+(\d+)", entry).groups()]
            width = (columns * size[0] + (columns - 1) * spacing[0]) / scale
            height = (rows * size[1] + (rows - 1) * spacing[1]) / scale
            offset = re.search(r"\+\s+OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
            shift = (0.0, 0.0)
            if offset:
                values = [int(value) / scale for value in offset.groups()]
                shift = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
            vias[name] = {
                "bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
                "box": (shift[0] - width / 2, shift[1] - height / 2, shift[0] + width / 2, shift[1] + height / 2),
                "pitch": ((size[0] + spacing[0]) / scale, (size[1] + spacing[1]) / scale),
                "grid": (columns, rows),
            }
            continue
        rectangles = re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layers = sorted({layer for layer, *_ in rectangles})
        cuts = [rect for rect in rectangles if rect[0].startswith("V")]
        metals = [layer for layer in layers if layer.startswith("M")]
        if len(metals) != 2 or not cuts:
            fail(f"via {name} has no two metals and a cut layer")
        boxes = [[int(value) / scale for value in rect[1:]] for rect in cuts]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        metals.sort(key=lambda layer: int(layer[1:]))
        vias[name] = {"bottom": metals[0], "cut": cuts[0][0], "top": metals[1], "cuts": len(cuts), "box": box,
                      "pitch": None, "grid": None}
    return vias


WIRE = re.compile(
    r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)((?:\s+\+\s+(?:SHAPE|MASK|STYLE)\s+\w+)*)\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
    r"(?:\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)|\s+([A-Za-z_]\w*))"
)


def read_special_net(entry, net, scale, layout):
    statements = len(re.findall(r"\b(?:ROUTED|NEW)\b", entry))
    parsed = 0
    for match in WIRE.finditer(entry):
        parsed += 1
        layer, width, _, x1, y1, x2, y2, via = match.groups()
        x1 = int(x1) / scale
        y1 = int(y1) / scale
        if via:
            if via not in layout.vias:
                fail(f"{net} uses via {via}, which the DEF does not define")
            layout.via_uses[net].append((via, x1, y1))
            continue
        x2 = x1 if x2 == "*" else int(x2) / scale
        y2 = y1 if y2 == "*" else int(y2) / scale
        width = int(width) / scale
        if x1 != x2 and y1 != y2:
            fail(f"{net} has a diagonal wire on {layer}")
        if x1 == x2 and y1 == y2:
            continue
        followpin = "FOLLOWPIN" in match.group(3)
        layout.wires[net].append((layer, width, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), followpin))
    if parsed != statements:
        fail(f"{net}: {statements - parsed} special wiring statements could not be read")


# Network

# The network is built from the special wires and vias alone. A standard
# cell hangs on its M1 rail between the two nearest nodes, and a macro spreads
# its current over the vias that land on its own supply pins.
class Grid:
    """Nodes on the wires of one net, and the conductances between them."""

    def __init__(self, net, layout, sheet, per_cut):
        self.net = net
        self.sheet = sheet
        self.per_cut = per_cut
        self.wires = layout.wires[net]
        self.positions = [set() for _ in self.wires]
        self.pads = {}
        self.pad_layer = []
        self.pad_xy = []
        self.links = []
        self.buckets = defaultdict(list)
        for index, (layer, width, x1, y1, x2, y2, _) in enumerate(self.wires):
            for bx in range(int((x1 - width) // BUCKET_UM), int((x2 + width) // BUCKET_UM) + 1):
                for by in range(int((y1 - width) // BUCKET_UM), int((y2 + width) // BUCKET_UM) + 1):
                    self.buckets[(layer, bx, by)].append(index)
            self.positions[index].update((x1, x2) if y1 == y2 else (y1, y2))

    def along(self, index, x, y):
        _, _, x1, y1, x2, y2, _ = self.wires[index]
        return x if y1 == y2 else y

    def find(self, layer, x, y):
        """Wires of a layer whose drawn shape holds a point."""
        found = []
        for index in self.buckets.get((layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            _, width, x1, y1, x2, y2, _ = self.wires[index]
            half = width / 2 + 1e-4
            if x1 - half <= x <= x2 + half and y1 - half <= y <= y2 + half:
                found.append(index)
        return found

    def endpoint(self, layer, x, y):
        """A node reference on a wire of the layer at the point, else a via landing pad."""
        wires = self.find(layer, x, y)
        if wires:
            index = wires[0]
            position = round(self.along(index, x, y), 4)
            self.positions[index].add(position)
            return ("wire", index, position)
        key = (layer, round(x, 4), round(y, 4))
        if key not in self.pads:
            self.pads[key] = len(self.pad_layer)
            self.pad_layer.append(layer)
            self.pad_xy.append((x, y))
        return ("pad", self.pads[key])

    def runs_along(self, via, cx, cy):
        """Whether a via array is long and lies along both of its wires, as a rail tie does."""
        x1, y1, x2, y2 = via["box"]
        length = max(x2 - x1, y2 - y1)
        if via["grid"] is None or length <= LONG_VIA_UM or length < 4 * min(x2 - x1, y2 - y1):
            return False
        horizontal = (x2 - x1) > (y2 - y1)
        for layer in (via["bottom"], via["top"]):
            wires = self.find(layer, cx, cy)
            if not wires:
                return False
            _, _, wx1, wy1, wx2, wy2, _ = self.wires[wires[0]]
            if (wy1 == wy2) != horizontal:
                return False
        return True

    def add_vias(self, uses, vias):
        long_vias = []
        for name, x, y in uses:
            via = vias[name]
            x1, y1, x2, y2 = via["box"]
            conductance = via["cuts"] / self.per_cut[via["cut"]]
            cx = x + (x1 + x2) / 2
            cy = y + (y1 + y2) / 2
            if self.runs_along(via, cx, cy):
                long_vias.append((via, x, y))
                continue
            self.links.append((self.endpoint(via["bottom"], cx, cy), self.endpoint(via["top"], cx, cy), conductance))

        # A long array, such as the one that ties the M1 and M2 rails, joins
        # its two wires at every node of either one within its extent, each
        # join taking the cuts nearest to it.
        for via, x, y in long_vias:
            x1, y1, x2, y2 = via["box"]
            horizontal = (x2 - x1) >= (y2 - y1)
            low, high = (x + x1, x + x2) if horizontal else (y + y1, y + y2)
            cx = x + (x1 + x2) / 2
            cy = y + (y1 + y2) / 2
            bottom = self.find(via["bottom"], cx, cy)
            top = self.find(via["top"], cx, cy)
            if not bottom or not top:
                fail(f"{self.net}: a via array at ({cx:.3f}, {cy:.3f}) lands on no wire of {via['bottom']} or {via['top']}")
            bottom = bottom[0]
            top = top[0]
            points = sorted({low, high} | {p for p in self.positions[bottom] | self.positions[top] if low <= p <= high})
            pitch = via["pitch"][0] if horizontal else via["pitch"][1]
            across = via["grid"][1] if horizontal else via["grid"][0]
            cut_conductance = 1.0 / self.per_cut[via["cut"]]
            for k, point in enumerate(points):
                left = (point + points[k - 1]) / 2 if k > 0 else low
                right = (point + points[k + 1]) / 2 if k + 1 < len(points) else high
                cuts = max((right - left) / pitch, 0.0) * across
                if cuts <= 0:
                    continue
                position = round(point, 4)
                self.positions[bottom].add(position)
                self.positions[top].add(position)
                self.links.append((("wire", bottom, position), ("wire", top, position), cuts * cut_conductance))

    def add_taps(self, taps):
        """Registers nothing: cell taps split onto existing nodes. Returns each tap's wire."""
        placed = []
        for layer, x, y in taps:
            wires = self.find(layer, x, y)
            placed.append(wires[0] if wires else -1)
        return placed

    def build(self):
        """Numbers every node and lists each conductance."""
        self.offsets = []
        self.sorted_positions = []
        count = 0
        for positions in self.positions:
            ordered = numpy.array(sorted(positions))
            self.sorted_positions.append(ordered)
            self.offsets.append(count)
            count += len(ordered)
        self.wire_nodes = count
        count += len(self.pad_layer)
        self.size = count

        first = []
        second = []
        values = []
        for index, (layer, width, x1, y1, x2, y2, _) in enumerate(self.wires):
            ordered = self.sorted_positions[index]
            if len(ordered) < 2:
                continue
            lengths = numpy.diff(ordered)
            keep = lengths > 0
            base = self.offsets[index]
            nodes = numpy.arange(base, base + len(ordered))
            per_um = self.sheet[layer] / width
            first.append(nodes[:-1][keep])
            second.append(nodes[1:][keep])
            values.append(1.0 / (per_um * lengths[keep]))
        for a, b, conductance in self.links:
            first.append(numpy.array([self.node(a)]))
            second.append(numpy.array([self.node(b)]))
            values.append(numpy.array([conductance]))
        self.first = numpy.concatenate(first)
        self.second = numpy.concatenate(second)
        self.conductance = numpy.concatenate(values)

    def node(self, reference):
        if reference[0] == "pad":
            return self.wire_nodes + reference[1]
        _, index, position = reference
        ordered = self.sorted_positions[index]
        k = int(numpy.searchsorted(ordered, position))
        if k >= len(ordered) or abs(ordered[k] - position) > 1e-3:
            k = int(numpy.argmin(numpy.abs(ordered - position)))
        return self.offsets[index] + k

    def coordinates(self):
        x = numpy.zeros(self.size)
        y = numpy.zeros(self.size)
        layer = [""] * self.size
        for index, (name, width, x1, y1, x2, y2, _) in enumerate(self.wires):
            ordered = self.sorted_positions[index]
            base = self.offsets[index]
            if y1 == y2:
                x[base:base + len(ordered)] = ordered
                y[base:base + len(ordered)] = y1
            else:
                x[base:base + len(ordered)] = x1
                y[base:base + len(ordered)] = ordered
            for k in range(len(ordered)):
                layer[base + k] = name
        for k, (px, py) in enumerate(self.pad_xy):
            x[self.wire_nodes + k] = px
            y[self.wire_nodes + k] = py
            layer[self.wire_nodes + k] = self.pad_layer[k]
        return x, y, layer


def solve(grid, loads, fixed, tolerance=1e-10, limit=200000):
    """Drop at every node: the conductance matrix times the drop is the load, zero at the feeds."""
    size = grid.size
    reached = connected(size, grid.first, grid.second, fixed)
    free = reached.copy()
    free[fixed] = False
    index = -numpy.ones(size, dtype=numpy.int64)
    index[free] = numpy.arange(free.sum())

    keep = free[grid.first] | free[grid.second]
    a = grid.first[keep]
    b = grid.second[keep]
    g = grid.conductance[keep]
    diagonal = numpy.zeros(size)
    numpy.add.at(diagonal, a, g)
    numpy.add.at(diagonal, b, g)
    both = free[a] & free[b]
    ia = index[a[both]]
    ib = index[b[both]]
    gb = g[both]
    unknowns = int(free.sum())
    diagonal_free = diagonal[free]
    rhs = loads[free]

    def multiply(vector):
        result = diagonal_free * vector
        result -= numpy.bincount(ia, weights=gb * vector[ib], minlength=unknowns)
        result -= numpy.bincount(ib, weights=gb * vector[ia], minlength=unknowns)
        return result

    # Conjugate gradients with a diagonal preconditioner
    inverse = 1.0 / diagonal_free
    solution = numpy.zeros(unknowns)
    residual = rhs.copy()
    step = inverse * residual
    direction = step.copy()
    rho = residual @ step
    target = tolerance * numpy.linalg.norm(rhs)
    iterations = 0
    while numpy.linalg.norm(residual) > target:
        iterations += 1
        if iterations > limit:
            fail(f"{grid.net}: the solver did not converge in {limit} iterations")
        product = multiply(direction)
        alpha = rho / (direction @ product)
        solution += alpha * direction
        residual -= alpha * product
        step = inverse * residual
        rho_next = residual @ step
        direction = step + (rho_next / rho) * direction
        rho = rho_next

    drop = numpy.zeros(size)
    drop[free] = solution
    drop[~reached] = numpy.nan
    return drop, iterations


def connected(size, first, second, seeds):
    parent = numpy.arange(size)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(first.tolist(), second.tolist()):
        ra = root(a)
        rb = root(b)
        if ra != rb:
            parent[ra] = rb
    roots = numpy.array([root(node) for node in range(size)])
    seeded = set(roots[seeds].tolist())
    return numpy.isin(roots, list(seeded))


# Feed points

def feed_points(die, wires, net):
    """Points on the net's M9 straps under each of its bump pads."""
    x_low, y_low, x_high, y_high = die
    points = []
    i = 0
    while x_low + BUMP_OFFSET_UM + BUMP_PITCH_UM * i < x_high:
        x = x_low + BUMP_OFFSET_UM + BUMP_PITCH_UM * i
        j = 0
        while y_low + BUMP_OFFSET_UM + BUMP_PITCH_UM * j < y_high:
            y = y_low + BUMP_OFFSET_UM + BUMP_PITCH_UM * j
            if ("VDD" if (i + j) % 2 == 0 else "VSS") == net:
                under = [
                    (x1 + x2) / 2 for layer, width, x1, y1, x2, y2, _ in wires
                    if layer == FEED_LAYER and x1 == x2 and x1 - width / 2 >= x - PAD_UM / 2
                    and x1 + width / 2 <= x + PAD_UM / 2 and y1 <= y <= y2
                ]
                if not under:
                    fail(f"no {net} strap on {FEED_LAYER} under the bump at ({x:.1f}, {y:.1f}) um")
                points.extend((strap, y) for strap in sorted(set(under)))
            j += 1
        i += 1
    return points


def read_sign_off_sources(path):
    """Feed points listed for sign-off, to hold them to the ones used here."""
    sources = {}
    current = None
    with open(path) as handle:
        for line in handle:
            name = re.match(r"\s*sources\.(\w+)\s*=", line)
            if name:
                current = name.group(1)
                sources[current] = []
            point = re.search(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', line)
            if point and current:
                sources[current].append((point.group(1), float(point.group(2)), float(point.group(3))))
    return sources


# Loads

def read_power(path):
    """Watts of each instance from a table with instance and total_w columns."""
    power = {}
    with open(path) as handle:
        header = handle.readline()
        while header.startswith("#"):
            header = handle.readline()
        header = header.rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            fail(f"{path} has no instance and total_w columns")
        name_column = header.index("instance")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            try:
                watts = float(fields[total_column])
            except ValueError:
                fail(f"{path} line {number}: total_w is not a number")
            if not math.isfinite(watts) or watts < 0:
                fail(f"{path} line {number}: total_w is {fields[total_column]}")
            power[fields[name_column].replace("\\", "")] = watts
    if not power:
        fail(f"{path} lists no instance")
    return power


def clock_cells(layout, cells, clock_ports):
    """Buffers, inverters, gates and clock gates that carry a clock, found from its ports."""
    pins_of = defaultdict(list)
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance != "PIN":
                pins_of[instance].append((pin, net))
    masters = {name: master for name, master, *_ in layout.instances}

    pending = [net for net, pins in layout.nets.items() if any(a == "PIN" and b in clock_ports for a, b in pins)]
    pending += list(layout.clock_nets)
    seen = set()
    found = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.nets.get(net, ()):
            if instance == "PIN" or instance not in masters:
                continue
            cell = cells.get(masters[instance])
            if cell is None or cell["class"] == "BLOCK":
                continue
            if cell["pins"].get(pin) != "INPUT":
                continue
            is_register = "CLK" in cell["pins"] and not masters[instance].startswith("ICG")
            if is_register:
                continue
            found.add(instance)
            for other, other_net in pins_of[instance]:
                if cell["pins"].get(other) == "OUTPUT":
                    pending.append(other_net)
    return found


# Picture

FONT = {
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1e11111111111e",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111",
    "N": "11191513111111", "O": "0e11111111110e", "P": "1e11111e101010", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "11111115151b11", "X": "11110a040a1111", "Y": "11110a04040404", "Z": "1f01020408101f",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "06081e1111110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", ".": "00000000000c0c", "%": "18190204081303",
    "-": "0000001f000000", " ": "00000000000000", ",": "000000000c0408", "(": "02040808080402",
    ")": "08040202020408", ":": "000c0c000c0c00", "/": "01010204081010", "=": "00001f001f0000",
    "m": "00001a15151515",
}


def draw_text(image, text, left, top, colour, size=2):
    x = left
    for character in text:
        rows = FONT.get(character, FONT.get(character.upper(), FONT[" "]))
        for row in range(7):
            bits = int(rows[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (1 << (4 - column)):
                    image[top + row * size:top + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size


def colour_of(fraction):
    """Blue through green and yellow to red as the drop goes from 0 to the limit."""
    stops = numpy.array([[40, 60, 200], [40, 180, 90], [230, 210, 40], [220, 40, 30]], dtype=float)
    fraction = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(fraction).astype(int).clip(0, len(stops) - 2)
    weight = (fraction - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00Estimate: static IR drop at 1.25 times the power virus"))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, die, rows, limit_mv):
    scale = 3
    width_um = die[2] - die[0]
    height_um = die[3] - die[1]
    panel_width = int(math.ceil(width_um)) * scale
    panel_height = int(math.ceil(height_um)) * scale
    margin = 40
    top = 70
    image = numpy.full((top + panel_height + 70, 2 * panel_width + 3 * margin, 3), 255, dtype=numpy.uint8)
    draw_text(image, "Static IR drop at 1.25 x virus power, ESTIMATE", margin, 14, (0, 0, 0))
    for panel, net in enumerate(NETS):
        left = margin + panel * (panel_width + margin)
        worst = numpy.zeros((panel_height // scale + 1, panel_width // scale + 1))
        for row in rows:
            if row["box"]:
                x1, y1, x2, y2 = row["box"]
                region = worst[int(die[3] - y2):int(die[3] - y1) + 1, int(x1 - die[0]):int(x2 - die[0]) + 1]
                numpy.maximum(region, row[net], out=region)
                continue
            column = int(row["x"] - die[0])
            line = int(die[3] - row["y"])
            worst[line, column] = max(worst[line, column], row[net])

        # Fill single empty pixels between cells from their neighbours
        padded = numpy.pad(worst, 1)
        neighbours = numpy.max([padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst = numpy.where(worst > 0, worst, neighbours)

        shade = colour_of(worst / limit_mv)
        shade[worst == 0] = (235, 235, 235)
        block = numpy.repeat(numpy.repeat(shade, scale, axis=0), scale, axis=1)
        image[top:top + panel_height, left:left + panel_width] = block[:panel_height, :panel_width]

        # Bumps of this rail
        i = 0
        while die[0] + BUMP_OFFSET_UM + BUMP_PITCH_UM * i < die[2]:
            j = 0
            while die[1] + BUMP_OFFSET_UM + BUMP_PITCH_UM * j < die[3]:
                if ("VDD" if (i + j) % 2 == 0 else "VSS") == net:
                    bx = left + int((BUMP_OFFSET_UM + BUMP_PITCH_UM * i) * scale)
                    by = top + int((die[3] - die[1] - BUMP_OFFSET_UM - BUMP_PITCH_UM * j) * scale)
                    half = int(PAD_UM / 2 * scale)
                    image[by - half:by + half, bx - half:bx - half + 2] = 0
                    image[by - half:by + half, bx + half - 2:bx + half] = 0
                    image[by - half:by - half + 2, bx - half:bx + half] = 0
                    image[by + half - 2:by + half, bx - half:bx + half] = 0
                j += 1
            i += 1
        draw_text(image, f"{net}, BUMPS OUTLINED", left, top - 20, (0, 0, 0))

    # Scale bar
    bar_top = top + panel_height + 20
    steps = 200
    draw_text(image, "0", margin, bar_top, (0, 0, 0))
    for k in range(steps):
        image[bar_top:bar_top + 14, margin + 20 + 2 * k:margin + 22 + 2 * k] = colour_of(numpy.array(k / (steps - 1)))
    draw_text(image, f"{limit_mv:.0f} mV and over", margin + 30 + 2 * steps, bar_top, (0, 0, 0))
    write_png(path, image)


# Main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--rc", required=True, help="the platform's set_layer_rc script")
    parser.add_argument("--rcx", required=True, help="the platform's extraction rules")
    parser.add_argument("--power", required=True, help="instance power table (instance, total_w)")
    parser.add_argument("--power-source", default="", help="where the power table came from, for the report")
    parser.add_argument("--macro-mw", action="append", default=[], help="MASTER=MILLIWATTS at one access a cycle")
    parser.add_argument("--bumps", help="sign-off's feed points, which must equal the ones found here")
    parser.add_argument("--clock-ports", default="clk apb_clk jtag_tck")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--clock-limit-pct", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.tech_lef, arguments.rc, arguments.rcx, arguments.power] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)

    sheet, per_cut = read_resistances(arguments.rc, arguments.rcx, arguments.tech_lef)
    cells = read_cells([arguments.tech_lef] + arguments.lef)
    layout = read_def(arguments.def_file)
    power = read_power(arguments.power)

    macro_mw = {}
    for item in arguments.macro_mw:
        name, value = item.split("=")
        macro_mw[name] = float(value)

    # Power of each instance, the macros at the specification's figures
    masters = {}
    watts = {}
    unknown = []
    for name, master, x, y, orient in layout.instances:
        cell = cells.get(master)
        if cell is None:
            fail(f"no LEF for {master}")
        masters[name] = master
        if cell["class"] == "BLOCK":
            if master not in macro_mw:
                fail(f"no power figure for macro {master}")
            watts[name] = macro_mw[master] / 1000.0
        elif name in power:
            watts[name] = power[name]
        elif not cell["supplies"] or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            watts[name] = 0.0
        else:
            unknown.append(name)
    if unknown:
        fail(f"the power table has no figure for {len(unknown)} instances, such as {unknown[0]}")
    stale = set(power) - set(masters)
    if stale:
        fail(f"the power table names {len(stale)} instances that the layout lacks, such as {sorted(stale)[0]}")

    clocks = clock_cells(layout, cells, arguments.clock_ports.split())
    if not clocks:
        fail("no clock-tree cell found behind the clock ports")

    total_w = sum(watts.values())
    macro_w = sum(value for name, value in watts.items() if cells[masters[name]]["class"] == "BLOCK")
    clock_w = sum(watts[name] for name in clocks)
    current = {name: value * arguments.scale / arguments.supply for name, value in watts.items()}

    results = {name: {} for name in masters}
    iterations = {}
    feeds_used = {}
    sign_off_sources = read_sign_off_sources(arguments.bumps) if arguments.bumps else None
    for net in NETS:
        grid = Grid(net, layout, sheet, per_cut)
        grid.add_vias(layout.via_uses[net], layout.vias)

        # Feed points
        points = feed_points(layout.die, layout.wires[net], net)
        feeds_used[net] = points
        if sign_off_sources is not None:
            listed = sorted((round(x, 3), round(y, 3)) for layer, x, y in sign_off_sources.get(net, []) if layer == FEED_LAYER)
            if listed != sorted((round(x, 3), round(y, 3)) for x, y in points):
                fail(f"{arguments.bumps} lists other {net} feed points than the layout's straps under its bumps")
        feed_references = [grid.endpoint(FEED_LAYER, x, y) for x, y in points]

        # Standard cells tap their M1 rail at the pin's height
        standard = []
        macros = []
        for name, master, x, y, orient in layout.instances:
            cell = cells[master]
            if current[name] == 0 and cell["class"] != "BLOCK":
                continue
            if cell["class"] == "BLOCK":
                macros.append((name, master, x, y, orient))
                continue
            rectangles = [r for r in cell["supplies"].get(net, []) if r[0] == "M1"]
            if not rectangles:
                fail(f"{master} has no {net} pin on M1")
            pin_y = (rectangles[0][2] + rectangles[0][4]) / 2
            flipped = orient in ("FS", "S")
            rail_y = y + (cell["height"] - pin_y if flipped else pin_y)
            standard.append((name, "M1", x + cell["width"] / 2, rail_y))
        tap_wires = grid.add_taps([(layer, x, y) for _, layer, x, y in standard])
        floating = [standard[k][0] for k, wire in enumerate(tap_wires) if wire < 0]
        if floating:
            fail(f"{len(floating)} cells find no {net} rail, such as {floating[0]}")

        grid.build()
        loads = numpy.zeros(grid.size)

        # Each cell's current splits between the rail nodes on either side
        taps_by_wire = defaultdict(list)
        for k, wire in enumerate(tap_wires):
            taps_by_wire[wire].append(k)
        splits = {}
        for wire, members in taps_by_wire.items():
            ordered = grid.sorted_positions[wire]
            base = grid.offsets[wire]
            layer, width, *_ = grid.wires[wire]
            per_um = sheet[layer] / width
            positions = numpy.array([standard[k][2] for k in members])
            right = numpy.clip(numpy.searchsorted(ordered, positions), 1, len(ordered) - 1)
            left = right - 1
            span = ordered[right] - ordered[left]
            share = numpy.where(span > 0, (positions - ordered[left]) / numpy.where(span > 0, span, 1), 0.0)
            amps = numpy.array([current[standard[k][0]] for k in members])
            numpy.add.at(loads, base + left, amps * (1 - share))
            numpy.add.at(loads, base + right, amps * share)
            splits[wire] = (members, left, right, share, amps, positions, per_um)

        # Each macro spreads its current over the vias on its own supply pins
        node_x, node_y, node_layer = grid.coordinates()
        macro_nodes = {}
        for name, master, x, y, orient in macros:
            cell = cells[master]
            pin_layers = {r[0] for r in cell["supplies"].get(net, [])}
            width, height = cell["width"], cell["height"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            inside = numpy.nonzero(
                (node_x >= x) & (node_x <= x + width) & (node_y >= y) & (node_y <= y + height)
                & numpy.isin(numpy.array(node_layer, dtype=object), list(pin_layers))
            )[0]
            if len(inside) == 0:
                fail(f"macro {name} has no via on its {net} pins")
            loads[inside] += current[name] / len(inside)
            macro_nodes[name] = inside

        fixed = numpy.array(sorted({grid.node(reference) for reference in feed_references}))
        drop, iterations[net] = solve(grid, loads, fixed)
        unreached = numpy.isnan(drop) & (loads > 0)
        if unreached.any():
            k = int(numpy.nonzero(unreached)[0][0])
            fail(f"{net}: {int(unreached.sum())} loaded nodes have no path to a bump, such as one at "
                 f"({node_x[k]:.2f}, {node_y[k]:.2f}) on {node_layer[k]}")

        # Drop at each cell: the rail's two nodes, plus the sag between them
        for name, inside in macro_nodes.items():
            results[name][net] = float(numpy.max(drop[inside])) * 1000.0
        for wire, (members, left, right, share, amps, positions, per_um) in splits.items():
            base = grid.offsets[wire]
            ordered = grid.sorted_positions[wire]
            linear = drop[base + left] * (1 - share) + drop[base + right] * share
            sag = numpy.zeros(len(members))
            segment = left
            for s in numpy.unique(segment):
                here = numpy.nonzero(segment == s)[0]
                a = ordered[s]
                b = ordered[s + 1]
                length = b - a
                if length <= 0:
                    continue
                p = positions[here]
                low = numpy.minimum.outer(p, p) - a
                high = b - numpy.maximum.outer(p, p)
                sag[here] = per_um * (low * high / length) @ amps[here]
            for k, member in enumerate(members):
                results[standard[member][0]][net] = float(linear[k] + sag[k]) * 1000.0

    # Judge every instance and every clock-tree cell on both rails
    # Sign-off's ir check is separate and stays: it holds the largest drop of
    # each net to 2.4% at 1.0 times the workload's Liberty power. Here the
    # power is scaled by 1.25, the macros draw the specification's figures,
    # and each instance is judged, clock-tree cells at 2% because their
    # supply noise turns into skew (A methodology for IC power grid design,
    # section Impact of dynamic power supply noise).
    limit_mv = arguments.supply * arguments.limit_pct * 10.0
    clock_limit_mv = arguments.supply * arguments.clock_limit_pct * 10.0
    place = {name: (x, y, orient) for name, master, x, y, orient in layout.instances}
    rows = []
    for name, drops in results.items():
        if not drops:
            continue
        cell = cells[masters[name]]
        x, y, _ = place[name]
        rows.append({
            "instance": name, "cell": masters[name], "x": x + cell["width"] / 2, "y": y + cell["height"] / 2,
            "power_mw": watts[name] * arguments.scale * 1000.0, "clock": name in clocks,
            "VDD": drops.get("VDD", 0.0), "VSS": drops.get("VSS", 0.0),
            "box": (x, y, x + cell["width"], y + cell["height"]) if cell["class"] == "BLOCK" else None,
        })

    violations = []
    for row in rows:
        limit = clock_limit_mv if row["clock"] else limit_mv
        for net in NETS:
            if row[net] > limit:
                violations.append((row[net] - limit, net, row))
    violations.sort(key=lambda item: -item[0])

    # Tables
    with open(os.path.join(arguments.out, "ir_instances_estimate.csv"), "w", newline="") as handle:
        handle.write("# Estimate: static drop at 1.25 times virus power, macros at the specification's figures\n")
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "power_mw", "clock_tree", "vdd_drop_mv", "vss_drop_mv"])
        for row in sorted(rows, key=lambda row: -max(row["VDD"], row["VSS"])):
            writer.writerow([row["instance"], row["cell"], f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['power_mw']:.6f}",
                             int(row["clock"]), f"{row['VDD']:.3f}", f"{row['VSS']:.3f}"])
    draw_map(os.path.join(arguments.out, "ir_map_estimate.png"), layout.die, rows, limit_mv)

    lines = []
    lines.append("Static IR drop, estimate")
    lines.append(f"layout {arguments.def_file}")
    lines.append(f"power {arguments.power} {arguments.power_source}".rstrip())
    lines.append(f"supply {arguments.supply:.3f} V, power scaled by {arguments.scale:.2f}")
    lines.append(f"power at 1.0: total {total_w * 1000:.2f} mW, macros {macro_w * 1000:.2f} mW, clock tree {clock_w * 1000:.2f} mW")
    lines.append(f"power at {arguments.scale:.2f}: total {total_w * arguments.scale * 1000:.2f} mW")
    lines.append(f"clock-tree cells: {len(clocks)}")
    for master in sorted(macro_mw):
        count = sum(1 for name in masters if masters[name] == master)
        lines.append(f"macro {master}: {count} instances at {macro_mw[master]:.2f} mW each (x{arguments.scale:.2f} = {macro_mw[master] * arguments.scale:.2f} mW)")
    lines.append(f"sheet resistance (ohm/sq): " + " ".join(f"{layer} {sheet[layer]:.3f}" for layer in sorted(sheet, key=lambda l: int(l[1:]))))
    for net in NETS:
        lines.append(f"{net}: {len(feeds_used[net])} feed points, solved in {iterations[net]} iterations")
    lines.append("")
    lines.append(f"{'rail':5} {'worst instance mV':>18} {'limit':>7} {'worst clock cell mV':>20} {'limit':>7}")
    for net in NETS:
        worst = max(rows, key=lambda row: row[net])
        clock_rows = [row for row in rows if row["clock"]]
        worst_clock = max(clock_rows, key=lambda row: row[net])
        lines.append(f"{net:5} {worst[net]:18.2f} {limit_mv:7.2f} {worst_clock[net]:20.2f} {clock_limit_mv:7.2f}")
        lines.append(f"      worst instance {worst['instance']} ({worst['cell']}) at ({worst['x']:.1f}, {worst['y']:.1f}) um")
        lines.append(f"      worst clock cell {worst_clock['instance']} ({worst_clock['cell']}) at ({worst_clock['x']:.1f}, {worst_clock['y']:.1f}) um")
        lines.append(f"      {net} worst {100 * worst[net] / (arguments.supply * 1000):.3f}% of supply, clock tree {100 * worst_clock[net] / (arguments.supply * 1000):.3f}%")
    lines.append("")

    lines.append(f"{'macro':36} {'cell':20} {'mW':>6} {'VDD mV':>8} {'VSS mV':>8}")
    for row in sorted((row for row in rows if row["box"]), key=lambda row: row["instance"]):
        lines.append(f"{row['instance']:36} {row['cell']:20} {row['power_mw']:6.2f} {row['VDD']:8.2f} {row['VSS']:8.2f}")
    lines.append("")

    # By region, one tile per bump
    lines.append("By region (50 um tiles from the die's south-west corner)")
    lines.append(f"{'x um':>9} {'y um':>9} {'cells':>7} {'mW':>8} {'VDD mV':>8} {'VSS mV':>8} {'clock VDD':>10} {'clock VSS':>10}")
    tiles = defaultdict(list)
    for row in rows:
        tiles[(int((row["x"] - layout.die[0]) // BUMP_PITCH_UM), int((row["y"] - layout.die[1]) // BUMP_PITCH_UM))].append(row)
    for (i, j) in sorted(tiles, key=lambda key: (-key[1], key[0])):
        members = tiles[(i, j)]
        clock_members = [row for row in members if row["clock"]]
        clock_vdd = max((row["VDD"] for row in clock_members), default=0.0)
        clock_vss = max((row["VSS"] for row in clock_members), default=0.0)
        lines.append(
            f"{i * 50:4d}-{i * 50 + 50:<4d} {j * 50:4d}-{j * 50 + 50:<4d} {len(members):7d} "
            f"{sum(row['power_mw'] for row in members):8.2f} {max(row['VDD'] for row in members):8.2f} "
            f"{max(row['VSS'] for row in members):8.2f} {clock_vdd:10.2f} {clock_vss:10.2f}"
        )
    lines.append("")
    for excess, net, row in violations[:20]:
        kind = "clock cell" if row["clock"] else "instance"
        lines.append(f"VIOLATION {net} {kind} {row['instance']} ({row['cell']}) {row[net]:.2f} mV, {excess:.2f} mV over")
    verdict = "FAIL" if violations else "PASS"
    lines.append(f"IR {verdict}: {len(violations)} violations, limits {limit_mv:.1f} mV per instance and {clock_limit_mv:.1f} mV per clock-tree cell on each rail")

    report = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "ir_report.txt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    return 1 if violations else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"IR FAIL: {error}")
        sys.exit(1)
