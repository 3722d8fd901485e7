#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
CAPACITANCE_LIMITS = ("max_capacitance", "min_capacitance")
TRANSITION_LIMITS = ("max_transition", "min_transition")
GATE_DEPENDENT = ("ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")
EPSILON = 1e-6


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number")


# LIBERTY TOKENS
TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\[ \t]*\r?\n|\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<mark>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<other>.)
""", re.X | re.S)


def liberty_tokens(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise Failure(f"{path}:{line}: unexpected character {value!r}")
        if kind == "string":
            tokens.append(("string", re.sub(r"\\\r?\n", "", value[1:-1]), line))
        elif kind in ("mark", "word"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


# LIBERTY GROUPS
class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_arguments(tokens, at, path, opened):
    arguments = []
    words = []
    while at < len(tokens):
        kind, text, line = tokens[at]
        at += 1
        if kind == "mark" and text == ")":
            if words or arguments:
                arguments.append(" ".join(words))
            return arguments, at
        if kind == "mark" and text == ",":
            arguments.append(" ".join(words))
            words = []
        elif kind == "mark" and text != ":":
            raise Failure(f"{path}:{line}: {text!r} inside the parentheses opened on line {opened}")
        else:
            words.append(text)
    raise Failure(f"{path}: the parentheses opened on line {opened} are not closed")


def read_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    root = Group("file", [], 1)
    stack = [root]
    at = 0
    while at < len(tokens):
        kind, text, line = tokens[at]
        if kind == "mark" and text == "}":
            if len(stack) == 1:
                raise Failure(f"{path}:{line}: a closing brace with no open group")
            stack.pop()
            at += 1
            continue
        if kind == "mark" and text == ";":
            at += 1
            continue
        if kind != "word":
            raise Failure(f"{path}:{line}: a statement cannot begin with {text!r}")
        following = tokens[at + 1] if at + 1 < len(tokens) else ("mark", "end of file", line)
        if following[1] == ":":
            at += 2
            words = []
            last = following[2]
            # OpenROAD leaves the semicolon off some attributes (area), so a new line also ends a value.
            while at < len(tokens):
                value_kind, value, value_line = tokens[at]
                if value_kind == "mark" and value in ";{}":
                    break
                if words and value_line > last:
                    break
                words.append(value)
                last = value_line
                at += 1
            if at < len(tokens) and tokens[at][1] == "{":
                raise Failure(f"{path}:{tokens[at][2]}: attribute {text} is followed by an opening brace")
            if at < len(tokens) and tokens[at][1] == ";":
                at += 1
            if not words:
                raise Failure(f"{path}:{line}: attribute {text} has no value")
            stack[-1].simple[text] = " ".join(words)
        elif following[1] == "(":
            arguments, at = read_arguments(tokens, at + 2, path, following[2])
            if at < len(tokens) and tokens[at][1] == "{":
                group = Group(text, arguments, line)
                # A group inside one of its own kind means a closing brace went missing above it.
                for outer in stack:
                    if outer.kind == text:
                        raise Failure(f"{path}:{line}: group {text}({', '.join(arguments)}) opens inside"
                                      f" {outer.kind}({', '.join(outer.arguments)}) of line {outer.line},"
                                      f" so a closing brace is missing between them")
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].complex.setdefault(text, []).append(arguments)
                if at < len(tokens) and tokens[at][1] == ";":
                    at += 1
        else:
            raise Failure(f"{path}:{line}: {text} is followed by {following[1]!r}, neither ':' nor '('")
    if len(stack) > 1:
        group = stack[-1]
        raise Failure(f"{path}: group {group.kind}({', '.join(group.arguments)}) opened on line {group.line}"
                      f" is not closed")
    return root


# LIBERTY PINS
def time_scale(library, path):
    text = library.simple.get("time_unit", "1ns")
    match = re.fullmatch(r"\s*(\d*\.?\d+)\s*(ps|ns|us)\s*", text)
    if not match:
        raise Failure(f"{path}: time_unit {text!r} is not understood")
    return float(match.group(1)) * {"ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]


def capacitance_scale(library, path):
    units = library.complex.get("capacitive_load_unit")
    if not units or len(units[0]) != 2:
        raise Failure(f"{path}: no capacitive_load_unit(VALUE, UNIT) in library {library.arguments}")
    scale = {"ff": 1.0, "pf": 1e3}.get(units[0][1].strip().lower())
    if scale is None:
        raise Failure(f"{path}: capacitive_load_unit {units[0][1]!r} is not understood")
    return number(units[0][0], path) * scale


def bus_members(bus, pin, path):
    members = []
    for name in pin.arguments:
        range_match = re.fullmatch(r"(\d+)\s*:\s*(\d+)", name)
        if re.fullmatch(r"\d+", name):
            members.append(f"{bus.arguments[0]}[{name}]")
        elif range_match:
            first, last = int(range_match.group(1)), int(range_match.group(2))
            step = 1 if last >= first else -1
            members.extend(f"{bus.arguments[0]}[{bit}]" for bit in range(first, last + step, step))
        else:
            members.append(name)
    if not members:
        raise Failure(f"{path}:{pin.line}: pin group with no name")
    return members


def arc_tables(timing, scale, path):
    tables = {}
    for table in timing.groups:
        if "values" not in table.complex:
            continue
        where = f"{path}:{table.line}"
        values = [number(value, where) * scale
                  for arguments in table.complex["values"]
                  for text in arguments
                  for value in text.split(",") if value.strip()]
        if not values:
            raise Failure(f"{where}: table {table.kind} has no values")
        tables[table.kind] = (min(values), max(values))
    return tables


def pin_figures(pin, picoseconds, femtofarads, path):
    figures = {"direction": pin.simple.get("direction", "none")}
    for name in CAPACITANCES + CAPACITANCE_LIMITS:
        if name in pin.simple:
            figures[name] = number(pin.simple[name], f"{path}:{pin.line}") * femtofarads
    for name in TRANSITION_LIMITS:
        if name in pin.simple:
            figures[name] = number(pin.simple[name], f"{path}:{pin.line}") * picoseconds
    arcs = {}
    for timing in pin.children("timing"):
        mode = " ".join(",".join(arguments) for arguments in timing.complex.get("mode", []))
        key = (timing.simple.get("related_pin", ""), timing.simple.get("timing_type", "combinational"),
               timing.simple.get("timing_sense", ""), timing.simple.get("when", ""), mode)
        # Two arcs with the same key (one per when condition left out, say) are told apart by their order.
        occurrence = 1
        while key + (occurrence,) in arcs:
            occurrence += 1
        arcs[key + (occurrence,)] = arc_tables(timing, picoseconds, path)
    figures["arcs"] = arcs
    return figures


def read_corner(path, cell):
    root = read_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups, expected one")
    library = libraries[0]
    cells = [group for group in library.children("cell") if group.arguments[:1] == [cell]]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cell groups named {cell}, expected one")
    picoseconds = time_scale(library, path)
    femtofarads = capacitance_scale(library, path)

    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            members = [(name, group) for name in group.arguments]
        elif group.kind in ("bus", "bundle"):
            if not group.children("pin"):
                raise Failure(f"{path}:{group.line}: {group.kind} {group.arguments} has no pin groups")
            members = [(name, pin) for pin in group.children("pin") for name in bus_members(group, pin, path)]
        else:
            continue
        for name, pin in members:
            if name in pins:
                raise Failure(f"{path}:{pin.line}: pin {name} is defined twice")
            pins[name] = pin_figures(pin, picoseconds, femtofarads, path)
    if not pins:
        raise Failure(f"{path}: cell {cell} has no pins")
    return {
        "library": ",".join(library.arguments),
        "voltage": library.simple.get("nom_voltage", "none"),
        "temperature": library.simple.get("nom_temperature", "none"),
        "pins": pins,
    }


# LEF PINS
def read_lef(path, cell):
    text = read_text(path)
    pins = {}
    size = "none"
    found = inside = obstruction = port = False
    pin = None
    model = "OXIDE1"
    for line_number, line in enumerate(text.splitlines(), 1):
        for statement in line.split("#", 1)[0].split(";"):
            words = statement.split()
            if not words:
                continue
            keyword = words[0]
            where = f"{path}:{line_number}"
            if not inside:
                inside = words[:2] == ["MACRO", cell]
                if inside and found:
                    raise Failure(f"{where}: macro {cell} is defined twice")
                found = found or inside
                continue
            if pin is None:
                if keyword == "SIZE":
                    size = " ".join(words[1:])
                elif keyword == "PIN" and not obstruction:
                    pin = words[1]
                    model = "OXIDE1"
                    if pin in pins:
                        raise Failure(f"{where}: pin {pin} is defined twice")
                    pins[pin] = {"direction": None, "antenna": {}}
                elif keyword == "OBS":
                    obstruction = True
                elif keyword == "END" and obstruction:
                    obstruction = False
                elif words == ["END", cell]:
                    inside = False
                continue
            if keyword == "PORT":
                port = True
            elif keyword == "END" and port:
                port = False
            elif words == ["END", pin]:
                pin = None
            elif port:
                continue
            elif keyword == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif keyword == "ANTENNAMODEL":
                model = words[1]
            elif keyword.startswith("ANTENNA"):
                if len(words) < 2:
                    raise Failure(f"{where}: {keyword} has no value")
                layer = words[words.index("LAYER") + 1] if "LAYER" in words[:-1] else ""
                key = (keyword, layer, model if keyword in GATE_DEPENDENT else "")
                if key in pins[pin]["antenna"]:
                    raise Failure(f"{where}: {keyword} given twice for pin {pin} on layer {layer or 'none'}")
                pins[pin]["antenna"][key] = number(words[1], where)
    if inside or pin is not None:
        raise Failure(f"{path}: macro {cell} or pin {pin} has no END")
    if not found:
        raise Failure(f"{path}: no MACRO {cell}")
    return {"size": size, "pins": pins}


# LEF TEXT DIFF
def antenna_line(line):
    words = line.split()
    return bool(words) and words[0].startswith("ANTENNA")


def lef_diffs(old_path, new_path):
    texts = []
    antennas = []
    for path in (old_path, new_path):
        lines = [line.rstrip() for line in read_text(path).splitlines()]
        texts.append([line for line in lines if not antenna_line(line)])
        tagged = []
        pin = ""
        for line in lines:
            start = re.match(r"\s*PIN\s+(\S+)", line)
            pin = start.group(1) if start else pin
            if antenna_line(line):
                tagged.append(f"{pin}: {' '.join(line.split())}")
        antennas.append(tagged)
    geometry = list(difflib.unified_diff(texts[0], texts[1], old_path, new_path, lineterm=""))
    antenna = list(difflib.unified_diff(antennas[0], antennas[1], old_path, new_path, lineterm="", n=0))
    return geometry, antenna


def changed_lines(diff):
    return sum(line[:1] in "+-" and line[:3] not in ("+++", "---") for line in diff)


# VIEWS
def read_views(folder, cell):
    views = {"lef": read_lef(os.path.join(folder, f"{cell}.lef"), cell), "corners": {}}
    for corner in CORNERS:
        views["corners"][corner] = read_corner(os.path.join(folder, f"{cell}_{corner}.lib"), cell)
    return views


def check_pin_sets(old, new, cell):
    names = {}
    for label, views in (("old", old), ("new", new)):
        names[f"{label} {cell}.lef"] = set(views["lef"]["pins"])
        for corner in CORNERS:
            names[f"{label} {cell}_{corner}.lib"] = set(views["corners"][corner]["pins"])
    every = set().union(*names.values())
    problems = []
    for pin in sorted(every):
        present = [view for view, held in names.items() if pin in held]
        absent = [view for view, held in names.items() if pin not in held]
        if not absent:
            continue
        if len(present) < len(absent):
            problems.append(f"{pin} is only in {', '.join(present)}")
        else:
            problems.append(f"{pin} is missing from {', '.join(absent)}")
    if problems:
        raise Failure("pins not in every view:\n  " + "\n  ".join(problems))
    return sorted(every, key=pin_order)


def pin_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# COMPARISON
def differs(old, new):
    if old is None or new is None:
        return old is not new
    return abs(new - old) > EPSILON


def signed(value, digits):
    text = f"{value:+.{digits}f}"
    return text[1:] if float(text) == 0 else text


def plain(value, digits):
    return "n/a" if value is None else f"{value:.{digits}f}"


def arc_label(key):
    related, timing_type, sense, when, mode, occurrence = key
    label = f"{related or '(no related pin)'} {timing_type}"
    label += f" {sense}" if sense else ""
    label += f" when {when}" if when else ""
    label += f" mode {mode}" if mode else ""
    label += f" #{occurrence}" if occurrence > 1 else ""
    return label


def compare(old, new, pins):
    result = {"capacitance": [], "figures": [], "arcs": [], "largest": [], "antenna": [],
              "direction_pins": set(), "capacitance_pins": set(), "figure_pins": set(), "antenna_pins": set(),
              "added": 0, "removed": 0, "changed": 0, "worst": None,
              "arc_counts": {corner: sum(len(figures["arcs"]) for figures in old["corners"][corner]["pins"].values())
                             for corner in CORNERS},
              "antenna_count": sum(len(figures["antenna"]) for figures in old["lef"]["pins"].values())}

    for pin in pins:
        directions = []
        for views in (old, new):
            found = sorted({views["corners"][corner]["pins"][pin]["direction"] for corner in CORNERS})
            directions.append("/".join(found))
        if directions[0] != directions[1]:
            result["direction_pins"].add(pin)
            direction = f"{directions[1]} (was {directions[0]})"
        else:
            direction = directions[0]

        # capacitance per corner
        row = [f"``{pin}``", direction]
        for corner in CORNERS:
            before = old["corners"][corner]["pins"][pin]
            after = new["corners"][corner]["pins"][pin]
            values = [before.get("capacitance"), after.get("capacitance")]
            row += [plain(values[0], 2), plain(values[1], 2),
                    signed(values[1] - values[0], 2) if None not in values else "n/a"]
            for name in CAPACITANCES + CAPACITANCE_LIMITS + TRANSITION_LIMITS:
                if not differs(before.get(name), after.get(name)):
                    continue
                if name in CAPACITANCES:
                    result["capacitance_pins"].add(pin)
                if name != "capacitance":
                    result["figure_pins"].add(pin)
                    unit = "ps" if name in TRANSITION_LIMITS else "fF"
                    change = after[name] - before[name] if name in before and name in after else None
                    result["figures"].append([f"``{pin}``", f"{name} ({unit})", corner,
                                              plain(before.get(name), 2), plain(after.get(name), 2),
                                              "n/a" if change is None else signed(change, 2)])
        result["capacitance"].append(row)

        # timing arcs per corner
        for corner in CORNERS:
            before = old["corners"][corner]["pins"][pin]["arcs"]
            after = new["corners"][corner]["pins"][pin]["arcs"]
            largest = None
            changed_arcs = 0
            for key in sorted(set(before) | set(after)):
                if key not in after:
                    state = "removed"
                elif key not in before:
                    state = "added"
                else:
                    state = "changed"
                rows = []
                for table in sorted(set(before.get(key, {})) | set(after.get(key, {}))):
                    was = before.get(key, {}).get(table)
                    now = after.get(key, {}).get(table)
                    note = state
                    if was and now:
                        changes = (now[0] - was[0], now[1] - was[1])
                        if max(abs(change) for change in changes) <= EPSILON:
                            continue
                        for change in changes:
                            if largest is None or abs(change) > abs(largest[0]):
                                largest = (change, key, table)
                        change_text = [signed(change, 2) for change in changes]
                    else:
                        change_text = ["n/a", "n/a"]
                        if state == "changed":
                            note = "table added" if now else "table removed"
                    rows.append([f"``{pin}``", corner, arc_label(key), note, table, span(was), span(now)]
                                + change_text)
                if rows:
                    result[state] += 1
                    changed_arcs += 1
                    result["arcs"].extend(rows)
            if changed_arcs:
                if largest:
                    worst = result["worst"]
                    if worst is None or abs(largest[0]) > abs(worst[0]):
                        result["worst"] = (largest[0], pin, corner, largest[1], largest[2])
                    summary = [signed(largest[0], 2), f"{arc_label(largest[1])}, {largest[2]}"]
                else:
                    summary = ["n/a", "arcs or tables added or removed only"]
                result["largest"].append([f"``{pin}``", corner, str(changed_arcs)] + summary)

        # antenna figures
        before = old["lef"]["pins"][pin]["antenna"]
        after = new["lef"]["pins"][pin]["antenna"]
        for key in sorted(set(before) | set(after)):
            was, now = before.get(key), after.get(key)
            if not differs(was, now):
                continue
            result["antenna_pins"].add(pin)
            keyword, layer, model = key
            result["antenna"].append([f"``{pin}``", keyword, layer or "n/a", model or "n/a",
                                      plain(was, 4), plain(now, 4),
                                      signed(now - was, 4) if None not in (was, now) else "n/a"])
    return result


def span(values):
    return "n/a" if values is None else f"{values[0]:.2f} to {values[1]:.2f}"


# REPORT
def table(title, header, rows, empty):
    lines = [title, "-" * len(title), ""]
    if not rows:
        return lines + [empty, ""]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def summary_lines(pins, result, geometry):
    worst = result["worst"]
    if worst:
        largest = (f"largest arc change: {signed(worst[0], 2)} ps on {worst[1]} ({worst[2]},"
                   f" {arc_label(worst[3])}, {worst[4]})")
    else:
        largest = "largest arc change: 0.00 ps"
    arcs = ", ".join(f"{count} {corner}" for corner, count in result["arc_counts"].items())
    return [
        f"pins compared: {len(pins)}",
        f"arcs compared (old): {arcs}",
        f"antenna figures compared (old): {result['antenna_count']}",
        f"pins whose direction differs: {len(result['direction_pins'])}",
        f"pins whose capacitance differs: {len(result['capacitance_pins'])}",
        f"pins whose capacitance limits or transition limits differ: {len(result['figure_pins'])}",
        f"arcs added: {result['added']}, arcs removed: {result['removed']}, arcs changed: {result['changed']}"
        f" (counted per corner)",
        largest,
        f"pins whose antenna figures differ: {len(result['antenna_pins'])}",
        "LEF outside the antenna figures: " + (f"differs, {changed_lines(geometry)} lines" if geometry else "same"),
    ]


def report(arguments, old, new, pins, result, geometry):
    title = f"Pin views of {arguments.cell}"
    lines = [title, "=" * len(title), "",
             f"The views in ``{arguments.new}`` (new) are compared with those in ``{arguments.old}`` (old).",
             "Capacitances are in fF, and arc values and their changes (new minus old) are in ps.", ""]
    corner_rows = []
    for corner in CORNERS:
        was, now = old["corners"][corner], new["corners"][corner]
        corner_rows.append([corner, was["library"], now["library"], f"{was['voltage']} V, {was['temperature']} C",
                            f"{now['voltage']} V, {now['temperature']} C"])
    lines += table("Corners", ["corner", "old library", "new library", "old nominal", "new nominal"],
                   corner_rows, "")
    header = ["pin", "direction"] + [f"{corner} {column}" for corner in CORNERS for column in ("old", "new", "diff")]
    lines += table("Pin capacitance", header, result["capacitance"], "")
    lines += table("Other pin figures",
                   ["pin", "figure", "corner", "old", "new", "diff"], result["figures"],
                   "No split capacitance, capacitance limit or transition limit differs.")
    lines += table("Timing arcs",
                   ["pin", "corner", "arc", "change", "table", "old", "new", "min diff", "max diff"],
                   result["arcs"], "No arc was added or removed, and no arc value changed.")
    lines += table("Largest arc change per pin and corner",
                   ["pin", "corner", "arcs", "largest diff", "on"], result["largest"], "No arc differs.")
    lines += table("Antenna figures", ["pin", "figure", "layer", "model", "old", "new", "diff"],
                   result["antenna"], "No antenna figure differs.")
    lines += ["Summary", "-------", ""]
    lines += [f"- {line}" for line in summary_lines(pins, result, geometry)]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of two releases of a partition's views.")
    parser.add_argument("--old", required=True, help="views folder of the reference release")
    parser.add_argument("--new", required=True, help="views folder of the candidate")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", help="reStructuredText report, printed when not given")
    parser.add_argument("--lef-diff", action="store_true", help="print the LEF diffs with and without antennas")
    arguments = parser.parse_args()

    try:
        old = read_views(arguments.old, arguments.cell)
        new = read_views(arguments.new, arguments.cell)
        pins = check_pin_sets(old, new, arguments.cell)
        geometry, antenna = lef_diffs(os.path.join(arguments.old, f"{arguments.cell}.lef"),
                                      os.path.join(arguments.new, f"{arguments.cell}.lef"))
    except Failure as failure:
        print(f"compare_pins: FAIL, {failure}", file=sys.stderr)
        return 1
    result = compare(old, new, pins)

    text = report(arguments, old, new, pins, result, geometry)
    if arguments.out:
        partial = arguments.out + ".part"
        with open(partial, "w") as output:
            output.write(text)
        os.replace(partial, arguments.out)
        print(f"compare_pins: report in {arguments.out}")
    else:
        print(text)
    for line in summary_lines(pins, result, geometry):
        print(f"compare_pins: {line}")

    if arguments.lef_diff:
        print("LEF diff without the antenna lines:")
        print("\n".join(geometry) if geometry else "(none)")
        print("Antenna lines only:")
        print("\n".join(antenna) if antenna else "(none)")
    if geometry:
        print(f"compare_pins: FAIL, the LEFs differ outside the pins' antenna figures"
              f" ({changed_lines(geometry)} lines, see --lef-diff)", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
