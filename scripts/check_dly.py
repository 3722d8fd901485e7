#!/usr/bin/env python3
import re
import sys

KIT = "build/kit/kit.tcl"
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
CONSTANT_ONE = re.compile(r"^1'[bh]1$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\S+?)\s*;", re.M)


def dly_pins():
    """Each kit macro's DLY pins, from its LEF."""
    pins = {}
    for macro, lef in re.findall(r"^set kit_macro_lef\((\S+)\) (\S+)$", open(KIT).read(), re.M):
        pins[macro] = sorted(set(re.findall(r"^\s*PIN\s+(\w+_DLY)\s*$", open(lef).read(), re.M)))
    return pins


def net(text):
    return re.sub(r"\s+", "", text)


def check(netlist, pins):
    failures = []
    checked = 0
    for module in re.split(r"^\s*endmodule\b", open(netlist).read(), flags=re.M):
        instances = INSTANCE.findall(module)
        high = {net(a) for a, value in ASSIGN.findall(module) if CONSTANT_ONE.match(value)}
        for cell, _, body in instances:
            if cell == TIE_HIGH[0]:
                for pin, value in CONNECTION.findall(body):
                    if pin == TIE_HIGH[1]:
                        high.add(net(value))
        for cell, name, body in instances:
            if cell not in pins:
                continue
            connections = {pin: net(value) for pin, value in CONNECTION.findall(body)}
            for pin in pins[cell]:
                checked += 1
                value = connections.get(pin, "")
                if not (CONSTANT_ONE.match(value) or value in high):
                    failures.append(f"{name.strip()}/{pin} is on '{value or 'nothing'}'")
    return checked, failures


def main():
    if len(sys.argv) < 2:
        print("FAIL dly: no netlist given")
        return 1
    pins = dly_pins()
    status = 0
    for netlist in sys.argv[1:]:
        try:
            checked, failures = check(netlist, pins)
        except (OSError, UnicodeDecodeError) as error:
            print(f"FAIL dly: {netlist}: {error}")
            status = 1
            continue
        for failure in failures:
            print(f"FAIL dly: {netlist}: {failure}")
        if checked == 0:
            print(f"FAIL dly: {netlist}: no SRAM instance found")
            status = 1
        elif failures:
            status = 1
        else:
            print(f"PASS dly: {netlist}: {checked} DLY pins tied high")
    return status


if __name__ == "__main__":
    sys.exit(main())
