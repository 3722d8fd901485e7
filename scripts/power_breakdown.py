#!/usr/bin/env python3
import argparse
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict

UNITS = [
    ("window", "Window buffer (u_window)", ["u_window"]),
    ("filter", "Matched filters (u_filter)", ["u_filter"]),
    ("acs", "Branch metrics and ACS (u_branch, u_acs)", ["u_branch", "u_acs"]),
    ("trace", "Traceback (u_trace_control, u_trace_memory)", ["u_trace_control", "u_trace_memory"]),
    ("reliability", "Reliability unit (u_reliability)", ["u_reliability"]),
    ("config", "Configuration (u_config, cfg_* registers)", ["u_config"]),
]
UNIT_OF_BLOCK = {block: key for key, _, blocks in UNITS for block in blocks}
SHARED = "shared"
UNIT_ROWS = [(key, title) for key, title, _ in UNITS] + [(SHARED, "Shared logic (no majority or no endpoint)")]
CLASS_ROWS = [
    ("clock_tree", "Clock tree buffers (traced from the clock port)"),
    ("clock_gates", "Clock gates"),
    ("repair", "Repair buffers"),
    ("hold", "Hold buffers"),
    ("decap", "Decap"),
    ("fill", "Fill and tap"),
    ("antenna", "Antenna diodes"),
    ("tie", "Tie cells"),
    ("spares", "Spares"),
]

# Output ports with the unit that drives them in the RTL
PORT_UNITS = {"cfg_rdata": "config", "soft_bit": "reliability", "soft_valid": "reliability",
              "soft_last": "reliability"}

REPAIR_NAME = re.compile(r"^(place|input|output|wire|rebuffer|split|max_length|max_cap|fanout|load_slew|repair)\d")
HOLD_NAME = re.compile(r"^hold\d")
SPARE_NAME = re.compile(r"^spare_")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clkfan_|clkinv_|delaybuf_)")
PASSIVE = ("fill", "decap", "antenna", "tie")


class Failure(Exception):
    pass


def fail_list(what, items, limit=8):
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return f"{len(items)} {what}: {', '.join(items[:limit])}{more}"


# LIBERTY

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        tokens = [t for t in LIBERTY_TOKEN.findall(open(path).read()) if not t.startswith("/*") and t != "\\\n"]
        stack = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if token == "}":
                stack.pop()
                position += 1
            elif following == "(":
                close = tokens.index(")", position)
                arguments = [a.strip('"') for a in tokens[position + 2:close] if a != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    stack.append((token, arguments[0] if arguments else ""))
                    open_group(cells, stack)
                position += 1 if position < len(tokens) and tokens[position] in ("{", ";") else 0
            elif following == ":":
                attach_attribute(cells, stack, token, tokens[position + 2].strip('"'))
                position += 4 if position + 3 < len(tokens) and tokens[position + 3] == ";" else 3
            else:
                position += 1

    for cell in cells.values():
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        if cell["memory"]:
            cell["kind"] = "macro"
        elif cell["clock_gate"]:
            cell["kind"] = "clock_gate"
        elif cell["sequential"]:
            cell["kind"] = "register"
        elif cell["decap"]:
            cell["kind"] = "decap"
        elif cell["filler"] or not (inputs or outputs):
            cell["kind"] = "fill"
        elif not outputs:
            cell["kind"] = "antenna"
        elif not inputs:
            cell["kind"] = "tie"
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell["functions"].get(outputs[0], "").replace(" ", "")
            cell["buffer"] = function in (inputs[0], f"({inputs[0]})", f"!{inputs[0]}", f"!({inputs[0]})")
    return cells


def open_group(cells, stack):
    kinds = [kind for kind, _ in stack]
    if kinds[-1] == "cell" and len(stack) == 2:
        cells[stack[1][1]] = {"pins": {}, "kind": "logic", "scan_in": set(), "clock_pins": set(),
                              "functions": {}, "memory": False, "clock_gate": False, "sequential": False,
                              "filler": False, "decap": False, "buffer": False}
    elif len(stack) == 3 and kinds[1] == "cell":
        cell = cells[stack[1][1]]
        if kinds[-1] in ("ff", "latch", "ff_bank", "latch_bank"):
            cell["sequential"] = True
        elif kinds[-1] == "memory":
            cell["memory"] = True


def attach_attribute(cells, stack, name, value):
    if len(stack) < 2 or stack[1][0] != "cell":
        return
    cell = cells[stack[1][1]]
    kinds = [kind for kind, _ in stack]
    if len(stack) == 2:
        if name == "clock_gating_integrated_cell":
            cell["clock_gate"] = True
        elif name in ("is_filler_cell", "is_tap_cell") and value == "true":
            cell["filler"] = True
        elif name == "is_decap_cell" and value == "true":
            cell["decap"] = True
        return
    if kinds[2] == "test_cell":
        if name == "signal_type" and value == "test_scan_in" and kinds[-1] == "pin":
            cell["scan_in"].add(stack[-1][1])
        return
    if kinds[2] not in ("pin", "bus") or kinds[-1] not in ("pin", "bus"):
        return
    pin = stack[2][1]
    if name == "direction":
        cell["pins"].setdefault(pin, value)
    elif name == "clock" and value == "true":
        cell["clock_pins"].add(pin)
    elif name == "function":
        cell["functions"][pin] = value


# NETLIST

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|"
                           r"[A-Za-z_][\w$]*|\d+|[(){}\[\],;.:=#]", re.S)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_netlist(path, top):
    tokens = [t for t in VERILOG_TOKEN.findall(open(path).read()) if not t.startswith(("//", "/*"))]
    starts = {tokens[i + 1].lstrip("\\"): i for i, t in enumerate(tokens[:-1]) if t == "module"}
    if top not in starts:
        raise Failure(f"{path} holds module {', '.join(starts) or 'none'}, not {top}")
    try:
        return parse_module(tokens, tokens.index(";", starts[top]) + 1, top)
    except (IndexError, ValueError) as error:
        raise Failure(f"{path}: cannot read module {top} ({error})")


def parse_module(tokens, position, top):
    netlist = Netlist(top)
    ranges = {}

    def expression(position):
        if tokens[position] == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = expression(position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        token = tokens[position]
        if "'" in token or token.isdigit():
            return [None], position + 1
        name = token.lstrip("\\")
        position += 1
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                return bus_bits(name, high, int(tokens[position + 3])), position + 5
            return [f"{name}[{high}]"], position + 3
        if name in ranges:
            return bus_bits(name, *ranges[name]), position
        return [name], position

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            bus = None
            if tokens[position] == "[":
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if bus:
                        ranges[name] = bus
                    if keyword == "output":
                        netlist.outputs.update(bus_bits(name, *bus) if bus else [name])
                position += 1
            position += 1
        elif keyword == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            for target, source in zip(left, right):
                if target and source and target != source:
                    netlist.alias[target] = source
            position += 1
        else:
            cell, name = keyword, tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] != "(":
                raise ValueError(f"unexpected {tokens[position]} after {keyword} {name}")
            connections = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1].lstrip("\\")
                    position += 3
                    bits = []
                    if tokens[position] != ")":
                        bits, position = expression(position)
                    connections.append((pin, bits))
                position += 1
            position += 2
            if name in netlist.cells:
                raise ValueError(f"instance {name} is declared twice")
            netlist.cells[name] = cell
            netlist.pins[name] = connections
    return netlist


# DEF

def read_def(path):
    design, components, inside = None, {}, False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[0] == "-":
            components[words[1].replace("\\", "")] = words[2]
    return design, components


# POWER TABLE

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_table(path):
    rows, errors = {}, []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, total = (float(f) for f in fields[2:])
                # Internal power of an antenna diode can be negative, and with it the total.
                if not all(math.isfinite(v) for v in (internal, switching, leakage, total)):
                    raise ValueError("not a finite number")
                if min(switching, leakage) < 0:
                    raise ValueError("negative switching or leakage")
                if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                    raise ValueError("internal, switching and leakage do not add up to total")
                if fields[0] in rows:
                    raise ValueError(f"instance {fields[0]} appears twice")
            except ValueError as reason:
                errors.append(f"line {number} ({reason})")
                continue
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if errors:
        raise Failure(fail_list(f"unparsed rows in {path}", errors))
    return rows


# NAMES

def unit_of_name(name):
    block = re.split(r"[.\[$]", name, maxsplit=1)[0]
    if block in UNIT_OF_BLOCK:
        return UNIT_OF_BLOCK[block]
    if block.startswith("u_"):
        raise Failure(f"instance {name} is in block {block}, which belongs to no unit row")
    if block.startswith("cfg_"):
        return "config"
    return None


class Sum:
    def __init__(self):
        self.cells = 0
        self.internal = self.switching = self.leakage = self.total = 0.0

    def add(self, values):
        _, internal, switching, leakage, total = values
        self.cells += 1
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.total += total


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off partition by unit, cell class and master.")
    parser.add_argument("--table", required=True, help="sign-off power table (power/instances.tsv)")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for fill the netlist leaves out")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty of the masters, repeated")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--tolerance", type=float, default=0.001, help="relative, for the sums")
    parser.add_argument("--top-masters", type=int, default=25)
    args = parser.parse_args()
    try:
        run(args)
    except (Failure, OSError, json.JSONDecodeError) as failure:
        print(f"power_breakdown: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)


def run(args):
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    top = report.get("top") or report.get("name")
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [f for f in needed if f not in figures]
    if missing:
        raise Failure(f"{args.report} lacks the figures {', '.join(missing)}")

    library = read_liberty(args.liberty)
    table = read_table(args.table)
    netlist = read_netlist(args.netlist, top)
    design, components = read_def(args.def_path)
    if design != top:
        raise Failure(f"{args.def_path} is design {design}, the report is for {top}")

    # INSTANCES AGAINST NETLIST AND DEF
    unknown = sorted({values[0] for values in table.values()} - set(library))
    if unknown:
        raise Failure(fail_list("masters with no Liberty", unknown))
    missing, physical = [], set()
    for name, (cell, *_, total) in table.items():
        if name in netlist.cells:
            if netlist.cells[name] != cell:
                missing.append(f"{name} ({cell} in the table, {netlist.cells[name]} in the netlist)")
            continue
        # Fill is written to the DEF only, so it may be absent from the netlist if it draws nothing.
        if components.get(name) == cell and library[cell]["kind"] == "fill" and total == 0:
            physical.add(name)
            continue
        missing.append(f"{name} ({cell})")
    if missing:
        raise Failure(fail_list(f"table instances missing from {args.netlist}", missing))
    left_out = sorted(set(netlist.cells) - set(table))
    if left_out:
        raise Failure(fail_list(f"netlist instances missing from {args.table}", left_out))

    # CONNECTIVITY
    loads = defaultdict(list)
    drives = defaultdict(list)
    for name, connections in netlist.pins.items():
        if netlist.cells[name] not in library:
            raise Failure(f"{name} is a {netlist.cells[name]}, which has no Liberty")
        pins = library[netlist.cells[name]]["pins"]
        for pin, bits in connections:
            direction = pins.get(pin)
            if direction is None:
                raise Failure(f"{name} connects pin {pin}, which {netlist.cells[name]} does not have")
            for bit in filter(None, bits):
                if direction == "output":
                    drives[name].append(netlist.net(bit))
                else:
                    loads[netlist.net(bit)].append((name, pin))

    def master(name):
        return library[netlist.cells[name]]

    # CLOCK TREE FROM THE CLOCK PORT
    clock_cells, clock_gates, clock_sinks, clock_strays = set(), set(), 0, []
    pending, seen = [netlist.net(args.clock_port)], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell = master(name)
            if cell["kind"] in ("register", "macro"):
                clock_sinks += 1
                if pin not in cell["clock_pins"]:
                    clock_strays.append(f"{name}/{pin}")
            elif cell["kind"] == "clock_gate" and pin in cell["clock_pins"]:
                clock_gates.add(name)
                pending.extend(drives[name])
            elif cell["buffer"]:
                clock_cells.add(name)
                pending.extend(drives[name])
            elif cell["kind"] != "antenna":
                clock_strays.append(f"{name}/{pin}")

    # CELL CLASSES
    row_of = {name: "fill" for name in physical}
    for name in netlist.cells:
        cell = master(name)
        if SPARE_NAME.match(name):
            row_of[name] = "spares"
        elif cell["kind"] == "macro":
            row_of[name] = f"ram:{name}"
        elif cell["kind"] in PASSIVE:
            row_of[name] = cell["kind"]
        elif name in clock_cells:
            row_of[name] = "clock_tree"
        elif cell["kind"] == "clock_gate":
            row_of[name] = "clock_gates"
        elif HOLD_NAME.match(name) or netlist.cells[name].startswith("sg13g2_dlygate"):
            row_of[name] = "hold"
        elif REPAIR_NAME.match(name) and cell["buffer"]:
            row_of[name] = "repair"

    # ENDPOINTS AND FORWARD CONES
    endpoint_unit = {f"port:{bit}": PORT_UNITS.get(bit.split("[")[0]) for bit in netlist.outputs}
    for name in netlist.cells:
        if row_of.get(name) != "spares" and master(name)["kind"] in ("register", "macro", "clock_gate"):
            endpoint_unit[name] = unit_of_name(name)

    def passes(name):
        return name not in endpoint_unit and master(name)["kind"] == "logic"

    # Scan-in pins and output ports without a unit (scan_out) are test endpoints. They decide
    # only for cones that reach nothing else, such as hold buffers on the scan links.
    def cone_of_net(net):
        found = set()
        if net in netlist.outputs:
            port = f"port:{net}"
            found.add(port if endpoint_unit[port] else f"test:{port}")
        for name, pin in loads[net]:
            if name in endpoint_unit:
                if pin not in master(name)["clock_pins"]:
                    found.add(f"test:{name}" if pin in master(name)["scan_in"] else name)
            elif passes(name):
                found |= cone_of_cell(name)
        return frozenset(found)

    cones = {}

    # Iterative, as buffer chains are deep. A cell met again on its own path adds nothing.
    def cone_of_cell(start):
        stack, visiting = [start], set()
        while stack:
            name = stack[-1]
            if name in cones:
                stack.pop()
            elif name not in visiting:
                visiting.add(name)
                stack.extend(load for net in drives[name] for load, _ in loads[net]
                             if passes(load) and load not in cones and load not in visiting)
            else:
                stack.pop()
                cones[name] = frozenset()
                cones[name] = frozenset().union(*(cone_of_net(net) for net in drives[name]))
        return cones[start]

    def vote(endpoints):
        functional = [e for e in endpoints if not e.startswith("test:")]
        reason = "majority"
        if not functional:
            functional = [e[5:] for e in endpoints]
            reason = "majority of test endpoints"
        if not functional:
            return SHARED, "no endpoint"
        unit, count = Counter(endpoint_unit.get(e) for e in functional).most_common(1)[0]
        if unit is not None and 2 * count > len(functional):
            return unit, reason
        if unit is None and count == len(functional):
            return SHARED, "endpoints without a unit"
        return SHARED, "no majority"

    # Top-level registers without a unit in their name (bus_*) take the unit of their own cone.
    unit_of, reason_of = {}, {}
    for name, unit in list(endpoint_unit.items()):
        if unit is None and not name.startswith("port:") and master(name)["kind"] == "register":
            unit_of[name], reason_of[name] = vote(frozenset().union(*(cone_of_net(n) for n in drives[name])))
            reason_of[name] = "own cone, " + reason_of[name]
    for name, unit in unit_of.items():
        endpoint_unit[name] = unit if unit != SHARED else None

    for name in netlist.cells:
        if row_of.get(name) not in (None, "repair", "hold") or name in unit_of:
            continue
        if master(name)["kind"] == "register":
            unit_of[name], reason_of[name] = endpoint_unit[name], "name"
        else:
            unit_of[name], reason_of[name] = vote(cone_of_cell(name))
    for name, unit in unit_of.items():
        row_of.setdefault(name, unit)

    # SUMS AND CHECKS
    sums = defaultdict(Sum)
    for name, values in table.items():
        sums[row_of[name]].add(values)
    table_total = math.fsum(values[4] for values in table.values())
    rows_total = math.fsum(entry.total for entry in sums.values())
    problems = []
    placed = sum(entry.cells for entry in sums.values())
    if placed != len(table):
        problems.append(f"rows hold {placed} instances, the table {len(table)}")
    if abs(rows_total - table_total) > args.tolerance * abs(table_total):
        problems.append(f"rows sum to {rows_total * 1e3:.4f} mW, the table to {table_total * 1e3:.4f} mW")
    if abs(rows_total * 1e3 - figures["power_mw"]) > args.tolerance * figures["power_mw"]:
        problems.append(f"rows sum to {rows_total * 1e3:.4f} mW, the report gives power_mw "
                        f"{figures['power_mw']:.4f}")
    for column, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                           ("leakage", "leakage_power_mw")):
        mine = math.fsum(getattr(entry, column) for entry in sums.values()) * 1e3
        if abs(mine - figures[figure]) > args.tolerance * figures[figure]:
            problems.append(f"{column} sums to {mine:.4f} mW, the report gives {figure} {figures[figure]:.4f}")
    titles = dict(UNIT_ROWS + CLASS_ROWS)
    rams = sorted(name for name in netlist.cells if master(name)["kind"] == "macro")
    titles.update({f"ram:{name}": f"RAM ``{name}``" for name in rams})
    untitled = sorted(set(sums) - set(titles))
    if untitled:
        problems.append(f"instances fall in rows with no title: {', '.join(map(str, untitled))}")
    if problems:
        raise Failure("; ".join(problems))

    # OUTPUT
    total = table_total

    def watts(names):
        return math.fsum(table[n][4] for n in names)

    heading = f"Power of {top} by unit and cell class"
    print(f"{heading}\n{'=' * len(heading)}\n")
    print(f"Power table ``{args.table}`` ({len(table)} instances), netlist ``{args.netlist}``, "
          f"report ``{args.report}`` (verdict {report.get('verdict')}).\n")

    section("Sign-off figures")
    registers = [n for n in netlist.cells if master(n)["kind"] == "register"]
    grouped = {"clock_power_mw": watts(clock_cells | clock_gates), "sequential_power_mw": watts(registers),
               "macro_power_mw": watts(rams)}
    grouped["combinational_power_mw"] = total - sum(grouped.values())
    grouped["power_mw"] = total
    for column in ("internal", "switching", "leakage"):
        grouped[f"{column}_power_mw"] = math.fsum(getattr(entry, column) for entry in sums.values())
    rows = []
    for label, key in (("Clock network", "clock_power_mw"), ("Registers", "sequential_power_mw"),
                       ("Combinational", "combinational_power_mw"), ("RAM macros", "macro_power_mw"),
                       ("Total", "power_mw"), ("Internal", "internal_power_mw"),
                       ("Switching", "switching_power_mw"), ("Leakage", "leakage_power_mw")):
        rows.append([label, f"{figures[key]:.4f}", percent(figures[key] / 1e3, total), mw(grouped[key]),
                     f"{grouped[key] * 1e3 - figures[key]:+.4f}"])
    list_table("Sign-off figures and the same groups summed from the table",
               ["Figure", "Sign-off (mW)", "% of total", "Table (mW)", "Difference (mW)"], rows)

    section("By unit and cell class")
    rows = []
    for key in list(dict(UNIT_ROWS)) + list(dict(CLASS_ROWS)) + [f"ram:{name}" for name in rams]:
        entry = sums.get(key, Sum())
        rows.append([titles[key], str(entry.cells), mw(entry.internal), mw(entry.switching), mw(entry.leakage),
                     mw(entry.total), percent(entry.total, total)])
    everything = Sum()
    for entry in sums.values():
        everything.cells += entry.cells
        everything.internal += entry.internal
        everything.switching += entry.switching
        everything.leakage += entry.leakage
        everything.total += entry.total
    rows.append(["Total", str(everything.cells), mw(everything.internal), mw(everything.switching),
                 mw(everything.leakage), mw(everything.total), percent(everything.total, total)])
    list_table("Every instance of the table in exactly one row",
               ["Row", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "% of total"],
               rows)

    section("Registers and logic of each unit")
    spare_registers = [n for n in netlist.cells if row_of[n] == "spares" and master(n)["kind"] == "register"]
    idle = statistics.median(table[n][1] for n in spare_registers) if spare_registers else None
    gated = set()
    pending = list(clock_gates)
    while pending:
        name = pending.pop()
        for net in drives[name]:
            for load, _ in loads[net]:
                if load not in gated and (load in clock_cells or master(load)["kind"] == "register"):
                    gated.add(load)
                    pending.append(load)
    rows = []
    for key, title in UNIT_ROWS:
        members = [n for n in netlist.cells if row_of[n] == key]
        unit_registers = [n for n in members if master(n)["kind"] == "register"]
        logic = [n for n in members if master(n)["kind"] != "register"]
        free = [n for n in unit_registers if n not in gated]
        clock_pins = mw(math.fsum(min(idle, table[n][1]) for n in free)) if idle is not None else "n/a"
        rows.append([title, str(len(unit_registers)), mw(watts(unit_registers)), clock_pins,
                     str(len(unit_registers) - len(free)), str(len(logic)), mw(watts(logic)), mw(watts(members))])
    list_table("Registers with their clock-pin estimate, and combinational logic",
               ["Unit", "Registers", "Registers (mW)", "Clock pins, est. (mW)", "Registers on gated clocks",
                "Logic cells", "Logic (mW)", "Unit (mW)"], rows)

    section("Repair and hold buffers by the unit of their loads")
    rows = []
    for key, title in UNIT_ROWS:
        repair = [n for n in netlist.cells if row_of[n] == "repair" and unit_of[n] == key]
        hold = [n for n in netlist.cells if row_of[n] == "hold" and unit_of[n] == key]
        rows.append([title, str(len(repair)), mw(watts(repair)), str(len(hold)), mw(watts(hold))])
    list_table("Repair and hold buffers, attributed by the rule for logic (already in their own rows above)",
               ["Unit", "Repair buffers", "Repair (mW)", "Hold buffers", "Hold (mW)"], rows)

    section(f"By cell master (top {args.top_masters})")
    masters = defaultdict(Sum)
    for values in table.values():
        masters[values[0]].add(values)
    ranked = sorted(masters.items(), key=lambda item: -item[1].total)
    rows = [[f"``{cell}``", str(e.cells), mw(e.internal), mw(e.switching), mw(e.leakage), mw(e.total),
             percent(e.total, total)] for cell, e in ranked[:args.top_masters]]
    rest = Sum()
    for _, entry in ranked[args.top_masters:]:
        rest.cells += entry.cells
        rest.internal += entry.internal
        rest.switching += entry.switching
        rest.leakage += entry.leakage
        rest.total += entry.total
    if rest.cells:
        rows.append([f"{len(ranked) - args.top_masters} other masters", str(rest.cells), mw(rest.internal),
                     mw(rest.switching), mw(rest.leakage), mw(rest.total), percent(rest.total, total)])
    list_table("Power by cell master",
               ["Master", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "% of total"],
               rows)

    # NOTES
    section("Notes")
    print("- Registers take the unit of their RTL name (``u_filter...``), and the port registers ``cfg_*`` "
          "go to configuration. Every other logic cell is followed forward from its outputs, through logic "
          "and buffers, to the registers, clock gates, RAMs and output ports it reaches. A cell takes the unit "
          "that holds more than half of those endpoints, counted by instance. A tie, a mixed cone without "
          "such a unit, or a cone without endpoints goes to the shared row. Scan-in pins and ``scan_out`` "
          "count only for a cone that reaches nothing else. Repair and hold buffers are given a unit by "
          "the same rule, but keep their own rows in the main table.")
    shared = Counter()
    shared_power = defaultdict(float)
    for name, reason in reason_of.items():
        if unit_of[name] == SHARED:
            group = "buffers" if row_of[name] in ("repair", "hold") else "logic"
            shared[(group, reason)] += 1
            shared_power[(group, reason)] += table[name][4]
    in_row = math.fsum(power for (group, _), power in shared_power.items() if group == "logic")
    print(f"- The shared row holds {plural(sums[SHARED].cells, 'cell')} and {mw(in_row)} mW "
          f"({percent(in_row, total)} % of the total): "
          + ", ".join(f"{count} by {reason} ({mw(shared_power[('logic', reason)])} mW)"
                      for (group, reason), count in sorted(shared.items()) if group == "logic") + ".")
    buffers = [(reason, count) for (group, reason), count in sorted(shared.items()) if group == "buffers"]
    if buffers:
        print("- Repair and hold buffers left shared: "
              + ", ".join(f"{count} by {reason} ({mw(shared_power[('buffers', reason)])} mW)"
                          for reason, count in buffers) + ".")
    by_test = Counter(row_of[n] for n, reason in reason_of.items() if reason == "majority of test endpoints")
    if by_test:
        print("- Cells given a unit by test endpoints only: "
              + ", ".join(f"{count} in {titles[row].split(' (')[0].lower()}" for row, count in sorted(by_test.items()))
              + ".")
    top_level = Counter(unit_of[n] for n, reason in reason_of.items() if reason.startswith("own cone"))
    if top_level:
        print(f"- Top-level registers without a unit in their name (``bus_*``): "
              + ", ".join(f"{count} to {titles[unit].split(' (')[0].lower()}" for unit, count in top_level.items())
              + ".")
    clock_named = {n for n in netlist.cells if CLOCK_NAME.match(n)}
    print(f"- Tracing port ``{args.clock_port}`` found {len(clock_cells)} buffers and inverters and "
          f"{len(clock_gates)} clock gates, ending at {clock_sinks} register and RAM clock pins. "
          f"Clock-named cells off the trace: {len(clock_named - clock_cells)}, traced cells without a clock "
          f"name: {len(clock_cells - clock_named)}.")
    if clock_strays:
        print(f"- The clock nets also reach {len(clock_strays)} pins that are not clock pins, such as "
              + ", ".join(f"``{pin}``" for pin in clock_strays[:4]) + ".")
    if idle is not None:
        print(f"- The table has one figure per instance, so clock-pin power is estimated. Each register on an "
              f"ungated clock is charged the median internal power of the {len(spare_registers)} spare "
              f"registers ({idle * 1e6:.3f} uW, their data, scan and reset pins tied, clock running), capped "
              f"at its own internal power. Registers behind clock gates are not split.")
    named = Counter(re.sub(r"\d+$", "", n) for n in netlist.cells
                    if row_of[n] in dict(UNIT_ROWS) and master(n)["kind"] != "register"
                    and not re.fullmatch(r"_\d+_", n))
    if named:
        print("- Named cells counted as logic: "
              + ", ".join(f"``{prefix}*`` {count}" for prefix, count in named.most_common(6)) + ".")
    print(f"- {len(physical)} fill cells are in the DEF only and draw 0 W in the table.")
    print(f"- Sums: rows {mw(rows_total)} mW, table {mw(table_total)} mW, report power_mw "
          f"{figures['power_mw']:.4f} mW, tolerance {args.tolerance * 100:.2f} %.")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def mw(watts):
    return f"{watts * 1e3:.4f}"


def percent(watts, total):
    return f"{100 * watts / total:.2f}"


def section(title):
    print(f"{title}\n{'-' * len(title)}\n")


def list_table(title, header, rows):
    print(f".. list-table:: {title}\n   :header-rows: 1\n")
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


if __name__ == "__main__":
    main()
