#!/usr/bin/env python3
"""Writes the IR check's small case: a 100 um block with txg's grid layers and bump rule, whole and with M8 straps taken out."""

import argparse
import os

DBU = 1000
DIE = 100.0

# Cells fill a 20 um square at the centre
REGION = (40.5, 40.5, 60.5, 60.48)
ROW = 0.27
CELL_PITCH = 1.08
CELL_MW = 0.0025
CLOCK_MW = 0.05

# Straps of each rail: layer, width, first centre of VDD, VSS offset, pitch
M5 = (0.12, 40.54, 1.08, 2.16)
M6 = (0.288, 40.54, 1.08, 4.32)
M7 = (0.032, 40.6, 0.768, 1.536)
TOP = (2.0, 19.375, 3.125, 6.25)

# M7 reaches this far beyond the cells, to the next M8 straps. The cut case
# loses the M8 straps over the cells, as if taken out to finish signal
# routing, so the current runs along M7 to them.
M7_REACH = 7.0


def units(value):
    return int(round(value * DBU))


def centres(spec, net, low, high):
    width, first, offset, pitch = spec
    start = first + (offset if net == "VSS" else 0.0)
    while start - pitch >= low:
        start -= pitch
    positions = []
    value = start
    while value <= high:
        if value >= low:
            positions.append(round(value, 4))
        value += pitch
    return positions


def vias():
    tie_cuts = int((REGION[2] - REGION[0]) / 0.036)
    return [
        f"    - rail_tie + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 {tie_cuts}  ;",
        "    - stack_23 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -9 -50 ) ( 9 50 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;",
        "    - stack_34 + RECT M3 ( -9 -50 ) ( 9 50 ) + RECT M4 ( -50 -12 ) ( 50 12 ) + RECT V3 ( -9 -12 ) ( 9 12 ) ;",
        "    - stack_45 + RECT M4 ( -50 -12 ) ( 50 12 ) + RECT M5 ( -60 -50 ) ( 60 50 ) + RECT V4 ( -12 -12 ) ( 12 12 ) ;",
        "    - strap_56 + VIARULE M6_M5 + CUTSIZE 24 32  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 0 0 0 0  + ROWCOL 1 2  ;",
        "    - strap_67 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 48 48  + ENCLOSURE 0 0 0 0  + ROWCOL 3 1  ;",
        "    - strap_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 48 48  + ENCLOSURE 0 0 0 0  + ROWCOL 25 1  ;",
        "    - strap_89 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 0 0 0  + ROWCOL 17 18  ;",
    ]


def special_net(net, cut):
    x_low, y_low, x_high, y_high = REGION
    lines = []

    def wire(layer, width, x1, y1, x2, y2, shape="STRIPE"):
        lines.append(f"      NEW {layer} {units(width)} + SHAPE {shape} ( {units(x1)} {units(y1)} ) ( {units(x2)} {units(y2)} )")

    def via(layer, x, y, name):
        lines.append(f"      NEW {layer} 0 + SHAPE STRIPE ( {units(x)} {units(y)} ) {name}")

    # Rails on the row boundaries, VSS on the even ones
    rails = []
    boundary = 0
    y = y_low
    while y <= y_high + 1e-6:
        if (boundary % 2 == 0) == (net == "VSS"):
            rails.append(round(y, 4))
        boundary += 1
        y += ROW
    for rail in rails:
        wire("M1", 0.018, x_low, rail, x_high, rail, "FOLLOWPIN")
        wire("M2", 0.018, x_low, rail, x_high, rail, "FOLLOWPIN")
        via("M1", (x_low + x_high) / 2, rail, "rail_tie")

    # M5 to M7 over the cells
    m5 = centres(M5, net, x_low, x_high)
    m6 = centres(M6, net, y_low, y_high)
    m7 = centres(M7, net, x_low, x_high)
    for x in m5:
        wire("M5", M5[0], x, y_low, x, y_high)
        for rail in rails:
            via("M2", x, rail, "stack_23")
            via("M3", x, rail, "stack_34")
            via("M4", x, rail, "stack_45")
    for y in m6:
        wire("M6", M6[0], x_low, y, x_high, y)
        for x in m5:
            via("M5", x, y, "strap_56")
        for x in m7:
            via("M6", x, y, "strap_67")
    for x in m7:
        wire("M7", M7[0], x, y_low - M7_REACH, x, y_high + M7_REACH)

    # M8 and M9 over the whole block
    m8 = [y for y in centres(TOP, net, 0.0, DIE) if not (cut and y_low < y < y_high)]
    m9 = centres(TOP, net, 0.0, DIE)
    for y in m8:
        wire("M8", TOP[0], 0.0, y, DIE, y)
        for x in m7:
            if y_low - M7_REACH <= y <= y_high + M7_REACH:
                via("M7", x, y, "strap_78")
        for x in m9:
            via("M8", x, y, "strap_89")
    for x in m9:
        wire("M9", TOP[0], x, 0.0, x, DIE)

    lines[0] = lines[0].replace("      NEW", "      + ROUTED", 1)
    use = "POWER" if net == "VDD" else "GROUND"
    return [f"    - {net} ( * {net} ) + USE {use}"] + lines[:-1] + [lines[-1] + " ;"]


def cells():
    x_low, y_low, x_high, y_high = REGION
    placed = []
    row = 0
    y = y_low
    while y + ROW <= y_high + 1e-6:
        orient = "N" if row % 2 == 0 else "FS"
        x = x_low
        column = 0
        while x + 0.162 <= x_high:
            placed.append((f"load_{row}_{column}", "INVx1_ASAP7_75t_R", x, y, orient))
            x += CELL_PITCH
            column += 1
        row += 1
        y += ROW
    placed.append(("clock_buffer", "BUFx2_ASAP7_75t_R", 50.0 + CELL_PITCH / 2, y_low + 10 * ROW, "N"))
    return placed


def write_def(path, cut):
    placed = cells()
    lines = [
        "# Written by tests/cases/ir_grid/make_case.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN ir_case ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {units(DIE)} {units(DIE)} ) ;",
        f"VIAS {len(vias())} ;",
        *vias(),
        "END VIAS",
        f"COMPONENTS {len(placed)} ;",
        *[f"    - {name} {master} + PLACED ( {units(x)} {units(y)} ) {orient} ;" for name, master, x, y, orient in placed],
        "END COMPONENTS",
        "PINS 1 ;",
        "    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;",
        "END PINS",
        "SPECIALNETS 2 ;",
        *special_net("VDD", cut),
        *special_net("VSS", cut),
        "END SPECIALNETS",
        "NETS 2 ;",
        "    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;",
        "    - clock_leaf ( clock_buffer Y ) + USE CLOCK ;",
        "END NETS",
        "END DESIGN",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_power(path):
    with open(path, "w") as handle:
        handle.write("# Written by tests/cases/ir_grid/make_case.py\n")
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, master, *_ in cells():
            watts = (CLOCK_MW if name == "clock_buffer" else CELL_MW) / 1000.0
            handle.write(f"{name}\t{master}\t0\t{watts:.9f}\t0\t{watts:.9f}\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    write_def(os.path.join(arguments.out, "block.def"), cut=False)
    write_def(os.path.join(arguments.out, "block_cut.def"), cut=True)
    write_power(os.path.join(arguments.out, "power.tsv"))
