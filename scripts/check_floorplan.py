"""Holds the layout and the flow settings to the floorplan and scan targets."""

import argparse
import bisect
import os
import re
import sys
import traceback

import odb

# Targets from the plan, section Floorplan
# The outline was fixed at RTL freeze, in um (x0, y0, x1, y1)
FROZEN_DIE_UM = (0.0, 0.0, 295.272, 184.68)
FROZEN_CORE_UM = (3.456, 2.16, 291.816, 182.52)
OUTLINE_TOLERANCE_UM = 0.001
UTILIZATION_PCT = 52.0
# Rows are whole (0.27 um in about 150 um) and sites whole (0.054 um in about
# 240 um), so rounding moves utilization by under 0.05 points and the ratio
# by under 0.2%.
UTILIZATION_TOLERANCE = 0.1
ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
CACHE_CHANNEL_UM = (18.0, 22.0)
FLUSH_UM = 0.1
SCAN_CHAINS = 16
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
NOC_LAYER = "M7"
NOC_STEP = 3

PIN_SIDES = [
    ("m_axis_", "north"),
    ("m_axi_", "south"),
    ("iommu_", "east"),
    ("db_", "east"),
]
PIN_LAYERS = {"north": {"M3", "M5"}, "south": {"M3", "M5"}, "east": {"M4", "M6"}, "west": {"M4", "M6"}}
TURNED = {"R90", "R270", "MXR90", "MYR90"}

# Waived misses: the item, the range of its figure that the waiver covers,
# and the reason. A waived miss prints WAIVED with its figure, the target it
# misses and the reason; outside the range it fails as before.
WAIVERS = {
    "utilization": (52.1, 52.4, "the outline is frozen at RTL freeze and the die area is a locked goal; "
                    "the repairs of release 1.3.1 added about 300 flip-flops to the scan netlist on that outline"),
}

results = []
waived = []


def report(key, passed, detail, figure=None):
    waiver = WAIVERS.get(key)
    if not passed and waiver is not None and figure is not None and waiver[0] <= figure <= waiver[1]:
        waived.append(key)
        print(f"WAIVED {key}: {detail}; waived from {waiver[0]} to {waiver[1]}: {waiver[2]}")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {key}: {detail}")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(tech_lef, lefs, def_path):
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    for lef in lefs:
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), def_path) is None:
        raise RuntimeError(f"cannot read {def_path}")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_tap(master):
    return master.getName().startswith("TAPCELL")


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def numbers(text):
    try:
        return tuple(float(word) for word in text.split())
    except ValueError:
        return ()


def same_box(box, frozen):
    return len(box) == 4 and all(abs(value - target) <= OUTLINE_TOLERANCE_UM for value, target in zip(box, frozen))


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# Settings
def check_settings(settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report("routing_layers", low in ROUTING_LAYERS and high == ROUTING_LAYERS[-1]
           and ROUTING_LAYERS.index(low) <= ROUTING_LAYERS.index(high),
           f"signals on {low} to {high}, allowed {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}")
    for name, frozen in (("DIE_AREA", FROZEN_DIE_UM), ("CORE_AREA", FROZEN_CORE_UM)):
        report("settings_outline", same_box(numbers(settings.get(name, "")), frozen),
               f"{name} {settings.get(name)}, frozen {' '.join(f'{value:g}' for value in frozen)}")
    report("settings_pin_layers", set(settings.get("IO_PLACER_H", "").split()) == PIN_LAYERS["east"]
           and set(settings.get("IO_PLACER_V", "").split()) == PIN_LAYERS["north"],
           f"horizontal {settings.get('IO_PLACER_H')}, vertical {settings.get('IO_PLACER_V')}")
    report("settings_scan", settings.get("SCAN_CHAINS") == str(SCAN_CHAINS),
           f"SCAN_CHAINS {settings.get('SCAN_CHAINS')}")
    report("settings_noc", settings.get("NOC_LAYER") == NOC_LAYER and settings.get("NOC_TRACK_STEP") == str(NOC_STEP),
           f"NOC_LAYER {settings.get('NOC_LAYER')}, NOC_TRACK_STEP {settings.get('NOC_TRACK_STEP')}")
    halo = min(float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0)))
    report("settings_keepout", halo > 0, f"macro halo {halo} um")
    return halo


# Outline and starting utilization, on the database of the scan netlist
def check_start(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    core_width = microns(block, core.dx())
    core_height = microns(block, core.dy())
    die_ratio = die.dx() / die.dy()
    core_ratio = core.dx() / core.dy()
    report("outline", abs(core_ratio / ASPECT - 1) <= ASPECT_TOLERANCE and abs(die_ratio / ASPECT - 1) <= ASPECT_TOLERANCE
           and same_box(box_um(block, die), FROZEN_DIE_UM) and same_box(box_um(block, core), FROZEN_CORE_UM),
           f"core {core_width:.3f} x {core_height:.3f} um ({core_ratio:.4f}:1), "
           f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um ({die_ratio:.4f}:1)")

    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_tap(master):
            area += master.getWidth() * master.getHeight()
    utilization = 100.0 * area / (core.dx() * core.dy())
    report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
           f"{utilization:.2f}% of the core, cells of the scan netlist and macros, "
           f"target {UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE} point", figure=utilization)


# Macros
def check_macros(block, halo, legal):
    core = block.getCoreArea()
    flush = FLUSH_UM * block.getDbUnitsPerMicron()
    by_master = {}
    for inst in macros(block):
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
        report("macro_orientation", inst.getOrient() not in TURNED, f"{inst.getName()} {inst.getOrient()}")

    # East: two pairs, pins facing a channel, flush with the core edges
    cache = by_master.get("fakeram7_64x256", [])
    rows = {}
    for inst in cache:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    passed = len(cache) == 4 and len(rows) == 2
    detail = []
    for y, pair in sorted(rows.items()):
        pair.sort(key=lambda inst: inst.getBBox().xMin())
        if len(pair) != 2:
            passed = False
            continue
        west, east = pair
        channel = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        passed &= west.getOrient() == "MY" and east.getOrient() == "R0"
        passed &= CACHE_CHANNEL_UM[0] <= channel <= CACHE_CHANNEL_UM[1]
        passed &= core.xMax() - east.getBBox().xMax() <= flush
        detail.append(f"pair at y {microns(block, y):.3f} channel {channel:.2f} um")
    if len(rows) == 2:
        south, north = sorted(rows)
        passed &= south - core.yMin() <= flush
        passed &= core.yMax() - max(inst.getBBox().yMax() for inst in rows[north]) <= flush
    report("macro_band_east", passed, "; ".join(detail) or f"{len(cache)} translation macros")
    east_limit = min((inst.getBBox().xMin() for inst in cache), default=core.xMax())

    # Centre: four pairs, MY beside R0, between the south and north bands
    rob = sorted(by_master.get("fakeregfile_128x64", []), key=lambda inst: inst.getBBox().xMin())
    passed = len(rob) == 8
    for west, east in zip(rob[0::2], rob[1::2]):
        passed &= west.getOrient() == "MY" and east.getOrient() == "R0"
        passed &= west.getBBox().yMin() == east.getBBox().yMin()
        passed &= west.getBBox().xMax() < east.getBBox().xMin()
    if rob:
        middle = (min(i.getBBox().yMin() for i in rob) + max(i.getBBox().yMax() for i in rob)) / 2
        passed &= core.yMin() + core.dy() / 3 <= middle <= core.yMax() - core.dy() / 3
        passed &= max(i.getBBox().xMax() for i in rob) <= east_limit
    report("macro_band_centre", passed, f"{len(rob)} reorder-buffer macros in pairs facing their channels")

    # West: ring state, flush with the west edge, pins facing east
    ring = by_master.get("fakeram7_128x64", [])
    passed = len(ring) == 1 and ring[0].getOrient() == "MY" and ring[0].getBBox().xMin() - core.xMin() <= flush
    report("macro_band_west", passed, "ring-state macro on the west edge, pins facing east")

    # Keep-outs: no row and no cell within the halo
    margin = round(halo * block.getDbUnitsPerMicron())
    intrusions = 0
    boxes = []
    for inst in macros(block):
        box = inst.getBBox()
        boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    for row in block.getRows():
        box = row.getBBox()
        for x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intrusions += 1
    for inst in block.getInsts():
        if not legal or inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intrusions += 1
    judged = "rows or cells" if legal else "rows"
    report("keepout", halo > 0 and intrusions == 0, f"{intrusions} {judged} within {halo} um of a macro")


# Pins
def expected_side(name):
    for prefix, side in PIN_SIDES:
        if name.startswith(prefix):
            return side
    return "west"


def check_pins(block):
    die = block.getDieArea()
    wrong_side = []
    wrong_layer = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong_side.append(f"{bterm.getName()} unplaced")
            continue
        box = boxes[0]
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        else:
            side = "inside"
        if side != expected_side(bterm.getName()):
            wrong_side.append(f"{bterm.getName()} on {side}")
        layer = box.getTechLayer().getName()
        if layer not in PIN_LAYERS.get(side, set()):
            wrong_layer.append(f"{bterm.getName()} on {layer}")
    report("pin_side", not wrong_side, f"{len(wrong_side)} misplaced {wrong_side[:5]}")
    report("pin_layer", not wrong_layer, f"{len(wrong_layer)} on a wrong layer {wrong_layer[:5]}")


# NoC spine reservation
def reserved_tracks(block):
    layer = block.getDataBase().getTech().findLayer(NOC_LAYER)
    grid = block.findTrackGrid(layer)
    if grid is None:
        return layer, []
    tracks = sorted(grid.getGridX())
    return layer, tracks[0::NOC_STEP]


def route_shapes_from_def(def_path, layer_name, block):
    """M7 pieces of signal routes, as x ranges, read from the DEF text."""
    tech = block.getDataBase().getTech()
    half = tech.findLayer(layer_name).getWidth() // 2
    spans = []
    in_nets = False
    layer = None
    last = None
    with open(def_path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            tokens = stripped.replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("-", ";"):
                    layer = None
                    last = None
                elif token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                elif token == "RECT" and last is not None:
                    # A patch, given relative to the point before it
                    end = tokens.index(")", index)
                    left, _, right, _ = (int(value) for value in tokens[index + 2:end])
                    if layer == layer_name:
                        spans.append((last[0] + left, last[0] + right))
                    index = end + 1
                    continue
                elif token == "(" and layer is not None:
                    end = tokens.index(")", index)
                    coords = tokens[index + 1:end]
                    x = last[0] if coords[0] == "*" else int(coords[0])
                    y = last[1] if coords[1] == "*" else int(coords[1])
                    if layer == layer_name:
                        x0 = min(x, last[0]) if last else x
                        x1 = max(x, last[0]) if last else x
                        spans.append((x0 - half, x1 + half))
                    last = (x, y)
                    index = end + 1
                    continue
                elif token == "(":
                    index = tokens.index(")", index) + 1
                    continue
                elif last is not None:
                    via = block.findVia(token) or tech.findVia(token)
                    if via is not None:
                        for box in via.getBoxes():
                            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                                spans.append((last[0] + box.xMin(), last[0] + box.xMax()))
                index += 1
    return spans


def check_noc(block, def_path):
    layer, tracks = reserved_tracks(block)
    die = block.getDieArea()
    grid_ok = bool(tracks) and tracks[0] < layer.getPitch()
    report("noc_tracks", grid_ok, f"{len(tracks)} reserved {NOC_LAYER} tracks, the first at "
           f"{microns(block, tracks[0]) if tracks else 'none'} um from the west edge")
    if not tracks:
        return
    half = layer.getWidth() // 2

    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != NOC_LAYER:
            continue
        if box.yMin() > die.yMin() or box.yMax() < die.yMax():
            continue
        start = bisect.bisect_left(tracks, box.xMin())
        for track in tracks[start:]:
            if track > box.xMax():
                break
            covered.add(track)
    missing = [microns(block, track) for track in tracks if track not in covered]
    report("noc_blockage", not missing, f"{len(missing)} reserved tracks without a full-height blockage {missing[:3]}")

    def on_reserved(x0, x1):
        start = bisect.bisect_left(tracks, x0 - half)
        return start < len(tracks) and tracks[start] - half < x1

    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, _ = box.getViaXY()
                    for via_box in via.getBoxes():
                        if via_box.getTechLayer().getName() == NOC_LAYER:
                            shapes.append((net.getName(), x + via_box.xMin(), x + via_box.xMax()))
                elif box.getTechLayer().getName() == NOC_LAYER:
                    shapes.append((net.getName(), box.xMin(), box.xMax()))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == NOC_LAYER:
                    shapes.append((bterm.getName(), box.xMin(), box.xMax()))
    for x0, x1 in route_shapes_from_def(def_path, NOC_LAYER, block):
        shapes.append(("route", x0, x1))
    for inst in macros(block):
        for obstruction in inst.getMaster().getObstructions():
            if obstruction.getTechLayer().getName() == NOC_LAYER:
                box = inst.getBBox()
                shapes.append((inst.getName(), box.xMin(), box.xMax()))
    hits = [f"{name} at {microns(block, x0):.3f}" for name, x0, x1 in shapes if on_reserved(x0, x1)]
    report("noc_shapes", not hits, f"{len(shapes)} {NOC_LAYER} shapes, {len(hits)} on a reserved track {hits[:5]}")


# Scan chains
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None


def is_register(inst):
    return re.match(r"^(SDF|DFF|ASYNC_DFF)", inst.getMaster().getName()) is not None


def clock_root(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        cell = driver.getInst()
        name = cell.getMaster().getName()
        if name.startswith("ICG"):
            iterm = cell.findITerm("CLK")
        elif is_buffer(cell):
            iterm = cell.findITerm("A")
        else:
            return None
    return None


def loads_through_buffers(net):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        found.extend(("port", bterm.getName()) for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and is_register(inst):
                found.append(("flop", inst))
            elif is_buffer(inst):
                output = inst.findITerm("Y")
                if output is not None:
                    pending.append(output.getNet())
    return found


def fed_across(inst, domain):
    pending = [inst.findITerm("D").getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if net.getBTerms() or len(seen) > 5000:
            return True
        driver = driver_of(net)
        if driver is None:
            continue
        source = driver.getInst()
        if is_register(source):
            if clock_root(source) != domain:
                return True
        elif not source.getMaster().isBlock():
            pending.extend(iterm.getNet() for iterm in source.getITerms() if iterm.isInputSignal())
    return False


def check_scan(block):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    chained = set()
    faults = []
    lengths = []
    for chain in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None or scan_in.getNet() is None:
            faults.append(f"chain {chain} has no scan input")
            continue
        reached = [item for item in loads_through_buffers(scan_in.getNet()) if item[0] == "flop"]
        members = []
        domains = set()
        ports = []
        while len(reached) == 1:
            flop = reached[0][1]
            if flop.getId() in chained:
                faults.append(f"chain {chain} meets {flop.getName()} again")
                break
            chained.add(flop.getId())
            members.append(flop)
            domains.add(clock_root(flop))
            output = flop.findITerm("QN").getNet()
            found = loads_through_buffers(output) if output is not None else []
            reached = [item for item in found if item[0] == "flop"]
            ports = [item[1] for item in found if item[0] == "port"]
        if len(reached) > 1:
            faults.append(f"chain {chain} forks after {members[-1].getName() if members else 'its input'}")
            continue
        if not members or f"scan_out[{chain}]" not in ports:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
            continue
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {chain} crosses clock domains {sorted(map(str, domains))}")
        if fed_across(members[-1], next(iter(domains))):
            faults.append(f"chain {chain} ends on {members[-1].getName()}, whose data comes from another domain or a port")
        lengths.append(len(members))
    unchained = len(scan_flops) - len(chained)
    if unchained:
        faults.append(f"{unchained} scan flops are in no chain")
    detail = f"{len(lengths)} chains, lengths {min(lengths, default=0)} to {max(lengths, default=0)}"
    report("scan_chains", not faults, detail + ("; " + "; ".join(faults[:5]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF of the floorplan with the scan netlist")
    parser.add_argument("--placed", required=True, help="DEF of the placed, stitched design")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so only rows are held to the keep-outs")
    args = parser.parse_args()

    halo = check_settings(read_settings(args.settings))
    _, start = load(args.tech_lef, args.lef, args.start)
    check_start(start)
    _, placed = load(args.tech_lef, args.lef, args.placed)
    check_macros(placed, halo, not args.global_placement)
    check_pins(placed)
    check_noc(placed, args.placed)
    check_scan(placed)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed, {len(waived)} waived")
    return 1 if failed else 0


# A check that cannot finish fails, with its own exit status


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("FAIL run: the check could not complete")
        status = 2
    # OpenROAD's Python reports SystemExit as an error, whatever its code
    sys.stdout.flush()
    os._exit(status)
