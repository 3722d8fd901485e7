"""Antenna ratios on a final GDS, with the metal and gates inside its macros.

Sign-off's antenna check runs check_antennas on the database, which sees a hardened partition or an SRAM
only through its abstract: not the wire inside it from its pin to its gates. This check runs the kit's
antenna deck on the GDS, made stricter in three places, as the sign-off tool's notes on the kit give it
("closing", ihp-sg13g2):
  - no net counts as diode-protected as a whole;
  - on each layer, a net's piece counts its metal unless a diode or driver diffusion over 0.16 um2 is
    joined to it by that layer or a lower one;
  - the cumulative ratio on each layer is the sum of those pieces' ratios.
The kit's own deck passes a net whose driver only a higher metal joins; this copy does not.

Every marker of the rules Ant.a to Ant.g fails the check, except an Ant.b marker whose cumulative ratio is
at most --stand (220 by default: the notes allow this deck's ratio up to 220 against the rule's 200), which
is listed as standing. A deck that does not run to its last rule, or a report that can't be read, fails.

    python3 scripts/check_antenna_gds.py --gds GDS --top CELL --out FOLDER [--threads N] [--stand R]
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Each edit: the kit's text, the stricter text, and how often the kit's deck holds it.
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)", 1),
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }', 1),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area", 1),
]

# The cumulative ratio that each Ant.b marker carries.
RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
LAST_RULE = "Ant.b_TopMetal2"


class Failure(Exception):
    pass


def strict_deck(pdk_root, path):
    """Writes the stricter copy of the kit's deck to path."""
    kit_deck = os.path.join(pdk_root, DECK)
    if not os.path.isfile(kit_deck):
        raise Failure(f"the kit's antenna deck is missing: {kit_deck}")
    with open(kit_deck) as deck:
        text = deck.read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            raise Failure(f"the kit's antenna deck holds '{old}' {found} times, not {count}: the edits do not fit it")
        text = text.replace(old, new)
    # The copy runs from another folder, so its includes are found from the kit's.
    lines = text.split("\n")
    script_dirs = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(script_dirs) != 1:
        raise Failure(f"the kit's antenna deck sets script_dir {len(script_dirs)} times, not once")
    lines[script_dirs[0]] = f"  script_dir = '{os.path.dirname(kit_deck)}'"
    with open(path, "w") as deck:
        deck.write("\n".join(lines))


def markers(report):
    """(rule, cell, x, y, values) for each marker of the report."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"{report}: cannot be read: {error}")
    rules = [category.findtext("name") for category in root.iter("category")]
    if LAST_RULE not in rules:
        raise Failure(f"{report}: no {LAST_RULE} section, so the deck did not reach its last rule")
    found = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = {}
        x = y = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: (") or text.startswith("box: ("):
                points = text.split("(", 1)[1].rstrip(")").split(";")
                xs = [float(point.split(",")[0]) for point in points]
                ys = [float(point.split(",")[1]) for point in points]
                x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            elif text.startswith("[#"):
                name, _, number = text[2:].partition("] float: ")
                try:
                    values[name] = float(number)
                except ValueError:
                    raise Failure(f"{report}: unreadable value '{text}' in a marker of {rule}")
        found.append((rule, cell, x, y, values))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the GDS's top cell")
    parser.add_argument("--out", required=True, help="folder for the deck, its log and its report")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--stand", type=float, default=220.0)
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.gds):
            raise Failure(f"no GDS: {arguments.gds}")
        os.makedirs(arguments.out, exist_ok=True)
        # The deck resolves a relative report path from elsewhere, so every path is made absolute.
        out = os.path.abspath(arguments.out)
        gds = os.path.abspath(arguments.gds)
        deck = os.path.join(out, "strict_antenna.drc")
        report = os.path.join(out, "antenna.lyrdb")
        log = os.path.join(out, "antenna.log")
        for old in (report, log):
            if os.path.exists(old):
                os.remove(old)
        strict_deck(os.environ.get("PDK_ROOT", "/opt/pdk"), deck)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
                   "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise Failure(f"the deck ended with status {status} (log: {log})")
        failed = standing = 0
        for rule, cell, x, y, values in markers(report):
            where = f"{cell} at ({x:.2f}, {y:.2f})" if x is not None else cell
            layer = rule[len("Ant.b_"):] if rule.startswith("Ant.b_") else None
            ratio = values.get(RATIOS.get(layer, ""), None)
            if ratio is not None and ratio <= arguments.stand:
                standing += 1
                print(f"stands: {rule} {where}: ratio {ratio:.1f}, at most {arguments.stand:.0f}")
            else:
                failed += 1
                figure = f": ratio {ratio:.1f}" if ratio is not None else ""
                print(f"FAIL: {rule} {where}{figure}")
        print(f"antenna on {arguments.gds}: {failed} markers fail, {standing} stand")
        return 1 if failed else 0
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
