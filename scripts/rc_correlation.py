#!/usr/bin/env python3
"""Correlates the flow's wire estimates with extracted parasitics of the same routed layout.

Reads the routed DEF (per net: wire length on each layer and vias on each cut layer) and an extracted
SPEF (per net: total wire capacitance and the sum of its resistors), fits capacitance and resistance per
unit length on each routing layer by least squares, and compares them with the figures that the flow
gives set_layer_rc. With --estimate, it also reads a SPEF that the flow's estimate_parasitics wrote for
the same nets and gives the ratio of extracted to estimated capacitance by net length.

Usage: rc_correlation.py --def routed.def --spef extracted.spef [--estimate estimated.spef]
           [--layers 'Metal2=R,C Metal3=R,C ...'] [--out table.txt]
R in kilo-ohm per um and C in pF per um, as set_layer_rc takes them.
"""
import argparse
import math
import re
import sys

import numpy as np

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BINS = [0, 20, 50, 100, 200, 500, 1000, 2000, 1e9]


def fail(message):
    print(f"rc_correlation: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Per net: {layer: length in um} and {via layer: count}."""
    nets = {}
    units = None
    with open(path) as handle:
        in_nets = False
        current = None
        layer = None
        last = None
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            i = 0
            if tokens[0] == "-":
                current = {"len": {}, "via": 0, "signal": True}
                nets[unescape(tokens[1])] = current
                layer = None
                i = 2
            if current is None:
                continue
            while i < len(tokens):
                token = tokens[i]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[i + 1]
                    last = None
                    i += 2
                    continue
                if token == "USE" and i + 1 < len(tokens):
                    if tokens[i + 1] in ("POWER", "GROUND", "CLOCK"):
                        current["signal"] = tokens[i + 1] != "POWER" and tokens[i + 1] != "GROUND"
                        current["use"] = tokens[i + 1]
                    i += 2
                    continue
                if token == "RECT":
                    i += 6
                    continue
                if token == "(" and layer is not None:
                    x, y = tokens[i + 1], tokens[i + 2]
                    end = tokens.index(")", i)
                    if last is None:
                        point = (float(x), float(y))
                    else:
                        point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                    if last is not None:
                        length = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                        current["len"][layer] = current["len"].get(layer, 0.0) + length
                    last = point
                    i = end + 1
                    continue
                if layer is not None and re.match(r"^(Via|TopVia|via)", token):
                    current["via"] += 1
                i += 1
    if units is None:
        fail(f"{path}: no UNITS line")
    if not nets:
        fail(f"{path}: no NETS section")
    return nets


def read_spef(path):
    """Per net: (total capacitance in pF, sum of resistances in ohm)."""
    names = {}
    nets = {}
    c_scale = None
    r_scale = None
    with open(path) as handle:
        section = None
        current = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                name = names.get(key, key)
                current = [float(cap) * c_scale, 0.0]
                nets[unescape(name)] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "map" and re.match(r"^\*\d+\s+\S", line):
                key, name = line.split()[:2]
                names[key] = name
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    current[1] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        fail(f"{path}: no *D_NET")
    return nets


def parse_layers(text):
    table = {}
    for item in text.split():
        layer, values = item.split("=")
        r, c = values.split(",")
        table[layer] = (float(r), float(c))
    return table


def fit(rows, targets, weights):
    a = np.array(rows) * weights[:, None]
    b = np.array(targets) * weights
    solution, _, rank, _ = np.linalg.lstsq(a, b, rcond=None)
    if rank < a.shape[1]:
        fail("the fit is underdetermined: too few nets on some layer")
    return solution


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--estimate")
    parser.add_argument("--layers", default="Metal2=2.53519E-03,1.69121E-04 Metal3=1.54329E-03,1.82832E-04 "
                        "Metal4=6.31424E-04,1.66454E-04 Metal5=6.84051E-04,8.57431E-05 "
                        "TopMetal1=1.28049E-05,1.10850E-04")
    parser.add_argument("--min-length", type=float, default=5.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    flow = parse_layers(args.layers)
    routed = read_def(args.def_file)
    extracted = read_spef(args.spef)
    layers = [layer for layer in ROUTING if any(net["len"].get(layer, 0) > 0 for net in routed.values())]

    lines = []
    rows, caps, ress, lengths, names = [], [], [], [], []
    for name, net in routed.items():
        if not net["signal"] or net.get("use") == "CLOCK" or name not in extracted:
            continue
        total = sum(net["len"].values())
        if total < args.min_length:
            continue
        rows.append([net["len"].get(layer, 0.0) for layer in layers] + [net["via"]])
        caps.append(extracted[name][0])
        ress.append(extracted[name][1])
        lengths.append(total)
        names.append(name)
    if len(rows) < 100:
        fail(f"only {len(rows)} signal nets are in both files")
    rows = np.array(rows)
    caps = np.array(caps)
    ress = np.array(ress)
    # Relative error counts: each net weighs by the inverse of its square-root capacitance.
    c_fit = fit(rows, caps, 1.0 / np.sqrt(caps))
    r_fit = fit(rows, ress, 1.0 / np.sqrt(np.maximum(ress, 1e-3)))

    lines.append(f"Routed layout {args.def_file}")
    lines.append(f"Extracted {args.spef}")
    lines.append(f"{len(rows)} signal nets of {args.min_length:g} um or more in both, clock nets left out")
    lines.append("")
    lines.append("PER LAYER: routed length, and capacitance and resistance per um, fitted against the "
                 "flow's set_layer_rc")
    lines.append(f"{'layer':<10} {'length mm':>10} {'C fit fF/um':>12} {'C flow':>8} {'ratio':>6} "
                 f"{'R fit ohm/um':>13} {'R flow':>8} {'ratio':>6}")
    for index, layer in enumerate(layers):
        length = rows[:, index].sum() / 1000
        c = c_fit[index] * 1000
        r = r_fit[index]
        flow_r, flow_c = flow.get(layer, (math.nan, math.nan))
        lines.append(f"{layer:<10} {length:10.1f} {c:12.4f} {flow_c * 1000:8.4f} {c / (flow_c * 1000):6.2f} "
                     f"{r:13.4f} {flow_r * 1000:8.4f} {r / (flow_r * 1000):6.2f}")
    lines.append(f"{'via':<10} {rows[:, -1].sum():10.0f} {c_fit[-1] * 1000:12.4f} fF each, "
                 f"{r_fit[-1]:.2f} ohm each")

    predicted = rows @ c_fit
    flow_c = np.array([[flow.get(layer, (0, 0))[1] for layer in layers] + [0.0]])
    flow_estimate = (rows @ flow_c.T)[:, 0]
    lines.append("")
    lines.append("BY ROUTED NET LENGTH: extracted over the flow's layer figures on the routed lengths, and over "
                 "the fitted ones (median, 10th and 90th percentile)")
    lines.append(f"{'length um':>14} {'nets':>7} {'flow med':>9} {'p10':>6} {'p90':>6} {'fit med':>8} "
                 f"{'p10':>6} {'p90':>6}")
    lengths = np.array(lengths)
    for low, high in zip(BINS[:-1], BINS[1:]):
        chosen = (lengths >= low) & (lengths < high)
        if not chosen.any():
            continue
        a = caps[chosen] / flow_estimate[chosen]
        b = caps[chosen] / predicted[chosen]
        label = f"{low:g}-{high:g}" if high < 1e9 else f">{low:g}"
        lines.append(f"{label:>14} {chosen.sum():7d} {np.median(a):9.2f} {np.percentile(a, 10):6.2f} "
                     f"{np.percentile(a, 90):6.2f} {np.median(b):8.2f} {np.percentile(b, 10):6.2f} "
                     f"{np.percentile(b, 90):6.2f}")

    if args.estimate:
        estimated = read_spef(args.estimate)
        pairs = [(lengths[i], caps[i], estimated[n][0]) for i, n in enumerate(names)
                 if n in estimated and estimated[n][0] > 0]
        if len(pairs) < 100:
            fail(f"only {len(pairs)} nets of the estimate match the layout")
        pairs = np.array(pairs)
        lines.append("")
        lines.append(f"BY ROUTED NET LENGTH: extracted over the flow's estimate {args.estimate} "
                     f"({len(pairs)} nets; median, 10th and 90th percentile)")
        lines.append(f"{'length um':>14} {'nets':>7} {'median':>7} {'p10':>6} {'p90':>6} {'sum ratio':>10}")
        for low, high in zip(BINS[:-1], BINS[1:]):
            chosen = (pairs[:, 0] >= low) & (pairs[:, 0] < high)
            if not chosen.any():
                continue
            ratio = pairs[chosen, 1] / pairs[chosen, 2]
            label = f"{low:g}-{high:g}" if high < 1e9 else f">{low:g}"
            lines.append(f"{label:>14} {chosen.sum():7d} {np.median(ratio):7.2f} {np.percentile(ratio, 10):6.2f} "
                         f"{np.percentile(ratio, 90):6.2f} {pairs[chosen, 1].sum() / pairs[chosen, 2].sum():10.2f}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
