#!/usr/bin/env python3
"""Setup slack by path class from sign-off's timing facts, and its estimate at the 833 ps grade."""

import re
import sys
from pathlib import Path

OLD_PERIOD = 0.943
NEW_PERIOD = 0.833
CORE_CLOCK = "clk"

# Port budgets that follow the core period (ns)
NEW_BUDGET = {0.377: 0.333, 0.424: 0.375, 0.519: 0.458}

KINDS = {
    "call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest",
    "port", "reference", "register", "sdc", "sink", "slack", "width", "worst",
}
SETUP_KINDS = {"setup", "output setup", "recovery"}
HOLD_KINDS = {"hold", "output hold", "removal"}

# Classes, first match wins
# Each is (name, path type, endpoint pattern, startpoint pattern). The path
# types other than "path" are told from the file's own facts: a bound is a
# set_max_delay path, a gate ends on an ICG enable, a macro starts on a
# macro pin.
CLASSES = [
    ("reset bounds", "bound", None, r"^(rst_n|apb_rst_n|jtag_trst_n)$"),
    ("crossing bounds", "bound", None, None),
    ("clock-gate enables", "gate", None, None),

    ("AXI4 inputs", "input", None, r"^m_axi_"),
    ("AXI4-Stream inputs", "input", None, r"^m_axis_"),
    ("doorbell inputs", "input", None, r"^db_"),
    ("IOMMU inputs", "input", None, r"^iommu_"),
    ("APB inputs", "input", None, r"^apb_"),
    ("TAP inputs", "input", None, r"^jtag_"),
    ("scan and test inputs", "input", None, r"^(scan_|test_mode)"),
    ("AXI4 outputs", "output", r"^m_axi_", None),
    ("AXI4-Stream outputs", "output", r"^m_axis_", None),
    ("doorbell outputs", "output", r"^db_", None),
    ("IOMMU outputs", "output", r"^iommu_", None),
    ("irq output", "output", r"^irq$", None),
    ("APB outputs", "output", r"^apb_", None),
    ("TAP outputs", "output", r"^jtag_", None),
    ("scan outputs", "output", r"^scan_out", None),

    ("macro outputs, translation arrays", "macro", None, r"^g_cache_mem\["),
    ("macro outputs, reorder buffer", "macro", None, r"^g_rob_mem\["),
    ("macro outputs, ring state", "macro", None, r"^u_ring_mem\."),

    ("scan stitching", "path", r"/SI$", None),

    ("ring index and wrap loop", "path", r"u_walker\.(index|wrap|retried|read_pointer)\b", None),
    ("translation hit pipeline", "path",
     r"^(u_xlate\.(u_stage[12]\.|v[1-4]_|rsp|stage[12]_)|g_cache_mem\[)", r"^(u_xlate\.|g_cache_mem\[)"),
    ("register read multiplexer", "path",
     r"^(u_regs\.(response|read_extra)|u_apb\.(prdata|pready|pslverr)|u_register_link\.(response_held|source_response))", None),

    ("u_walker piece, cursor, remaining", "path", r"u_walker\.(piece|piece_is_rest|cursor|remaining)\b", None),
    ("u_walker fetch_addr, fetch plan", "path",
     r"u_walker\.(fetch_addr|fetch_remaining|plan_\w+|lap_left|reserved)\b", None),
    ("u_walker window, entry flags", "path",
     r"u_walker\.(window|entry_\w+|fill_pointer|head_written|head_first_beat)\b", None),
    ("u_walker segment store", "path", r"u_walker\.(store|held|segment)\b", None),
    ("u_walker stage_state, table_cursor", "path",
     r"u_walker\.(stage_state|table_cursor|table_left)\b", None),
    ("u_complete.handler_guest", "path", r"^u_complete\.handler_guest\b", None),
    ("u_complete.base_guest", "path", r"^u_complete\.base_guest\b", None),
    ("u_regs.beat_count, packet_count", "path", r"^u_regs\.(beat_count|packet_count)\b", None),
    ("u_regs.info_addr", "path", r"^u_regs\.info_\w+", None),
    ("u_sched.pick_queue", "path", r"^u_sched\.pick_\w+", None),
    ("u_stitch.current", "path", r"^u_stitch\.current\b", None),
    ("u_split.stitch_segment", "path", r"^u_split\.stitch_segment\b", None),
    ("u_split.slots_free", "path", r"^u_split\.slots_free\b", None),
    ("u_xlate.access_count", "path", r"^u_xlate\.access_count\b", None),

    ("other", "path", None, None),
]


class FactError(Exception):
    pass


def instance(pin):
    return pin.rpartition("/")[0]


def strip(name):
    return name.strip("{}").split(":", 1)[-1]


def read_facts(path):
    path = Path(path)
    if not path.is_file():
        raise FactError(f"{path}: no such file")

    facts = {
        "slacks": [],
        "clock_period": {},
        "clock_of": {},
        "ports": {},
        "port_delay": {},
        "macro_pins": set(),
        "gates": set(),
        "bounds": [],
    }
    ended = False
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                raise FactError(f"{where}: line after the end line")
            if kind not in KINDS:
                raise FactError(f"{where}: unknown line kind '{kind[:40]}'")
            try:
                if kind == "end":
                    ended = True
                elif kind == "slack":
                    read_slack(fields, facts)
                elif kind == "clock":
                    facts["clock_period"][fields[1]] = float(fields[2])
                elif kind == "sink":
                    facts["clock_of"][instance(fields[2])] = fields[1]
                    float(fields[3])
                elif kind == "port":
                    if fields[2] not in ("input", "output", "inout"):
                        raise ValueError(fields[2])
                    facts["ports"][fields[1]] = fields[2]
                elif kind == "macro_pin":
                    facts["macro_pins"].add(fields[1])
                elif kind == "cell":
                    if fields[1].startswith("ICG"):
                        facts["gates"].update(fields[3:])
                elif kind == "sdc":
                    read_sdc(fields, facts)
            except (IndexError, ValueError) as error:
                raise FactError(f"{where}: cannot read '{line.strip()[:120]}' ({error})") from None

    if not ended:
        raise FactError(f"{path}: no end line, the file is cut short")
    if not facts["slacks"]:
        raise FactError(f"{path}: no setup slack lines")
    if CORE_CLOCK not in facts["clock_period"]:
        raise FactError(f"{path}: no clock line for {CORE_CLOCK}")
    return facts


def read_slack(fields, facts):
    if len(fields) != 7:
        raise ValueError(f"{len(fields)} fields")
    _, check, kind, _, slack, endpoint, startpoint = fields
    slack = float(slack)
    if not endpoint or not startpoint:
        raise ValueError("empty pin name")
    if check == "max" and kind in SETUP_KINDS:
        facts["slacks"].append((slack, endpoint, startpoint))
    elif not (check == "min" and kind in HOLD_KINDS):
        raise ValueError(f"check '{check} {kind}'")


def read_sdc(fields, facts):
    command = fields[1]
    if command in ("set_input_delay", "set_output_delay") and "-max" in fields:
        clock = strip(fields[fields.index("-clock") + 1])
        port = strip(fields[-1])
        delay = float(fields[2])
        known = facts["port_delay"].get(port)
        if known is None or delay > known[1]:
            facts["port_delay"][port] = (clock, delay)
    elif command == "set_max_delay":
        starts = set()
        ends = None
        target = None
        for field in fields[2:-1]:
            if field in ("-from", "-to"):
                target = field
                if field == "-to":
                    ends = set()
                continue
            if field.startswith("-"):
                continue
            names = {strip(name) for name in field.split()}
            if target == "-from":
                starts |= names
            elif target == "-to":
                ends |= names
        facts["bounds"].append((starts, ends, float(fields[-1])))


# Estimate at the new grade
def period_loss(facts, clock):
    period = facts["clock_period"].get(clock, 0.0)
    return OLD_PERIOD - NEW_PERIOD if abs(period - OLD_PERIOD) < 1e-6 else 0.0


def budget_gain(facts, port):
    if abs(facts["clock_period"][CORE_CLOCK] - OLD_PERIOD) > 1e-6:
        return 0.0
    clock, delay = facts["port_delay"].get(port, (None, 0.0))
    if clock != CORE_CLOCK:
        return 0.0
    for old, new in NEW_BUDGET.items():
        if abs(delay - old) < 1e-6:
            return old - new
    return 0.0


def bound_of(facts, endpoint, startpoint):
    start_instance = startpoint if "/" not in startpoint else instance(startpoint)
    for starts, ends, value in facts["bounds"]:
        if start_instance in starts and (ends is None or endpoint in ends):
            return value
    return None


def path_type(facts, endpoint, startpoint):
    bound = bound_of(facts, endpoint, startpoint)
    if bound is not None:
        loss = bound - NEW_PERIOD if abs(bound - OLD_PERIOD) < 1e-6 else 0.0
        return "bound", loss

    start_port = facts["ports"].get(startpoint) == "input"
    end_port = facts["ports"].get(endpoint) == "output"
    if start_port or end_port:
        port = startpoint if start_port else endpoint
        clock = facts["port_delay"].get(port, (CORE_CLOCK, 0.0))[0]
        loss = period_loss(facts, clock) - budget_gain(facts, port)
        if start_port and end_port:
            loss -= budget_gain(facts, endpoint)
        if endpoint.endswith("/ENA") and instance(endpoint) in facts["gates"]:
            return "gate", loss
        return ("input" if start_port else "output"), loss

    # Macros and clock gates are all on the core clock
    clocks = {facts["clock_of"].get(instance(pin), CORE_CLOCK) for pin in (endpoint, startpoint)}
    loss = max(period_loss(facts, clock) for clock in clocks)
    if endpoint.endswith("/ENA") and instance(endpoint) in facts["gates"]:
        return "gate", loss
    if startpoint in facts["macro_pins"]:
        return "macro", loss
    return "path", loss


def classify(facts, endpoint, startpoint, compiled):
    kind, loss = path_type(facts, endpoint, startpoint)
    for name, class_kind, end_pattern, start_pattern in compiled:
        if class_kind != kind:
            continue
        if end_pattern and not end_pattern.search(endpoint):
            continue
        if start_pattern and not start_pattern.search(startpoint):
            continue
        return name, loss
    return "other", loss


# Table
def budget_table(facts):
    compiled = [
        (name, kind, re.compile(end) if end else None, re.compile(start) if start else None)
        for name, kind, end, start in CLASSES
    ]
    rows = {name: {"endpoints": set(), "worst": None, "estimate": None, "losses": set()} for name, *_ in CLASSES}
    for slack, endpoint, startpoint in facts["slacks"]:
        name, loss = classify(facts, endpoint, startpoint, compiled)
        row = rows[name]
        row["endpoints"].add(endpoint)
        row["losses"].add(round(loss * 1000))
        if row["worst"] is None or slack < row["worst"]:
            row["worst"] = slack
        estimate = slack - loss
        if row["estimate"] is None or estimate < row["estimate"][0]:
            row["estimate"] = (estimate, loss, endpoint, startpoint)
    return rows


def print_table(path, facts, rows):
    print(f"# {path}, core period {facts['clock_period'][CORE_CLOCK] * 1000:.0f} ps")
    header = ("class", "endpoints", "slack", "loss", "estimate", "worst endpoint <- startpoint")
    print(f"{header[0]:<36} {header[1]:>9} {header[2]:>8} {header[3]:>9} {header[4]:>8}  {header[5]}")
    for name, *_ in CLASSES:
        row = rows[name]
        if row["worst"] is None:
            print(f"{name:<36} {0:>9} {'-':>8} {'-':>9} {'-':>8}  -")
            continue
        estimate, _, endpoint, startpoint = row["estimate"]
        losses = sorted(row["losses"])
        loss = f"{losses[0]}" if len(losses) == 1 else f"{losses[0]}..{losses[-1]}"
        print(
            f"{name:<36} {len(row['endpoints']):>9} {row['worst'] * 1000:>8.1f} {loss:>9} "
            f"{estimate * 1000:>8.1f}  {endpoint} <- {startpoint}"
        )
    print()


def main(argv):
    if not 1 <= len(argv) <= 2:
        print("usage: path_budget.py FUNC_STA_TSV [SHIFT_STA_TSV]", file=sys.stderr)
        return 2
    try:
        tables = []
        for path in argv:
            facts = read_facts(path)
            tables.append((path, facts, budget_table(facts)))
    except FactError as error:
        print(f"path_budget: {error}", file=sys.stderr)
        return 1
    print("Worst setup slack as signed off, its loss and the estimate at 833 ps, in ps. A run at 833 ps loses nothing.")
    print("The pair shown is the one with the worst estimate.")
    print()
    for path, facts, rows in tables:
        print_table(path, facts, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
