#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from netlist import Netlist  # noqa: E402

KIT_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def clock_path(netlist, net, clock):
    path = []
    for _ in range(64):
        net = netlist.resolve(net)
        if net == clock:
            return path, None
        driver = netlist.driver.get(net)
        if driver is None:
            # Liberty gives a clock gate's output no function, so it is looked up by pin.
            gates = [name for name, (cell, pins) in netlist.insts.items()
                     if pins.get("GCLK") is not None and netlist.resolve(pins["GCLK"]) == net]
            if gates:
                return path, f"clock gate {gates[0]} drives net {net}"
            return path, f"net {net} has no driver"
        name, _ = driver
        cell, pins = netlist.insts[name]
        if not cell.startswith("sg13g2_buf_"):
            return path, f"{name} ({cell}) drives net {net}"
        path.append(name)
        net = pins["A"]
    return path, "more than 64 buffers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIB))
    parser.add_argument("--join-under-gate", action="store_true",
                        help="move the first RAM clock pin onto a clock gate's output before the check")
    args = parser.parse_args()

    failures = 0
    for path in args.netlist:
        netlist = Netlist(path, args.liberty)
        pins = []
        for name, (cell, connections) in sorted(netlist.insts.items()):
            if cell.startswith("RM_IHPSG13_"):
                pins += [(name, pin) for pin in sorted(connections) if pin in ("A_CLK", "B_CLK")]
        if not pins:
            print(f"FAIL {path}: no RAM clock pin")
            failures += 1
            continue

        if args.join_under_gate:
            gates = [name for name, (cell, _) in sorted(netlist.insts.items()) if cell.startswith("sg13g2_slgcp_")]
            if not gates:
                print(f"FAIL {path}: no clock gate to join a RAM under")
                failures += 1
                continue
            name, pin = pins[0]
            netlist.insts[name][1][pin] = netlist.insts[gates[0]][1]["GCLK"]
            print(f"{name}/{pin} moved onto the output of {gates[0]}")

        for name, pin in pins:
            buffers, problem = clock_path(netlist, netlist.insts[name][1][pin], args.clock)
            if problem:
                print(f"FAIL {path}: {name}/{pin} does not reach {args.clock} through buffers alone: {problem}")
                failures += 1
            else:
                print(f"PASS {path}: {name}/{pin} reaches {args.clock} through {len(buffers)} buffers")
    print(f"check_ram_clock: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
