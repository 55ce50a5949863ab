#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF, against the specification's limit."""

import argparse
import re
import sys

# Physical-only cells, which the count leaves out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "wand", "wor"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", re.S)


class ParseError(Exception):
    pass


def verilog_masters(text):
    """Cell names of every instance in a flat netlist of one module."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) != 1:
        raise ParseError(f"expected one flat module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1 : text.rindex("endmodule")]
    masters = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ParseError(f"unparsed statement: {statement[:80]}")
        masters.append(match.group(1))
    return masters


def def_masters(text):
    """Cell names of every component in a DEF."""
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ParseError("no COMPONENTS section")
    declared = int(match.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != declared:
        raise ParseError(f"COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit-pct", type=float, default=25.0, help="largest SLVT share of standard cells")
    args = parser.parse_args()

    try:
        with open(args.design) as file:
            text = file.read()
        masters = def_masters(text) if args.design.endswith(".def") else verilog_masters(text)
    except (OSError, ParseError) as error:
        print(f"FAIL slvt: cannot read {args.design}: {error}")
        return 1

    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macros = 0
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
        elif MACRO.match(master):
            macros += 1
        else:
            match = FLAVOUR.search(master)
            if not match:
                print(f"FAIL slvt: {master} is of no known flavour")
                return 1
            counts[FLAVOURS[match.group(1)]] += 1

    standard = sum(counts.values())
    if standard == 0:
        print(f"FAIL slvt: {args.design} has no standard cells")
        return 1
    share = 100.0 * counts["SLVT"] / standard
    print(f"{args.design}: {standard} standard cells, {macros} macros, {physical} taps and fill left out")
    for name, count in counts.items():
        print(f"  {name:5} {count:8d} {100.0 * count / standard:6.2f}%")
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} slvt {share:.2f}% of standard cells, limit {args.limit_pct:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
