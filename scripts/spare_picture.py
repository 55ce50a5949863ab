#!/usr/bin/env python3
"""Placement picture of a layout with its spare and revision cells marked.

Reads the cell and macro LEFs for the masters' sizes, the DEF's die area and
components, and optionally the ECO's map of taken spares (a TSV with a
'spare' column). Writes an RGB PNG, north up, with
  - the die in dark grey and the standard cells in mid grey (fill, tap and
    decap cells left out),
  - the macros in blue,
  - the spare cells in yellow, each at least three pixels tall,
  - the spares that the map lists in red, marked by a square,
  - the revision cells in cyan, marked by a square.
Any component line that cannot be read, a master without a size, a layout
without spares, or a mapped spare that is not in the layout stops the script
with status 1.
"""
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REVISION_PREFIX = "u_apb.u_revision."
PLACED = {"PLACED", "FIXED", "COVER"}
SWAPPED = {"E", "W", "FE", "FW"}

BACKGROUND = (0, 0, 0)
DIE = (40, 40, 40)
CELL = (105, 105, 105)
MACRO = (60, 100, 160)
MACRO_EDGE = (140, 180, 230)
SPARE = (245, 205, 0)
TAKEN = (235, 30, 30)
REVISION = (0, 225, 225)


class PictureError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise PictureError(f"no LEF {path}")
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                if len(words) < 4 or words[2] != "BY":
                    raise PictureError(f"{path}: SIZE of {macro} not read: {line.strip()}")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        raise PictureError("no master size in the LEFs")
    return sizes


def read_def(path):
    if not Path(path).is_file():
        raise PictureError(f"no DEF {path}")
    units = None
    die = None
    components = []
    declared = None
    section = False
    pending = ""
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not section:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise PictureError(f"{path}:{number}: DIEAREA not read")
                die = numbers
            elif words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                section = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        text, pending = pending, ""
        parts = text.split()
        if len(parts) < 4 or parts[0] != "-":
            raise PictureError(f"{path}:{number}: component not read: {text.strip()[:100]}")
        name = parts[1].replace("\\", "")
        master = parts[2]
        place = None
        for index, word in enumerate(parts):
            if word in PLACED:
                if parts[index + 1] != "(" or parts[index + 4] != ")":
                    raise PictureError(f"{path}:{number}: placement of {name} not read")
                place = (int(parts[index + 2]), int(parts[index + 3]), parts[index + 5])
                break
        components.append((name, master, place))
    else:
        raise PictureError(f"{path}: no END COMPONENTS")
    if units is None or die is None or declared is None:
        raise PictureError(f"{path}: UNITS, DIEAREA or COMPONENTS missing")
    if declared != len(components):
        raise PictureError(f"{path}: {len(components)} components read, {declared} declared")
    return units, die, components


def read_taken(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "spare" not in rows[0]:
        raise PictureError(f"{path}: no 'spare' column")
    return {row["spare"] for row in rows}


class Canvas:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def box(self, x0, y0, x1, y1, colour):
        x0 = max(0, min(self.width, x0))
        x1 = max(0, min(self.width, x1))
        y0 = max(0, min(self.height, y0))
        y1 = max(0, min(self.height, y1))
        if x1 <= x0 or y1 <= y0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(run)] = run

    def frame(self, x0, y0, x1, y1, colour, thick=1):
        self.box(x0, y0, x1, y0 + thick, colour)
        self.box(x0, y1 - thick, x1, y1, colour)
        self.box(x0, y0, x0 + thick, y1, colour)
        self.box(x1 - thick, y0, x1, y1, colour)

    def write(self, path, note):
        rows = bytearray()
        stride = self.width * 3
        for y in range(self.height):
            rows.append(0)
            rows += self.pixels[y * stride:(y + 1) * stride]

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", b"Comment\0" + note.encode()) \
            + chunk(b"IDAT", zlib.compress(bytes(rows), 9)) + chunk(b"IEND", b"")
        Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, repeated")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--taken", help="TSV of the spares that a change took (column 'spare')")
    parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
    parser.add_argument("--note", default="", help="text for the PNG's Comment chunk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, components = read_def(args.def_path)
    taken = read_taken(args.taken) if args.taken else set()

    die_w = die[2] - die[0]
    die_h = die[3] - die[1]
    scale = args.width / die_w
    height = round(die_h * scale)
    canvas = Canvas(args.width, height, BACKGROUND)
    canvas.box(0, 0, args.width, height, DIE)

    def pixels(x, y, w, h):
        x0 = int((x - die[0]) * scale)
        x1 = max(x0 + 1, int((x + w - die[0]) * scale))
        y1 = height - int((y - die[1]) * scale)
        y0 = min(y1 - 1, height - int((y + h - die[1]) * scale))
        return x0, y0, x1, y1

    names = set()
    spares = []
    revisions = []
    macros = []
    cells = 0
    for name, master, place in components:
        names.add(name)
        if FILL.match(master):
            continue
        if master not in sizes:
            raise PictureError(f"no LEF size for master {master} of {name}")
        if place is None:
            raise PictureError(f"{name} is not placed")
        w, h = sizes[master]
        if place[2] in SWAPPED:
            w, h = h, w
        box = pixels(place[0], place[1], w * units, h * units)
        if name.startswith("spare_"):
            spares.append((name, box))
        elif name.startswith(REVISION_PREFIX):
            revisions.append(box)
        elif w * h > 50:
            macros.append(box)
        else:
            canvas.box(*box, CELL)
            cells += 1
    if not spares:
        raise PictureError("no spare cell (spare_*) in the layout")
    missing = sorted(taken - names)
    if missing:
        raise PictureError(f"{len(missing)} mapped spares not in the layout: {' '.join(missing[:10])}")
    for box in macros:
        canvas.box(*box, MACRO)
        canvas.frame(*box, MACRO_EDGE, 2)
    for name, (x0, y0, x1, y1) in spares:
        middle = (y0 + y1) // 2
        canvas.box(x0, min(y0, middle - 1), x1, max(y1, middle + 2), SPARE)
    for box in revisions:
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        canvas.box(x - 3, y - 3, x + 4, y + 4, REVISION)
    for name, (x0, y0, x1, y1) in spares:
        if name in taken:
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            canvas.frame(x - 5, y - 5, x + 6, y + 6, TAKEN, 2)
            canvas.box(x0, y0 - 1, x1, y1 + 1, TAKEN)
    canvas.write(args.out, args.note)
    print(f"{args.out}: {args.width} x {height} px, {cells} standard cells, {len(macros)} macros, "
          f"{len(spares)} spare cells, {len(taken)} taken, {len(revisions)} revision cells")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError, ValueError, IndexError) as error:
        print(f"spare_picture: {error}", file=sys.stderr)
        sys.exit(1)
