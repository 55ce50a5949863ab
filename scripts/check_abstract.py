#!/usr/bin/env python3
"""Holds the block's LEF abstract to the M7 reservation, the routed layout and the ports."""

import argparse
import re
import sys
import traceback
from collections import Counter, defaultdict

# Pin sides and layers, as in scripts/check_floorplan.py (TXG specification, section Pins)
PIN_SIDES = [
    ("m_axis_", "north"),
    ("m_axi_", "south"),
    ("iommu_", "east"),
    ("db_", "east"),
]
PIN_LAYERS = {"north": {"M3", "M5"}, "south": {"M3", "M5"}, "east": {"M4", "M6"}, "west": {"M4", "M6"}}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
NOC_LAYER = "M7"
NOC_STEP = 3
DBU = 1000
BIN = 2000

results = []


def report(key, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {key}: {detail}")


def nm(value):
    return round(float(value) * DBU)


def um(value):
    return f"{value / DBU:.3f}"


# LEF: wire widths and fixed vias of the technology, outline, pins and obstructions of the block
def read_lef(path):
    lef = {"widths": {}, "vias": {}, "units": None, "size": None, "origin": None, "foreign": None,
           "pins": {}, "obs": defaultdict(list)}
    group = layer = None
    with open(path) as stream:
        lines = stream.readlines()
    for line in lines:
        tokens = line.split("#")[0].replace(";", " ; ").split() or [""]
        if tokens[0] in ("POLYGON", "PATH", "VIA", "ITERATE") and isinstance(group, dict):
            group["unread"].append(" ".join(tokens[:-1]))
        elif tokens[0] == "VIA" and len(tokens) > 2:
            group = lef["vias"][tokens[1]] = []
        elif tokens[0] == "PIN":
            group = lef["pins"][tokens[1]] = {"direction": None, "use": "signal", "rects": [], "unread": []}
        elif tokens[0] == "OBS":
            group = "OBS"
        elif tokens[0] == "LAYER":
            layer = tokens[1]
        elif tokens[0] == "WIDTH" and group is None and layer not in lef["widths"] and len(tokens) == 3:
            lef["widths"][layer] = nm(tokens[1])
        elif tokens[0] == "SIZE":
            lef["size"] = (nm(tokens[1]), nm(tokens[3]))
        elif tokens[0] == "DATABASE":
            lef["units"] = int(tokens[2])
        elif tokens[0] == "ORIGIN" and group is None:
            lef["origin"] = (nm(tokens[1]), nm(tokens[2]))
        elif tokens[0] == "FOREIGN" and group is None:
            words = tokens[1:tokens.index(";")]
            lef["foreign"] = (words[0], *map(nm, words[1:3]), *words[3:])
        elif tokens[0] in ("DIRECTION", "USE") and isinstance(group, dict):
            group[tokens[0].lower()] = tokens[1].lower()
        elif tokens[0] == "RECT" and group is not None:
            x0, y0, x1, y1 = map(nm, [value for value in tokens[1:-1] if value != "MASK"][-4:])
            rect = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if group == "OBS":
                lef["obs"][layer].append(rect[1:])
            else:
                (group if isinstance(group, list) else group["rects"]).append(rect)
        elif tokens[0] == "END" and len(tokens) == 2 and isinstance(group, list):
            group = None
    return lef


# Routed DEF
def generated_via(tokens):
    value = {token: [int(word) if word.lstrip("-").isdigit() else word for word in tokens[index + 1:index + 5]]
             for index, token in enumerate(tokens) if token.isupper() and token != "VIARULE"}
    rows, columns = value["ROWCOL"][:2]
    width = columns * value["CUTSIZE"][0] + (columns - 1) * value["CUTSPACING"][0]
    height = rows * value["CUTSIZE"][1] + (rows - 1) * value["CUTSPACING"][1]
    origin = value.get("ORIGIN", [0, 0])
    offset = value.get("OFFSET", [0, 0, 0, 0])
    enclosure = value["ENCLOSURE"]
    shapes = []
    for layer, side in ((value["LAYERS"][0], 0), (value["LAYERS"][2], 2)):
        x, y = origin[0] + offset[side], origin[1] + offset[side + 1]
        grow_x, grow_y = width // 2 + enclosure[side], height // 2 + enclosure[side + 1]
        shapes.append((layer, x - grow_x, y - grow_y, x + grow_x, y + grow_y))
    return shapes


def read_def(path, widths, vias, visit):
    design = {"die": None, "tracks": {}}
    vias = dict(vias)
    rules = defaultdict(dict)
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "UNITS" and int(tokens[3]) != DBU:
                    raise ValueError(f"{path} has {tokens[3]} units a micron, not {DBU}")
                if tokens[0] == "DIEAREA":
                    design["die"] = tuple(int(word) for word in tokens if word.lstrip("-").isdigit())
                elif tokens[0] == "TRACKS" and tokens[1] == "X":
                    design["tracks"][tokens[-2]] = (int(tokens[2]), int(tokens[4]), int(tokens[6]))
                elif tokens[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                    section = tokens[0]
                continue
            if tokens[:2] == ["END", section]:
                section = None
                continue
            statement += tokens
            if tokens[-1] != ";":
                continue
            if section == "VIAS" and "VIARULE" in statement:
                vias[statement[1]] = generated_via(statement)
            elif section == "VIAS":
                vias[statement[1]] = [(statement[index + 1], *map(int, statement[index + 3:index + 5]),
                                       *map(int, statement[index + 7:index + 9]))
                                      for index, token in enumerate(statement) if token == "RECT"]
            elif section == "NONDEFAULTRULES":
                for index, token in enumerate(statement):
                    if token == "LAYER":
                        rules[statement[1]][statement[index + 1]] = int(statement[index + 3])
            else:
                walk_net(statement, section == "SPECIALNETS", widths, rules, vias, visit)
            statement = []
    return design


def walk_net(tokens, special, widths, rules, vias, visit):
    net, pins, rule = tokens[1], set(), {}
    layer = width = last = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "(" and layer is None:
            if tokens[index] == "PIN":
                pins.add(tokens[index + 1])
            index = tokens.index(")", index) + 1
        elif token == "NONDEFAULTRULE":
            rule = rules.get(tokens[index], {})
        elif token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, last = tokens[index], None
            width = rule.get(layer, widths.get(layer, 0))
            index += 1
            if special and tokens[index].isdigit():
                width = int(tokens[index])
            elif tokens[index] == "TAPER":
                width = widths.get(layer, 0)
        elif token in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
            index += 1
        elif token == "VIRTUAL":
            last = (int(tokens[index + 1]), int(tokens[index + 2]))
            index += 4
        elif token == "RECT" and last is not None:
            dx0, dy0, dx1, dy1 = map(int, tokens[index + 1:index + 5])
            visit(net, pins, layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            index += 6
        elif token == "(" and layer is not None:
            end = tokens.index(")", index)
            coords = tokens[index:end]
            x = last[0] if coords[0] == "*" else int(coords[0])
            y = last[1] if coords[1] == "*" else int(coords[1])
            # Special wires end flush with their points, signal wires half a width beyond
            if last is not None:
                extension = int(coords[2]) if len(coords) > 2 else 0 if special else width // 2
                pad_x = extension if y == last[1] else width // 2
                pad_y = extension if x == last[0] else width // 2
                visit(net, pins, layer, (min(x, last[0]) - pad_x, min(y, last[1]) - pad_y,
                                         max(x, last[0]) + pad_x, max(y, last[1]) + pad_y))
            last = (x, y)
            index = end + 1
        elif token in vias and last is not None:
            for via_layer, x0, y0, x1, y1 in vias[token]:
                visit(net, pins, via_layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))


# Cover of a shape by rectangles
def covered(shape, rects):
    pieces = [shape]
    for x0, y0, x1, y1 in rects:
        remaining = []
        for px0, py0, px1, py1 in pieces:
            if x0 >= px1 or x1 <= px0 or y0 >= py1 or y1 <= py0:
                remaining.append((px0, py0, px1, py1))
                continue
            left, right = max(px0, x0), min(px1, x1)
            pieces_left = ((px0, py0, x0, py1), (x1, py0, px1, py1), (left, py0, right, y0), (left, y1, right, py1))
            remaining += [piece for piece in pieces_left if piece[0] < piece[2] and piece[1] < piece[3]]
        pieces = remaining
    return not pieces


# Ports of the netlist and the Liberty view
def netlist_ports(path, module):
    ports = {}
    inside = False
    header = re.compile(rf"\s*module\s+{re.escape(module)}\b")
    declaration = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as stream:
        for line in stream:
            inside = (inside or header.match(line)) and not line.startswith("endmodule")
            match = declaration.match(line) if inside else None
            if match:
                direction, msb, lsb, names = match.groups()
                low, high = sorted((int(msb), int(lsb))) if msb else (None, None)
                for name in (name.strip() for name in names.split(",")):
                    bits = [""] if msb is None else [f"[{bit}]" for bit in range(low, high + 1)]
                    ports.update((name + bit, direction) for bit in bits)
    return ports


def liberty_pins(path):
    own, buses = {}, {}
    group = None
    with open(path) as stream:
        for line in stream:
            header = re.match(r'\s*(bus|pin)\s*\(\s*"?([^")]+)"?\s*\)', line)
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if header:
                group = header.groups()
                (own if group[0] == "pin" else buses).setdefault(group[1], None)
            elif direction and group:
                table = own if group[0] == "pin" else buses
                table[group[1]] = table[group[1]] or direction.group(1)
    # A bus bit without a direction of its own takes its bus's
    return {name: direction or buses.get(name.split("[")[0]) for name, direction in own.items()}


# M7 reservation
def check_reservation(abstract, design, widths):
    size = abstract["size"]
    origin, count, step = design["tracks"][NOC_LAYER]
    period = step * NOC_STEP
    tracks = [origin + index * step for index in range(0, count, NOC_STEP) if origin + index * step < size[0]]
    half = widths[NOC_LAYER] // 2
    shapes = [(name, rect[1:]) for name, pin in abstract["pins"].items()
              for rect in pin["rects"] if rect[0] == NOC_LAYER]
    shapes += [("OBS", rect) for rect in abstract["obs"][NOC_LAYER]]
    hits = []
    clearance = None
    for name, (x0, _, x1, _) in shapes:
        first = max(0, (x0 - origin) // period - 1)
        for track in tracks[first:first + (x1 - x0) // period + 3]:
            gap = max(x0 - (track + half), (track - half) - x1)
            clearance = gap if clearance is None else min(clearance, gap)
            if gap < 0:
                hits.append(f"{name} {um(x0)}-{um(x1)} on {um(track)}")
    die = (0, 0, *size)
    report("m7_reservation", bool(tracks) and tracks[0] < step and not hits and design["die"] == die,
           f"{len(tracks)} reserved tracks from {um(origin)} um every {um(period)} um, "
           f"{len(shapes)} pin and OBS shapes, "
           f"{len(hits)} within {half} nm (half the {NOC_LAYER} width) of a track centre {hits[:4]}, "
           f"closest edge {clearance} nm from a reserved wire, DEF die {design['die']}, LEF outline {die}")


# Routed shapes against the obstructions and the pins of their own net
def check_cover(abstract, def_path, tech):
    obstruction_bins = defaultdict(lambda: defaultdict(list))
    for layer in ROUTING_LAYERS:
        for rect in abstract["obs"][layer]:
            for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
                for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                    obstruction_bins[layer][(bx, by)].append(rect)
    pins = abstract["pins"]
    counts = defaultdict(int)
    misses = defaultdict(list)

    def visit(net, net_pins, layer, shape):
        if layer not in ROUTING_LAYERS:
            return
        bins = obstruction_bins[layer]
        counts[layer] += 1
        candidates = {rect for bx in range(shape[0] // BIN, shape[2] // BIN + 1)
                      for by in range(shape[1] // BIN, shape[3] // BIN + 1) for rect in bins.get((bx, by), ())}
        x0, y0, x1, y1 = shape
        if any(left <= x0 and bottom <= y0 and right >= x1 and top >= y1 for left, bottom, right, top in candidates):
            return
        for pin in net_pins:
            candidates.update(tuple(rect[1:]) for rect in pins.get(pin, {"rects": []})["rects"] if rect[0] == layer)
        if not covered(shape, candidates):
            misses[layer].append(f"{net} {layer} ({' '.join(map(um, shape))})")

    design = read_def(def_path, tech["widths"], tech["vias"], visit)
    layers = ", ".join(f"{layer} {len(misses[layer])}/{counts[layer]}" for layer in ROUTING_LAYERS)
    examples = [miss for layer in ROUTING_LAYERS for miss in misses[layer][:2]]
    report("obstructions", all(counts[layer] for layer in ROUTING_LAYERS) and not any(misses.values()),
           f"all routed shapes tested, uncovered of tested per layer {layers} {examples[:6]}")
    return design


# Pins
def expected_side(name):
    for prefix, side in PIN_SIDES:
        if name.startswith(prefix):
            return side
    return "west"


def compare_ports(key, ports, pins, view):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
    report(key, bool(ports) and not missing and not extra and not turned,
           f"{len(ports)} ports, {len(pins)} {view} pins, missing {missing[:5]}, not a port {extra[:5]}, "
           f"other direction {turned[:5]}")


def check_pins(abstract, ports, library):
    size = abstract["size"]
    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("power", "ground")}
    compare_ports("pins_netlist", ports, {name: pin["direction"] for name, pin in signals.items()}, "LEF signal")

    misplaced = []
    for name, pin in sorted(signals.items()):
        side = expected_side(name)
        if not pin["rects"]:
            misplaced.append(f"{name} has no shape")
        for layer, x0, y0, x1, y1 in pin["rects"]:
            edges = {"west": x0 <= 0, "east": x1 >= size[0], "south": y0 <= 0, "north": y1 >= size[1]}
            if not edges[side] or layer not in PIN_LAYERS[side]:
                found = "/".join(edge for edge, touched in edges.items() if touched) or "inside"
                misplaced.append(f"{name} on {layer} {found}, expected {side}")
    report("pins_edge", not misplaced, f"{len(misplaced)} pin shapes off their edge or layer {misplaced[:5]}")

    compare_ports("pins_liberty", ports, library, "Liberty")


# Outline and pins against a reference abstract
def outline(lef):
    origin = " ".join(map(um, lef["origin"])) if lef["origin"] else "none"
    foreign = " ".join(word if isinstance(word, str) else um(word) for word in lef["foreign"] or ["none"])
    size = " by ".join(map(um, lef["size"])) + " um" if lef["size"] else "none"
    return f"size {size}, origin {origin}, foreign {foreign}, {lef['units'] or 'no'} units a micron"


def shapes(rects):
    return [f"{layer} ({' '.join(map(um, rect))})" for layer, *rect in sorted(rects.elements())]


def pin_differences(pin, reference):
    found = [f"{field} {pin[field]}, reference {reference[field]}"
             for field in ("direction", "use") if pin[field] != reference[field]]
    extra = Counter(pin["rects"]) - Counter(reference["rects"])
    lost = Counter(reference["rects"]) - Counter(pin["rects"])
    if extra or lost:
        found.append(f"shapes {shapes(extra)[:2]} not in the reference, reference shapes {shapes(lost)[:2]} missing")
    return found


def check_reference(abstract, reference):
    same = all(abstract[field] == reference[field] for field in ("size", "origin", "foreign"))
    units = abstract["units"] == reference["units"] == DBU
    report("reference_outline", reference["size"] is not None and same and units,
           f"abstract ({outline(abstract)}), reference ({outline(reference)})")

    pins, reference_pins = abstract["pins"], reference["pins"]
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    shared = set(pins) & set(reference_pins)
    differences = {name: pin_differences(pins[name], reference_pins[name]) for name in shared}
    changed = [f"{name}: {', '.join(found)}" for name, found in sorted(differences.items()) if found]
    # Pin vias and polygons are not compared. A pin with them fails rather than pass on its rectangles alone.
    unread = sorted(f"{name} {statement}" for lef in (abstract, reference)
                    for name, pin in lef["pins"].items() for statement in pin["unread"])
    report("reference_pins", bool(reference_pins) and not missing and not extra and not changed and not unread,
           f"{len(pins)} pins, {len(reference_pins)} reference pins, missing {missing[:5]}, "
           f"not in the reference {extra[:5]}, {len(changed)} different {changed[:3]}, "
           f"{len(unread)} shapes not read {unread[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_path", required=True, help="routed block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--design", default="txg")
    parser.add_argument("--reference", help="abstract whose outline and pins the block must keep")
    args = parser.parse_args()

    tech = read_lef(args.tech_lef)
    abstract = read_lef(args.lef)
    ports = netlist_ports(args.netlist, args.design)
    library = liberty_pins(args.liberty)
    design = check_cover(abstract, args.def_path, tech)
    check_reservation(abstract, design, tech["widths"])
    check_pins(abstract, ports, library)
    if args.reference:
        check_reference(abstract, read_lef(args.reference))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL run: the check could not complete")
        sys.exit(2)
