#!/usr/bin/env python3
"""Tables for the front-end branch records, from the reports of scripts/tree_probe.tcl."""
import re
import statistics
import sys
from pathlib import Path

PERIOD = {"clk": 8.51, "pclk": 20.0}


def side(name):
    if name.startswith("u_front_end.u_distributor."):
        return "main"
    if name.startswith("u_front_end."):
        return "branch"
    if re.match(r"u_registers\.(timing_step|loop_gains|g_interp\[\d+\]\.phase_coef)", name):
        return "branch"
    return "main"


def clock_path(lines, register):
    buffers = []
    for line in lines:
        match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
        if not match:
            continue
        pin = match.group(3)
        instance = pin.rsplit("/", 1)[0]
        if instance == register:
            return buffers, float(match.group(2))
        buffers.append(instance)
    raise ValueError(f"no clock pin of {register} in the path")


def paths(report):
    text = Path(report).read_text()
    found = []
    for block in re.split(r"\nStartpoint: ", "\n" + text)[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        if group not in PERIOD:
            continue
        if re.search(r"\(input port|\(output port", block):
            continue
        lines = block.split("\n")
        cut = next(k for k, line in enumerate(lines) if "data arrival time" in line)
        launch_path, launch = clock_path(lines[:cut], start)
        capture_path, capture = clock_path(lines[cut + 1:], end.rsplit("/", 1)[0])
        capture -= PERIOD[group]
        crpr = re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not slack:
            raise ValueError(f"no slack for {start}")
        common = 0
        for a, b in zip(launch_path, capture_path):
            if a != b:
                break
            common += 1
        found.append({
            "slack": float(slack.group(1)), "start": start, "end": end.rsplit("/", 1)[0],
            "launch": launch, "capture": capture, "crpr": float(crpr.group(1)) if crpr else 0.0,
            "common": common, "stages": (len(launch_path), len(capture_path)),
        })
    return found


def short(name):
    name = name.replace("u_front_end.", "").replace("$_DFFE_PN0P_", "").replace("$_DFF_PN0_", "")
    name = name.replace("$_DFF_PN1_", "").replace("$_DFFE_PN0N_", "")
    return re.sub(r"g_interpolator\[(\d)\]\.u_interpolator", r"i\1", name)


def table(title, rows):
    print(title)
    print("cost = launch - capture - CRPR; common = shared clock stages / launch stages / capture stages")
    print(f"{'slack':>7} {'launch':>6} {'capture':>7} {'CRPR':>5} {'cost':>6} {'common':>9}  path")
    for row in rows:
        cost = row["launch"] - row["capture"] - row["crpr"]
        print(f"{row['slack']:7.3f} {row['launch']:6.3f} {row['capture']:7.3f} {row['crpr']:5.3f} {cost:6.3f} "
              f"{row['common']:3d}/{row['stages'][0]:2d}/{row['stages'][1]:2d}  {short(row['start'])} -> {short(row['end'])}")
    costs = [row["launch"] - row["capture"] - row["crpr"] for row in rows]
    print(f"mean skew cost {statistics.mean(costs):.3f}, largest {max(costs):.3f}, "
          f"mean CRPR {statistics.mean(row['crpr'] for row in rows):.3f}")
    print()


def main(folder):
    folder = Path(folder)
    setup = paths(folder / "setup_paths.rpt")
    branch = [row for row in setup if side(row["start"]) == side(row["end"]) == "branch"]
    if len(branch) < 20:
        raise SystemExit(f"tree_paths: only {len(branch)} branch paths among the {len(setup)} worst")
    table("20 worst paths inside the branch (slow corner)", sorted(branch, key=lambda r: r["slack"])[:20])
    edge = [row for row in paths(folder / "edge_paths.rpt") if side(row["start"]) != side(row["end"])]
    if not edge:
        raise SystemExit("tree_paths: no path across the branch's edge")
    table("worst paths across the branch's edge", sorted(edge, key=lambda r: r["slack"])[:10])

    gated = paths(folder / "gated_paths.rpt")
    if not gated:
        raise SystemExit("tree_paths: no path from the gain and step registers into the loop filters")
    table("worst paths from the gated gain and step registers into the loop filters", sorted(gated, key=lambda r: r["slack"]))

    arrivals = {}
    slews = []
    partitions = []
    for line in (folder / "arrivals.txt").read_text().splitlines():
        words = line.split()
        name, cell, arrival, slew = words[0], words[1], words[2], words[3]
        if cell == "partition":
            partitions.append(float(arrival))
            continue
        if "df" not in cell or name.startswith("u_apb"):
            continue
        arrival = float(arrival)
        slews.append(float(slew))
        if re.match(r"u_registers\.(timing_step|loop_gains|g_interp\[\d+\]\.phase_coef)", name):
            group = "gated coefficient and gain registers"
        elif name.startswith("u_front_end.u_timing_loop_filter."):
            group = "timing loop filter"
        elif name.startswith("u_front_end.u_carrier_loop_filter."):
            group = "carrier loop filter"
        elif name.startswith("u_front_end.in_data"):
            group = "input registers (smp_data)"
        else:
            group = side(name)
        arrivals.setdefault(group, []).append(arrival)
        arrivals.setdefault("all top registers", []).append(arrival)
    print("clock arrivals, slow corner (ns)")
    for group, values in sorted(arrivals.items()):
        print(f"  {group:40s} {len(values):5d}  min {min(values):.3f}  mean {statistics.mean(values):.3f}"
              f"  max {max(values):.3f}")
    if partitions:
        print(f"  {'partition clock pins':40s} {len(partitions):5d}  min {min(partitions):.3f}"
              f"  max {max(partitions):.3f}")
    print(f"clock-pin slew at the top registers, slow corner: max {max(slews):.3f} ns")


if __name__ == "__main__":
    main(sys.argv[1])
