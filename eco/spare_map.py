#!/usr/bin/env python3
"""Release 1.3's metal-only patch: the new logic mapped onto the top's spare cells."""
import argparse
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

WIDTH = 2048
MAX_FANOUT = 8
ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}
TIMING_LOOP = "u_front_end.u_timing_loop_filter"
CARRIER_LOOP = "u_front_end.u_carrier_loop_filter"
LOOPS = {
    "timing": (TIMING_LOOP, "u_front_end.u_gardner_detector.error", 4, "u_registers.timing_enable"),
    "carrier": (CARRIER_LOOP, "u_front_end.u_phase_detector.error", 12, "u_registers.carrier_enable"),
}
NEW_REGISTERS = {
    "timing_flag": f"{TIMING_LOOP}.limit_flag",
    "carrier_flag": f"{CARRIER_LOOP}.limit_flag",
    "timing_sticky": "u_registers.status_timing_limit",
    "carrier_sticky": "u_registers.status_carrier_limit",
}
SPARE_PINS = {
    "nand2_2": (["A", "B"], "Y"),
    "nor2_2": (["A", "B"], "Y"),
    "inv_4": (["A"], "Y"),
    "a21oi_2": (["A1", "A2", "B1"], "Y"),
    "mux2_2": (["A0", "A1", "S"], "X"),
}


# DEF
def read_def(path):
    components = {}
    layers = {}
    section = None
    pending = ""
    net = None
    for line in open(path):
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            pending += line
            if ";" in line:
                found = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', pending.replace("\n", " "))
                if found:
                    components[found.group(1).replace("\\", "")] = (
                        found.group(2), int(found.group(3)) / 1000, int(found.group(4)) / 1000)
                pending = ""
        elif section == "nets":
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                layers[net] = set()
            if net is not None:
                for found in re.finditer(r'(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)', text):
                    layers[net].add(found.group(1))
    return components, layers


# SIGNATURES
def register_bits(prefix, count):
    return [f"reg:{prefix}[{bit}]/Q" for bit in range(count)]


def logical(values, inverted, key, mask):
    return values[key] ^ (mask if key in inverted else 0)


def clamp_signatures(values, inverted, loop, mask):
    block, error, gain_bit, _ = LOOPS[loop]
    integrator = register_bits(f"{block}.integrator", 24)
    error_bits = register_bits(error, 11)
    shift = [f"reg:u_registers.loop_gains[{gain_bit + bit}]/Q" for bit in range(4)]
    for key in integrator + error_bits + shift:
        values.setdefault(key, 0)
    negative = positive = 0
    for lane in range(WIDTH):
        def word(keys):
            return sum((((values[key] >> lane) & 1) ^ (key in inverted)) << bit for bit, key in enumerate(keys))
        accumulator = word(integrator) - (1 << 24 if word(integrator) >> 23 else 0)
        sample = word(error_bits) - (1 << 11 if word(error_bits) >> 10 else 0)
        total = (accumulator + ((sample << 12) >> word(shift))) & ((1 << 25) - 1)
        clamped = ((total >> 24) ^ (total >> 23)) & 1
        negative |= (clamped & (total >> 24)) << lane
        positive |= (clamped & ~(total >> 24) & 1) << lane
    return negative, positive


def matches(value, target, polarity, mask):
    return value == (target if polarity else ~target & mask)


# PLAN
class Plan:
    def __init__(self, args):
        self.netlist = Netlist(args.netlist, args.liberty)
        self.components, self.layers = read_def(args.def_file)
        self.inverted = self.netlist.inverted_keys()
        self.mask = (1 << WIDTH) - 1
        self.log = []
        self.edits = []
        self.used = {}
        self.groups = {}
        for name, (master, x, y) in self.components.items():
            found = re.match(r'spare_(\d+)_(\w+)$', name)
            if found and not found.group(2).startswith("tie"):
                self.groups.setdefault(int(found.group(1)), {})[found.group(2).replace("sg13g2_", "")] = (name, x, y)

    def where(self, name):
        _, x, y = self.components[name]
        return x, y

    def centre(self, pattern):
        points = [(x, y) for name, (_, x, y) in self.components.items() if re.match(pattern, name)]
        if not points:
            raise SystemExit(f"no cell matches {pattern}")
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    def nearest_groups(self, point, count):
        ranked = sorted(self.groups, key=lambda g: math.dist(point, self.centre_of(g)))
        return [g for g in ranked if g not in self.used][:count]

    def centre_of(self, group):
        cells = self.groups[group].values()
        return sum(c[1] for c in cells) / len(cells), sum(c[2] for c in cells) / len(cells)

    def take(self, groups, kind, role):
        for group in groups:
            taken = self.used.setdefault(group, {})
            if kind in self.groups[group] and kind not in taken:
                taken[kind] = role
                return self.groups[group][kind][0], group
        raise SystemExit(f"no spare {kind} left in groups {groups} for {role}")

    def net_pins(self, net):
        pins = list(self.netlist.loads.get(net, []))
        if net in self.netlist.driver:
            pins.append(self.netlist.driver[net])
        return [self.where(name) for name, _ in pins if name in self.components]

    def routable(self, net):
        return net in self.layers and self.layers[net] <= ALLOWED_LAYERS and "clk" not in net

    # The kit's fanout limit of 8 holds on every net that takes a new load.
    def has_room(self, net):
        return len(self.netlist.loads.get(net, [])) < MAX_FANOUT

    # The nearest net that carries the signal in the asked polarity and lies on Metal1 to Metal4 only,
    # since its wiring is replaced and the upper layers must not change.
    def pick(self, label, candidates, point):
        usable = [(min((math.dist(point, p) for p in self.net_pins(net)), default=1e9), net)
                  for net in candidates if self.routable(net) and self.has_room(net)]
        if not usable:
            raise SystemExit(f"no routable net carries {label}: {sorted(candidates)[:8]}")
        distance, net = min(usable)
        self.log.append(f"net {label}: {net} ({distance:.0f} um from its spare group, "
                        f"{len(candidates)} nets carry it, layers {'/'.join(sorted(self.layers[net]))})")
        return net

    def connect(self, inst, pin, net, note):
        self.edits.append({"inst": inst, "pin": pin, "net": net, "note": note})
        self.netlist.connect(inst, pin, net)


def search(plan):
    netlist = plan.netlist
    mask = plan.mask
    random.seed(1)
    values = {}
    every = netlist.simulate(list(netlist.driver), values, WIDTH)
    found = {}

    def collect(label, target, polarity, table=every):
        found[label] = [net for net, value in table.items() if matches(value, target, polarity, mask)]

    def register(name):
        return logical(values, plan.inverted, f"reg:{name}/Q", mask)

    step = register("u_front_end.step")
    for loop, (_, _, _, enable) in LOOPS.items():
        collect(f"{loop}_not_step_enable", step & register(enable), 0)
    collect("write_status", register("u_registers.write_status"), 1)
    for bit in (1, 2):
        collect(f"wdata{bit}", register(f"u_handshake.access_wdata[{bit}]"), 1)
    address = [register(f"u_handshake.access_addr[{bit}]") if f"reg:u_handshake.access_addr[{bit}]/Q" in values else None
               for bit in range(12)]
    local = register("u_registers.decoded_valid") & ~register("u_registers.decoded_mf_read") \
        & register("u_registers.decoded_local")
    identity = local & ~address[4] & ~address[3] & ~address[2] & mask
    collect("not_local_read", local, 0)
    collect("address4", address[4], 1)
    collect("status_address", address[3] & ~address[2] & mask, 1)
    collect("not_id_read", identity, 0)
    for bit in (0, 1, 2):
        flop = netlist.insts[f"u_registers.read_data[{bit}]$_DFFE_PP_"][1]
        collect(f"read_data{bit}_next", every[netlist.resolve(flop["D"])], 1)
        collect(f"not_read_data{bit}_next", every[netlist.resolve(flop["D"])], 0)

    # The clamp conditions are matched with the step and the loop enabled, since the flag ANDs them in.
    for loop, (block, _, _, enable) in LOOPS.items():
        forced = {"reg:u_front_end.step/Q": mask}
        key = f"reg:{enable}/Q"
        forced[key] = 0 if key in plan.inverted else mask
        cone = [pins["D"] for name, (_, pins) in netlist.insts.items()
                if name.startswith(f"{block}.integrator[") and "D" in pins]
        table = netlist.simulate(cone, forced, WIDTH)
        negative, positive = clamp_signatures(forced, plan.inverted, loop, mask)
        collect(f"{loop}_not_negative_clamp", negative, 0, table)
        collect(f"{loop}_not_positive_clamp", positive, 0, table)
    for label, nets in found.items():
        if not nets and not label.startswith("not_read_data"):
            raise SystemExit(f"no net of the frozen top carries {label}")
    return found


def flop_pins(plan, name):
    return plan.netlist.insts[name][1]


def reset_net(plan, pattern, point):
    best = None
    for name, (cell, pins) in plan.netlist.insts.items():
        if not re.match(pattern, name) or not re.search(r'\$_DFFE?_PN[01]', name):
            continue
        net = pins.get("RESET_B")
        if not net or not plan.routable(net) or not plan.has_room(net) or name not in plan.components:
            continue
        distance = math.dist(point, plan.where(name))
        if best is None or distance < best[0]:
            best = (distance, net, name)
    if best is None:
        raise SystemExit(f"no reset net found near {pattern}")
    plan.log.append(f"reset for {pattern}: {best[1]} (RESET_B of {best[2]}, {best[0]:.0f} um)")
    return best[1]


# The spare flop goes into the chain between two flops A and B on the clk tree, next to it: A's Q feeds
# its SCD, and its Q feeds B's SCD in place of A's.
def scan_link(plan, spare, taken):
    point = plan.where(spare)
    best = None
    for name, (cell, pins) in plan.netlist.insts.items():
        if not cell.startswith("sg13g2_sdfrbpq") or name.startswith("spare_") or name in taken:
            continue
        scan_net = pins.get("SCD")
        driver = plan.netlist.driver.get(scan_net)
        if driver is None or driver[1] != "Q":
            continue
        previous = driver[0]
        previous_cell, previous_pins = plan.netlist.insts[previous]
        if not previous_cell.startswith("sg13g2_sdfrbpq") or previous in taken:
            continue
        if "pclk" in pins.get("CLK", "pclk") or "pclk" in previous_pins.get("CLK", "pclk"):
            continue
        if not (plan.routable(scan_net) and plan.routable(pins.get("SCE", "")) and plan.has_room(pins["SCE"])):
            continue
        if name not in plan.components or previous not in plan.components:
            continue
        distance = math.dist(point, plan.where(name)) + math.dist(point, plan.where(previous))
        if best is None or distance < best[0]:
            best = (distance, previous, name, scan_net, pins["SCE"])
    if best is None:
        raise SystemExit(f"no scan link found for {spare}")
    return best


def build(plan, found):
    log = plan.log
    groups = {}
    for loop, (block, _, _, _) in LOOPS.items():
        groups[loop] = plan.nearest_groups(plan.centre(re.escape(block) + r"\.integrator\["), 1)
        plan.used[groups[loop][0]] = {}
    registers = plan.centre(r"u_registers\.read_data\[[012]\]\$")
    near_registers = plan.nearest_groups(registers, 8)
    for group in near_registers:
        plan.used[group] = {}
    log.append(f"groups: timing loop {groups['timing']}, carrier loop {groups['carrier']}, "
               f"register block {near_registers}")
    flops = {}

    # LOOP FLAGS
    # flag = step & enable & (negative clamp | positive clamp), one AOI on the inverted terms
    for loop, (block, _, _, _) in LOOPS.items():
        group = groups[loop]
        point = plan.centre_of(group[0])
        negative = plan.pick(f"{loop} not negative clamp", found[f"{loop}_not_negative_clamp"], point)
        positive = plan.pick(f"{loop} not positive clamp", found[f"{loop}_not_positive_clamp"], point)
        step_enable = plan.pick(f"{loop} not step and enable", found[f"{loop}_not_step_enable"], point)
        aoi, _ = plan.take(group, "a21oi_2", f"{loop} flag set")
        flop, _ = plan.take(group, "sdfrbpq_1", f"{loop} flag")
        flag_d = f"eco1_{loop}_flag_d"
        flag = f"eco1_{loop}_flag"
        plan.connect(aoi, "A1", negative, "not negative clamp")
        plan.connect(aoi, "A2", positive, "not positive clamp")
        plan.connect(aoi, "B1", step_enable, "not step and enable")
        plan.connect(aoi, "Y", flag_d, "flag set")
        plan.connect(flop, "D", flag_d, "flag set")
        plan.connect(flop, "Q", flag, "flag")
        plan.connect(flop, "RESET_B", reset_net(plan, re.escape(block) + r"\.", plan.where(flop)), "rst_n")
        flops[f"{loop}_flag"] = flop

    # STICKY BITS
    for loop, bit in (("timing", 1), ("carrier", 2)):
        nand, group = plan.take(near_registers, "nand2_2", f"{loop} clear")
        aoi, _ = plan.take([group], "a21oi_2", f"{loop} sticky")
        inverter, _ = plan.take([group], "inv_4", f"{loop} sticky")
        flop, _ = plan.take([group], "sdfrbpq_1", f"{loop} limit bit")
        point = plan.centre_of(group)
        clear = f"eco1_{loop}_clear"
        hold = f"eco1_{loop}_sticky_n"
        sticky_d = f"eco1_{loop}_sticky_d"
        sticky = f"eco1_{loop}_limit"
        plan.connect(nand, "A", plan.pick("write_status", found["write_status"], point), "write STATUS")
        plan.connect(nand, "B", plan.pick(f"access_wdata[{bit}]", found[f"wdata{bit}"], point), f"wdata[{bit}]")
        plan.connect(nand, "Y", clear, "no clear")
        plan.connect(aoi, "A1", sticky, "bit")
        plan.connect(aoi, "A2", clear, "no clear")
        plan.connect(aoi, "B1", f"eco1_{loop}_flag", "flag")
        plan.connect(aoi, "Y", hold, "next bit, inverted")
        plan.connect(inverter, "A", hold, "next bit, inverted")
        plan.connect(inverter, "Y", sticky_d, "next bit")
        plan.connect(flop, "D", sticky_d, "next bit")
        plan.connect(flop, "Q", sticky, "bit")
        plan.connect(flop, "RESET_B", reset_net(plan, r"u_registers\.", plan.where(flop)), "rst_n")
        flops[f"{loop}_sticky"] = flop

    # READ DATA
    # STATUS[2:1] and ID[1:0] change only where a local read is decoded, so each read_data bit takes its
    # old next value except there: bit 0 reads 0 at ID, bit 1 reads 1 at ID and the timing bit at STATUS,
    # and bit 2 the carrier bit at STATUS.
    point = registers
    not_local = plan.pick("not a local read", found["not_local_read"], point)
    address4 = plan.pick("access_addr[4]", found["address4"], point)
    status_address = plan.pick("access_addr[3] and not access_addr[2]", found["status_address"], point)
    not_id = plan.pick("not an ID read", found["not_id_read"], point)

    def gate(kind, role, pins, output):
        cell, _ = plan.take(near_registers, kind, role)
        for pin, (net, note) in pins.items():
            plan.connect(cell, pin, net, note)
        plan.connect(cell, SPARE_PINS[kind][1], output, role)
        return output

    # An inverted old next value is taken from the frozen logic where a net carries it, else from a spare
    # inverter on the old one.
    def not_next(bit):
        if found[f"not_read_data{bit}_next"]:
            return plan.pick(f"not read_data[{bit}] next", found[f"not_read_data{bit}_next"], point)
        old = flop_pins(plan, f"u_registers.read_data[{bit}]$_DFFE_PP_")["D"]
        return gate("inv_4", f"read_data[{bit}] next, inverted", {"A": (old, f"old read_data[{bit}] next")},
                    f"eco1_not_read_data{bit}_next")

    low = gate("nor2_2", "local read below 0x010", {"A": (not_local, "not a local read"),
                                                     "B": (address4, "access_addr[4]")}, "eco1_low_read")
    not_status = gate("nand2_2", "not a STATUS read", {"A": (low, "local read below 0x010"),
                                                       "B": (status_address, "access_addr[3:2] = 2")},
                      "eco1_not_status_read")
    status = gate("inv_4", "STATUS read", {"A": (not_status, "not a STATUS read")}, "eco1_status_read")
    identity = gate("inv_4", "ID read", {"A": (not_id, "not an ID read")}, "eco1_id_read")

    next0 = gate("nor2_2", "read_data[0] next", {"A": (not_next(0), "old read_data[0] next, inverted"),
                                                  "B": (identity, "ID read")}, "eco1_read_data0_d")
    keep1 = gate("a21oi_2", "read_data[1] set", {"A1": ("eco1_timing_limit", "timing limit bit"),
                                                 "A2": (status, "STATUS read"), "B1": (identity, "ID read")},
                 "eco1_read_data1_keep")
    next1 = gate("nand2_2", "read_data[1] next", {"A": (not_next(1), "old read_data[1] next, inverted"),
                                                   "B": (keep1, "no set")}, "eco1_read_data1_d")
    keep2 = gate("a21oi_2", "read_data[2] set", {"A1": ("eco1_carrier_limit", "carrier limit bit"),
                                                 "A2": (status, "STATUS read")}, "eco1_read_data2_keep")
    next2 = gate("nand2_2", "read_data[2] next", {"A": (not_next(2), "old read_data[2] next, inverted"),
                                                   "B": (keep2, "no set")}, "eco1_read_data2_d")
    for bit, net in ((0, next0), (1, next1), (2, next2)):
        plan.connect(f"u_registers.read_data[{bit}]$_DFFE_PP_", "D", net, f"read_data[{bit}] next")

    # SCAN
    taken = set()
    chains = []
    for role, flop in flops.items():
        distance, previous, following, scan_net, enable = scan_link(plan, flop, taken)
        taken.update({previous, following})
        plan.connect(flop, "SCD", scan_net, f"scan from {previous}")
        plan.connect(flop, "SCE", enable, "scan enable")
        plan.connect(following, "SCD", plan.netlist.insts[flop][1]["Q"], f"scan to {following}")
        chains.append({"flop": flop, "after": previous, "before": following, "distance_um": round(distance, 1)})
        log.append(f"scan: {flop} between {previous} and {following} ({distance:.0f} um)")
    return flops, chains


# CHECK
# The patched top's next-state functions of the new and changed registers, against the resynthesized
# RTL's, on random register values shared by name. The proof is sign-off's equivalence check.
def check(plan, flops, synth_path, liberty):
    synth = Netlist(synth_path, liberty)
    names = {flops[role]: register for role, register in
             (("timing_flag", NEW_REGISTERS["timing_flag"]), ("carrier_flag", NEW_REGISTERS["carrier_flag"]),
              ("timing_sticky", NEW_REGISTERS["timing_sticky"]), ("carrier_sticky", NEW_REGISTERS["carrier_sticky"]))}
    compared = list(NEW_REGISTERS.values()) + [f"u_registers.read_data[{bit}]" for bit in range(8)] + \
        ["u_registers.status_overflow", "u_registers.access_done"]
    results = []
    random.seed(2)
    values = {}
    for register in compared:
        own = [name for name, (cell, pins) in plan.netlist.insts.items()
               if "D" in pins and names.get(name, name.split("$")[0]) == register]
        theirs = [name for name, (cell, pins) in synth.insts.items() if "D" in pins and name.split("$")[0] == register]
        if len(own) != 1 or len(theirs) != 1:
            raise SystemExit(f"register {register}: {len(own)} in the patched top, {len(theirs)} in synthesis")
        own_net = plan.netlist.insts[own[0]][1]["D"]
        their_net = synth.insts[theirs[0]][1]["D"]
        own_value = plan.netlist.simulate([own_net], values, WIDTH, names)[plan.netlist.resolve(own_net)]
        their_value = synth.simulate([their_net], values, WIDTH)[synth.resolve(their_net)]
        differ = bin(own_value ^ their_value).count("1")
        results.append((register, differ))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    plan = Plan(args)
    found = search(plan)
    flops, chains = build(plan, found)
    results = check(plan, flops, args.synth, args.liberty)
    failed = [r for r in results if r[1]]
    for register, differ in results:
        plan.log.append(f"check {register}: {'equal' if not differ else f'{differ} of {WIDTH} patterns differ'}")
    # Each used spare's distance to the frozen cells that its nets reach, nearest and farthest.
    cells = []
    for group, roles in sorted(plan.used.items()):
        for kind, role in sorted(roles.items()):
            name, x, y = plan.groups[group][kind]
            reach = []
            for pin, net in plan.netlist.insts[name][1].items():
                if not net or net.startswith("spare_"):
                    continue
                ends = plan.netlist.loads.get(net, []) + ([plan.netlist.driver[net]] if net in plan.netlist.driver else [])
                reach += [math.dist((x, y), plan.where(other)) for other, _ in ends
                          if other != name and not other.startswith("spare_") and other in plan.components]
            cells.append({"cell": name, "group": group, "function": role, "x": x, "y": y,
                          "nearest_um": round(min(reach), 1) if reach else None,
                          "farthest_um": round(max(reach), 1) if reach else None})
    json.dump({"edits": plan.edits, "cells": cells, "flops": flops, "scan": chains,
               "registers": {flops[role]: NEW_REGISTERS[role] for role in flops}}, open(args.plan, "w"), indent=1)
    with open(args.log, "w") as out:
        out.write("\n".join(plan.log) + "\n")
        for cell in cells:
            reach = (f"frozen cells it joins {cell['nearest_um']} to {cell['farthest_um']} um away"
                     if cell["nearest_um"] is not None else "joins only other spare cells")
            out.write(f"spare {cell['cell']} group {cell['group']} at ({cell['x']:.1f}, {cell['y']:.1f}): "
                      f"{cell['function']}; {reach}\n")
    print("\n".join(plan.log))
    if failed:
        raise SystemExit(f"the patched top differs from synthesis at {[r[0] for r in failed]}")


if __name__ == "__main__":
    main()
