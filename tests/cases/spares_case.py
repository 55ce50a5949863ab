#!/usr/bin/env python3
"""Small routed layout with spare and revision cells, with its spare table and power table."""

import argparse
from pathlib import Path

UNITS = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
ORIGIN = 1080
ROWS = 100

# Width in um, input pins and output pins, from the ASAP7 cell LEFs
CELLS = {
    "SDFHx1_ASAP7_75t_R": (1.35, ["CLK", "D", "SE", "SI"], ["QN"]),
    "INVx1_ASAP7_75t_R": (0.162, ["A"], ["Y"]),
    "BUFx2_ASAP7_75t_R": (0.27, ["A"], ["Y"]),
    "AO32x1_ASAP7_75t_R": (0.432, ["A1", "A2", "A3", "B1", "B2"], ["Y"]),
    "OA332x1_ASAP7_75t_R": (0.594, ["A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2"], ["Y"]),
    "AO21x1_ASAP7_75t_R": (0.324, ["A1", "A2", "B"], ["Y"]),
    "AND2x2_ASAP7_75t_R": (0.324, ["A", "B"], ["Y"]),
    "OAI22x1_ASAP7_75t_R": (0.54, ["A1", "A2", "B1", "B2"], ["Y"]),
    "NAND2xp5_ASAP7_75t_R": (0.216, ["A", "B"], ["Y"]),
    "TIELOx1_ASAP7_75t_R": (0.162, [], ["L"]),
    "TIEHIx1_ASAP7_75t_R": (0.162, [], ["H"]),
    "TAPCELL_ASAP7_75t_R": (0.108, [], []),
    "FILLER_ASAP7_75t_R": (0.108, [], []),
}

GROUP = [
    ("flop", "SDFHx1_ASAP7_75t_R"),
    ("flop", "SDFHx1_ASAP7_75t_R"),
    ("inverter", "INVx1_ASAP7_75t_R"),
    ("inverter", "INVx1_ASAP7_75t_R"),
    ("buffer", "BUFx2_ASAP7_75t_R"),
    ("logic", "AO32x1_ASAP7_75t_R"),
    ("logic", "OA332x1_ASAP7_75t_R"),
    ("logic", "AO21x1_ASAP7_75t_R"),
]
TIE = "TIELOx1_ASAP7_75t_R"
TIE_FANOUT = 16
FLOP_UNTIED = {"CLK", "SE", "SI"}
GROUP_SITES = [("grid", 17.0, 50), ("grid", 50.0, 50), ("u_regs", 83.0, 50)]
LOGIC = ["SDFHx1_ASAP7_75t_R", "AO32x1_ASAP7_75t_R", "AO32x1_ASAP7_75t_R", "AO32x1_ASAP7_75t_R",
         "OA332x1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R",
         "OAI22x1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R"]
REVISION = 0x01
REVISION_ROW = 10
REVISION_X_UM = 40.0

# Planted faults of the bad variant
# The rows run on to 150 um, past the reach of the last group, and half the
# logic leaves the spares above 3% of the cell area. One spare stands 10 um
# off its table place, one spare output feeds a logic cell, and one spare
# flop has no power row. Of the other spare flops, one is clocked through an
# AND gate on a net named like a clock-tree leaf, one has its scan enable
# tied, one heads its chain with its scan input tied, one drives a logic
# input beside its chain, and one shifts into itself outside every chain.
CLEAN = {"row_um": 100.0, "logic_copies": 160, "moved": None, "output_on_net": None, "no_power": None,
         "clock_gated": None, "enable_tied": None, "scan_in_tied": None, "output_loaded": None, "unchained": None}
VARIANTS = {
    "clean": CLEAN,
    "bad": {**CLEAN, "row_um": 150.0, "logic_copies": 80, "moved": ("spare_002_07", 10.0),
            "output_on_net": "spare_001_05", "no_power": "spare_000_00",
            "clock_gated": "spare_002_01", "enable_tied": "spare_000_01", "scan_in_tied": "spare_002_00",
            "output_loaded": "spare_001_00", "unchained": "spare_001_01"},
}
PORTS = [("clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"), ("scan_in[1]", "INPUT"),
         ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT")]


def dbu(um):
    return round(um * UNITS)


def width_of(master):
    return dbu(CELLS[master][0])


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Rows:
    def __init__(self, sites):
        self.sites = sites
        self.taken = {row: [] for row in range(ROWS)}

    def y(self, row):
        return ORIGIN + row * ROW_HEIGHT

    def orient(self, row):
        return "FS" if row % 2 == 0 else "N"

    def snap(self, x):
        return ORIGIN + round((x - ORIGIN) / SITE_WIDTH) * SITE_WIDTH

    def take(self, row, x, width):
        self.taken[row].append((x, x + width))

    def free(self, row, x, width):
        return all(x + width <= start or x >= end for start, end in self.taken[row])

    def pack(self, width, cursor):
        row, x = cursor
        end = ORIGIN + self.sites * SITE_WIDTH
        while row < ROWS:
            while x + width <= end:
                if self.free(row, x, width):
                    self.take(row, x, width)
                    return (row, x), (row, x + width)
                x += SITE_WIDTH
            row, x = row + 1, ORIGIN
        raise SystemExit("the rows are full")


def build(variant):
    settings = VARIANTS[variant]
    sites = dbu(settings["row_um"]) // SITE_WIDTH
    rows = Rows(sites)
    components = []
    nets = {}
    pin_net = {}
    table = []

    def place(name, master, row, x, status="FIXED"):
        components.append((name, master, status, x, rows.y(row), rows.orient(row)))

    def connect(net, instance, pin):
        nets.setdefault(net, []).append((instance, pin))
        pin_net[instance, pin] = net

    # Tap cells at the start of every row
    for row in range(ROWS):
        place(f"TAP_{row}", "TAPCELL_ASAP7_75t_R", row, ORIGIN)
        rows.take(row, ORIGIN, width_of("TAPCELL_ASAP7_75t_R"))

    # Spare groups
    def tied_pins(role, master):
        return [pin for pin in CELLS[master][1] if role != "flop" or pin not in FLOP_UNTIED]

    inputs_per_group = sum(len(tied_pins(role, master)) for role, master in GROUP)
    ties = (inputs_per_group + TIE_FANOUT - 1) // TIE_FANOUT
    group_width = sum(width_of(master) for _, master in GROUP) + ties * width_of(TIE)
    spare_flops = []
    for group, (region, centre_um, row) in enumerate(GROUP_SITES):
        prefix = f"spare_{group:03d}"
        x = rows.snap(ORIGIN + dbu(centre_um) - group_width // 2)
        rows.take(row, x, group_width)
        cells = [(f"{prefix}_{index:02d}", role, master) for index, (role, master) in enumerate(GROUP)]
        cells += [(f"{prefix}_tie{index}", "tie", TIE) for index in range(ties)]
        for index in range(ties):
            connect(f"{prefix}_tie{index}_net", f"{prefix}_tie{index}", "L")
        load = 0
        for name, role, master in cells:
            table.append([prefix, name, master, role, region, f"{x / UNITS:.3f}", f"{rows.y(row) / UNITS:.3f}"])
            placed_x = x
            if settings["moved"] and settings["moved"][0] == name:
                placed_x = rows.snap(x + dbu(settings["moved"][1]))
                rows.take(row, placed_x, width_of(master))
            place(name, master, row, placed_x)
            if role != "tie":
                for pin in tied_pins(role, master):
                    connect(f"{prefix}_tie{load // TIE_FANOUT}_net", name, pin)
                    load += 1
            if role == "flop":
                spare_flops.append(name)
            x += width_of(master)

    # Revision cells, one pair a bit
    x = rows.snap(ORIGIN + dbu(REVISION_X_UM))
    revision = []
    for bit in range(8):
        for side, master in (("high", "TIEHIx1_ASAP7_75t_R"), ("low", "TIELOx1_ASAP7_75t_R")):
            name = f"u_apb.u_revision.g_bit[{bit}].u_{side}"
            place(name, master, REVISION_ROW, x)
            rows.take(REVISION_ROW, x, width_of(master))
            revision.append((bit, side, name, CELLS[master][2][0]))
            x += width_of(master)

    # Logic, packed row by row
    cursor = (0, ORIGIN)
    logic = []
    for copy in range(settings["logic_copies"]):
        for index, master in enumerate(LOGIC):
            name = f"u_core.cell_{copy}_{index}"
            (row, x), cursor = rows.pack(width_of(master), cursor)
            place(name, master, row, x, "PLACED")
            logic.append((name, master))
    flops = [name for name, master in logic if master.startswith("SDF")]
    for bit, side, name, pin in revision:
        if (REVISION >> bit & 1) == (side == "high"):
            connect(f"u_apb.version[{bit}]", name, pin)
            connect(f"u_apb.version[{bit}]", flops[bit], "D")
    for index in range(0, 40, 2):
        (driver, driver_master), (load, load_master) = logic[index], logic[index + 1]
        connect(f"u_core.n{index}", driver, CELLS[driver_master][2][0])
        connect(f"u_core.n{index}", load, CELLS[load_master][1][0])
    if settings["output_on_net"]:
        connect("u_core.late_fix", settings["output_on_net"], "Y")
        connect("u_core.late_fix", logic[41][0], CELLS[logic[41][1]][1][-1])

    def insert(name, master, source, net):
        (row, x), _ = rows.pack(width_of(master), (0, ORIGIN))
        place(name, master, row, x, "PLACED")
        connect(source, name, "A")
        connect(net, name, "Y")

    # Clock tree and scan enable
    connect("clk", "PIN", "clk")
    insert("clkbuf_0_clk", "BUFx2_ASAP7_75t_R", "clk", "clknet_0_clk")
    for leaf in range(2):
        insert(f"clkbuf_leaf_{leaf}_clk", "BUFx2_ASAP7_75t_R", "clknet_0_clk", f"clknet_leaf_{leaf}_clk")
    connect("scan_en", "PIN", "scan_en")
    insert("input1", "BUFx2_ASAP7_75t_R", "scan_en", "net1")
    for index, name in enumerate(flops + spare_flops):
        connect(f"clknet_leaf_{index % 2}_clk", name, "CLK")
        connect("net1", name, "SE")
    if settings["clock_gated"]:
        name = settings["clock_gated"]
        nets[pin_net[name, "CLK"]].remove((name, "CLK"))
        insert("u_core.spare_clock_gate", "AND2x2_ASAP7_75t_R", "clknet_0_clk", "clknet_leaf_2_clk")
        connect("clknet_leaf_2_clk", name, "CLK")
    if settings["enable_tied"]:
        name = settings["enable_tied"]
        nets["net1"].remove((name, "SE"))
        connect(f"{name.rsplit('_', 1)[0]}_tie0_net", name, "SE")

    # Scan chains, with an inverter and a buffer between two members and a
    # buffer on the first chain's scan-out port
    half = len(flops) // 2
    chains = [spare_flops[0:2] + flops[:half] + spare_flops[2:4], spare_flops[4:5] + flops[half:] + spare_flops[5:6]]
    between = {spare_flops[0]: "INVx1_ASAP7_75t_R", spare_flops[1]: "BUFx2_ASAP7_75t_R"}
    if settings["unchained"]:
        name = settings["unchained"]
        chains = [[member for member in chain if member != name] for chain in chains]
        connect(f"{name}_scan_out", name, "QN")
        connect(f"{name}_scan_out", name, "SI")
    for chain, members in enumerate(chains):
        source = f"scan_in[{chain}]"
        connect(source, "PIN", source)
        for member in members:
            if member == settings["scan_in_tied"]:
                connect(f"{member.rsplit('_', 1)[0]}_tie0_net", member, "SI")
            else:
                connect(source, member, "SI")
            source = pin_net.get((member, "QN")) or f"{member}_scan_out"
            if (member, "QN") not in pin_net:
                connect(source, member, "QN")
            if member in between:
                insert(f"u_core.scan_{chain}_{member}", between[member], source, f"{member}_scan_next")
                source = f"{member}_scan_next"
        if chain == 0:
            insert(f"scan_out_buffer_{chain}", "BUFx2_ASAP7_75t_R", source, f"scan_out[{chain}]")
            connect(f"scan_out[{chain}]", "PIN", f"scan_out[{chain}]")
        else:
            connect(source, "PIN", f"scan_out[{chain}]")
    if settings["output_loaded"]:
        connect(pin_net[settings["output_loaded"], "QN"], logic[43][0], CELLS[logic[43][1]][1][0])

    # Filler at the end of the first rows
    for row in range(10):
        x = ORIGIN + (sites - 2) * SITE_WIDTH
        if rows.free(row, x, width_of("FILLER_ASAP7_75t_R")):
            place(f"FILLER_{row}_{sites - 2}", "FILLER_ASAP7_75t_R", row, x, "PLACED")
    return sites, components, list(nets.items()), table


def write_def(path, command, sites, components, nets):
    die_x = ORIGIN * 2 + sites * SITE_WIDTH
    die_y = ORIGIN * 2 + ROWS * ROW_HEIGHT
    lines = [
        f"# Generated by tests/cases/spares_case.py {command}, not to be edited",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN txg ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {die_x} {die_y} ) ;",
    ]
    for row in range(ROWS):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {ORIGIN} {ORIGIN + row * ROW_HEIGHT} {orient} "
                     f"DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, status, x, y, orient in components:
        source = " + SOURCE DIST" if master.startswith(("TAPCELL", "FILLER")) else ""
        lines.append(f"    - {escape(name)} {master}{source} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for index, (name, direction) in enumerate(PORTS):
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT",
                  "        + LAYER M4 ( -12 0 ) ( 12 24 )",
                  f"        + PLACED ( 0 {die_y // 2 + index * 1080} ) E ;"]
    lines += ["END PINS",
              "SPECIALNETS 2 ;",
              "    - VDD ( * VDD ) + USE POWER ;",
              "    - VSS ( * VSS ) + USE GROUND ;",
              "END SPECIALNETS",
              f"NETS {len(nets)} ;"]
    for name, pins in nets:
        connections = " ".join(f"( {escape(instance)} {pin} )" for instance, pin in pins)
        lines.append(f"    - {escape(name)} {connections} + USE SIGNAL")
        lines.append(f"      + ROUTED M2 ( {ORIGIN} {ORIGIN + 135} ) ( {ORIGIN + 540} * )")
        lines.append(f"      NEW M1 ( {ORIGIN + 540} {ORIGIN + 135} ) VIA12 ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_table(path, command, table):
    lines = [f"# Generated by tests/cases/spares_case.py {command}, not to be edited",
             "\t".join(["group", "instance", "master", "role", "region", "x_um", "y_um"])]
    lines += ["\t".join(row) for row in table]
    path.write_text("\n".join(lines) + "\n")


def write_power(path, command, components, missing):
    # Leakage in proportion to width, and a flat activity for the logic
    lines = [f"# Generated by tests/cases/spares_case.py {command}, not to be edited",
             "\t".join(["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])]
    for name, master, _, _, _, _ in components:
        if name == missing:
            continue
        leakage = CELLS[master][0] * 1e-9
        active = 2e-7 if name.startswith("u_core.") else 0.0
        internal = active * 0.6
        switching = active * 0.4
        lines.append(f"{name}\t{master}\t{internal:.6e}\t{switching:.6e}\t{leakage:.6e}\t{internal + switching + leakage:.6e}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=sorted(VARIANTS), required=True)
    parser.add_argument("--out", required=True, help="path and stem of the files written")
    args = parser.parse_args()

    stem = Path(args.out)
    stem.parent.mkdir(parents=True, exist_ok=True)
    command = f"--variant {args.variant} --out {args.out}"
    sites, components, nets, table = build(args.variant)
    write_def(stem.with_name(stem.name + ".def"), command, sites, components, nets)
    write_table(stem.with_name(stem.name + ".tsv"), command, table)
    write_power(stem.with_name(stem.name + "_power.tsv"), command, components, VARIANTS[args.variant]["no_power"])


if __name__ == "__main__":
    main()
