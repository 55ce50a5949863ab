#!/usr/bin/env python3
"""Port slacks of the Liberty timing model against the flat routed block and sign-off."""

import argparse
import csv
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
SIDES = {"setup": "max", "hold": "min"}
CORNER_ORDER = ("SS", "TT", "FF")
PORT_COLUMNS = ("corner", "port", "direction", "side", "check", "clock", "slack_ps", "port_clock_ps",
                "register_clock_ps", "external_ps", "pessimism_ps", "data_pin", "reference_pin",
                "reference_early_ps", "reference_late_ps")
NUMBERS = ("slack_ps", "port_clock_ps", "register_clock_ps", "external_ps", "pessimism_ps",
           "reference_early_ps", "reference_late_ps")


class CompareError(Exception):
    pass


def read_port_table(path):
    """Rows of a flat or model port table, keyed by (corner, port, check)."""
    rows = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise CompareError(f"{path} is empty")
        if tuple(header) != PORT_COLUMNS:
            raise CompareError(f"{path}: unexpected header {header}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(PORT_COLUMNS):
                raise CompareError(f"{path}:{number}: {len(fields)} fields, not {len(PORT_COLUMNS)}")
            row = dict(zip(PORT_COLUMNS, fields))
            if row["check"] not in CHECKS or row["side"] != SIDES[row["check"]]:
                raise CompareError(f"{path}:{number}: check '{row['check']}' on side '{row['side']}'")
            if row["direction"] not in ("input", "output"):
                raise CompareError(f"{path}:{number}: direction '{row['direction']}'")
            try:
                for name in NUMBERS:
                    row[name] = float(row[name])
            except ValueError as error:
                raise CompareError(f"{path}:{number}: {error}") from None
            key = (row["corner"], row["port"], row["check"])
            if key in rows:
                raise CompareError(f"{path}:{number}: {key} given twice")
            rows[key] = row
    if not rows:
        raise CompareError(f"{path} has no rows")
    return rows


def read_signoff(path):
    """Sign-off's worst path at every endpoint, and its reference pins."""
    slacks = []
    references = {}
    with open(path, newline="") as file:
        for number, line in enumerate(file, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") \
                        or not fields[2] or not fields[5] or not fields[6]:
                    raise CompareError(f"{path}:{number}: slack row not understood: {line.strip()}")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    raise CompareError(f"{path}:{number}: slack '{fields[4]}' is not a number") from None
                slacks.append((fields[2], slack, fields[5], fields[6]))
            elif fields[0] == "reference":
                if len(fields) != 4:
                    raise CompareError(f"{path}:{number}: reference row not understood: {line.strip()}")
                try:
                    references[fields[1]] = (fields[2], float(fields[3]) * 1000.0)
                except ValueError:
                    raise CompareError(f"{path}:{number}: latency '{fields[3]}' is not a number") from None
    if not slacks:
        raise CompareError(f"{path} has no slack rows")
    return slacks, references


def signoff_slack(slacks, port, direction, check, data_pin):
    """Sign-off's slack at a port, or a lower bound and a note where no worst path starts there."""
    if direction == "output":
        found = [slack for kind, slack, endpoint, _ in slacks if kind == f"output {check}" and endpoint == port]
        if len(found) > 1:
            raise CompareError(f"{len(found)} rows of output {check} at {port}")
        return (found[0], None) if found else (None, None)
    found = [slack for kind, slack, _, startpoint in slacks if kind == check and startpoint == port]
    if found:
        return min(found), None
    # Each endpoint keeps only its worst path, so the port's own slack is at
    # least that of the endpoint that its worst flat path reaches
    bound = [(slack, startpoint) for kind, slack, endpoint, startpoint in slacks
             if kind == check and endpoint == data_pin]
    if not bound:
        return None, None
    slack, startpoint = min(bound)
    return slack, f"{data_pin} has its worst {check} path from {startpoint}"


def number(value):
    return f"{value:.1f}"


def compare(arguments):
    flat = {}
    model = {}
    for path in arguments.flat:
        flat.update(read_port_table(path))
    for path in arguments.model:
        model.update(read_port_table(path))

    corners = sorted({key[0] for key in flat} | {key[0] for key in model},
                     key=lambda corner: CORNER_ORDER.index(corner) if corner in CORNER_ORDER else len(CORNER_ORDER))
    for corner in corners:
        for port in arguments.ports:
            for check in CHECKS:
                for name, table in (("flat", flat), ("model", model)):
                    if (corner, port, check) not in table:
                        raise CompareError(f"port {port} has no {check} row in the {name} table at {corner}")
    extra = {key[1] for key in list(flat) + list(model)} - set(arguments.ports)
    if extra:
        raise CompareError(f"ports outside the sample: {' '.join(sorted(extra))}")

    # Model port delays must be the flat run's, converted at the reference
    # pin's late arrival for setup and early arrival for hold
    for key, row in model.items():
        source = flat[key]
        arrival = source["reference_late_ps"] if key[2] == "setup" else source["reference_early_ps"]
        if row["direction"] == "input":
            expected = arrival + source["external_ps"]
        else:
            expected = source["external_ps"] - arrival
        if abs(row["external_ps"] - expected) > 0.01 or row["port_clock_ps"] != 0.0:
            raise CompareError(f"{key}: model port delay {row['external_ps']} ps, flat run gives {expected:.3f} ps")

    lines = []
    notes = []
    differences = []
    references = []
    for corner in corners:
        sta = Path(arguments.signoff) / corner / "sta.tsv"
        if not sta.is_file():
            raise CompareError(f"no sign-off timing at {sta}")
        slacks, reference_pins = read_signoff(sta)
        named = {endpoint for _, _, endpoint, _ in slacks} | {startpoint for _, _, _, startpoint in slacks}
        for port in arguments.ports:
            if port not in named:
                raise CompareError(f"port {port} is in no path of {sta}")
        first = {}
        for port in arguments.ports:
            first.setdefault(flat[(corner, port, "setup")]["clock"], flat[(corner, port, "setup")])
        for clock, row in sorted(first.items()):
            if clock not in reference_pins:
                raise CompareError(f"{sta} has no reference pin for {clock}")
            pin, mean = reference_pins[clock]
            references.append((corner, clock, pin, number(mean), row["reference_pin"],
                               number(row["reference_early_ps"]), number(row["reference_late_ps"])))

        for port in arguments.ports:
            for check in CHECKS:
                key = (corner, port, check)
                flat_row = flat[key]
                model_row = model[key]
                if model_row["clock"] != flat_row["clock"]:
                    raise CompareError(f"{key}: model clock {model_row['clock']}, flat clock {flat_row['clock']}")
                slack, note = signoff_slack(slacks, port, flat_row["direction"], check, flat_row["data_pin"])
                if slack is None:
                    raise CompareError(f"port {port} has no {check} slack in {sta}")
                signoff_text = number(slack)
                difference = ""
                if note:
                    signoff_text = ">=" + signoff_text
                    notes.append(f"{port} {check} at {corner}: no worst path of sign-off starts at the port. "
                                 f"{note} ({number(slack)} ps), which bounds the port's own slack from below.")
                else:
                    difference = number(model_row["slack_ps"] - slack)
                    differences.append((abs(model_row["slack_ps"] - slack), port, check, corner, difference))
                lines.append((port, flat_row["clock"], check, corner, signoff_text, number(flat_row["slack_ps"]),
                              number(model_row["slack_ps"]), difference,
                              number(model_row["slack_ps"] - flat_row["slack_ps"])))

    order = {port: index for index, port in enumerate(arguments.ports)}
    lines.sort(key=lambda line: (order[line[0]], CHECKS.index(line[2]), corners.index(line[3])))
    header = ("port", "clock", "check", "corner", "sign-off", "flat", "model", "model-signoff", "model-flat")
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    print("Worst slack at each sample port (ps)")
    print()
    for row in [header] + lines:
        print("  ".join(str(value).rjust(width) if column >= 4 else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))).rstrip())

    print()
    print("Reference pins of sign-off, with its mean arrival, and of the constraints in the flat run,")
    print("with the early and late arrival (ps)")
    print()
    for corner, clock, pin, mean, flat_pin, early, late in references:
        print(f"  {corner}  {clock:9} {pin:42} {mean:>7}   {flat_pin:42} {early:>7} {late:>7}")

    if notes:
        print()
        for note in notes:
            print(note)

    differences.sort(reverse=True)
    print()
    print("Largest differences of the model from sign-off (ps)")
    for _, port, check, corner, difference in differences[:arguments.largest]:
        print(f"  {port} {check} {corner}: {difference}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off timing folder with CORNER/sta.tsv")
    parser.add_argument("--ports", required=True, nargs="+")
    parser.add_argument("--flat", required=True, nargs="+", help="port tables of the flat runs")
    parser.add_argument("--model", required=True, nargs="+", help="port tables of the model runs")
    parser.add_argument("--largest", type=int, default=8)
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except (CompareError, OSError) as error:
        print(f"model_compare: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
