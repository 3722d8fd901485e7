#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"

# Enable of a bank as written in the RTL, by one of its flops. Each one is counted in the RTL bench
# by a bound probe and must equal the count of the gate that the pass put on that flop.
PROBES = [
    ("u_acs.metric[0]", "acs_unit", "in_valid"),
    ("u_acs.final_metric[0]", "acs_unit", "window_end"),
    ("u_filter.line[32]", "matched_filter", "pin_load | shift_pending | flush"),
    ("u_filter.line[160]", "matched_filter", "pin_load"),
    ("u_filter.step_count[0]", "matched_filter", "slot_step"),
    ("u_window.write_count[0]", "window_buffer", "write_en"),
    ("u_window.read_word[0]", "window_buffer", "read_en"),
    ("u_trace_control.read_addr[0]", "traceback_control", "pair_valid | read_valid"),
    ("u_reliability.soft_bit[0]", "reliability_unit", "level_valid"),
]

PROBE_MODEL = """\
`timescale 1ns/1ps
module gate_duty_probe #(parameter string NAME = "") (
  input wire clk,
  input wire enable
);

  longint open_edges = 0;
  longint clock_edges = 0;

  always @(posedge clk) begin
    clock_edges++;
    if (enable === 1'b1) begin
      open_edges++;
    end
  end

  final $display("PROBE_DUTY %s %0d %0d", NAME, open_edges, clock_edges);
endmodule
"""


class Failure(Exception):
    pass


def write_probes(path):
    lines = [PROBE_MODEL]
    for number, (flop, module, condition) in enumerate(PROBES):
        lines.append(f'bind {module} gate_duty_probe #("{flop}") probe_{number} (.clk(clk), .enable({condition}));\n')
    Path(path).write_text("".join(lines))


# NETLIST
def flop_name(cell_name):
    # rename -wire names a flop after its output wire plus the cell type.
    return cell_name.split("$_", 1)[0]


def unit_of(flop):
    first = flop.split(".", 1)[0]
    return first if first.startswith("u_") and "." in flop else "top"


def registers(flops):
    indices = defaultdict(list)
    for flop in flops:
        match = re.fullmatch(r"(.*)\[(\d+)\]", flop)
        if match:
            indices[match.group(1)].append(int(match.group(2)))
        else:
            indices[flop].append(None)
    parts = []
    for base in sorted(indices):
        bits = sorted(bit for bit in indices[base] if bit is not None)
        if None in indices[base]:
            parts.append(base)
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        for low, high in reversed(runs):
            parts.append(f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]")
    return " ".join(parts)


def net_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for offset, bit in enumerate(net["bits"]):
            if len(net["bits"]) == 1:
                names[bit].append(name)
            else:
                names[bit].append(f"{name}[{offset + net.get('offset', 0)}]")
    return names


def read_netlist(path):
    design = json.loads(Path(path).read_text())
    tops = [module for module in design["modules"].values() if module["attributes"].get("top")]
    if len(tops) != 1:
        raise Failure(f"{path}: expected one top module")
    module = tops[0]
    names = net_names(module)

    def describe(bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        choices = sorted(names.get(bit, []), key=lambda name: (name.count("."), len(name)))
        return choices[0] if choices else "(derived)"

    gates = {}
    flops = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == GATE_CELL:
            gates[name] = {
                "id": int(cell["parameters"]["ID"], 2),
                "rtl": "rtl_gate" in cell["attributes"],
                "gate_net": describe(cell["connections"]["GATE"][0]),
                "clock": cell["connections"]["GCLK"][0],
                "flops": [],
            }
        elif re.fullmatch(r"\$_DFFE?_[PN]+[01]?[PN]?_", kind):
            flops.append((flop_name(name), cell))
        elif "FF" in kind or "LATCH" in kind or kind.startswith("$") and not kind.startswith("$_"):
            raise Failure(f"{path}: cell {name} of type {kind} is not handled")

    by_clock = {gate["clock"]: gate for gate in gates.values()}
    under = defaultdict(list)
    free = []
    for name, cell in flops:
        clock = cell["connections"]["C"][0]
        if clock in by_clock:
            by_clock[clock]["flops"].append(name)
        elif "E" in cell["connections"]:
            enable = cell["connections"]["E"][0]
            polarity = cell["type"][-2]
            under[(enable, polarity)].append(name)
        else:
            free.append(name)
    for name, gate in gates.items():
        if not gate["flops"]:
            raise Failure(f"{path}: gate {name} drives no flop")
    under_banks = [{"gate_net": ("" if polarity == "P" else "!") + describe(enable), "flops": names}
                   for (enable, polarity), names in under.items()]
    return gates, under_banks, free


# SIMULATION LOGS
def read_run(path, test):
    log = Path(path)
    if not log.exists():
        raise Failure(f"{path} is missing")
    text = log.read_text(errors="replace")
    if "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text:
        failed = [line for line in text.splitlines() if "BENCH FAIL" in line or "%Error" in line]
        raise Failure(f"{path}: the {test} run did not pass: {failed[:1] or 'no BENCH PASS line'}")
    counts = {}
    paths = {}
    probes = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["GATE_DUTY"] and len(words) == 6:
            number = int(words[1])
            values = tuple(int(word) for word in words[2:5])
            paths[words[5].split(".dut.", 1)[-1]] = values
            if number >= 0:
                if number in counts:
                    raise Failure(f"{path}: gate {number} counted twice")
                counts[number] = values
        elif words[:1] == ["PROBE_DUTY"] and len(words) == 4:
            probes[words[1]] = tuple(int(word) for word in words[2:4])
    return counts, paths, probes


def attach_counts(gates, counts, where):
    ids = {gate["id"] for gate in gates.values()}
    missing = sorted(ids - set(counts))
    extra = sorted(set(counts) - ids)
    if missing or extra:
        raise Failure(f"{where}: no count for gates {missing}, counts for unknown gates {extra}")
    edges = {count[1] for count in counts.values()}
    if len(edges) != 1 or 0 in edges:
        raise Failure(f"{where}: gates saw different clk edge counts {sorted(edges)}")
    for name, gate in gates.items():
        opened, clocked, gated = counts[gate["id"]]
        if opened != gated:
            raise Failure(f"{where}: gate {name} open at {opened} edges but passed {gated}")
        gate["open"] = opened
        gate["edges"] = clocked
        gate["duty"] = opened / clocked


# REPORT
def bank_rows(gates):
    rows = []
    for name, gate in gates.items():
        if gate["rtl"]:
            continue
        units = sorted({unit_of(flop) for flop in gate["flops"]})
        width = len(gate["flops"])
        rows.append({
            "gate": name,
            "unit": "+".join(units),
            "width": width,
            "duty": gate["duty"],
            "open": gate["open"],
            "edges": gate["edges"],
            "saved": width * (1 - gate["duty"]),
            "enable": gate["gate_net"],
            "registers": registers(gate["flops"]),
            "key": frozenset(gate["flops"]),
        })
    rows.sort(key=lambda row: (-row["saved"], row["registers"]))
    return rows


def write_tables(out, size, rows, under_banks, free, rtl_gated):
    with open(out / f"banks_n{size}.tsv", "w") as table:
        table.write("unit\twidth\tduty_pct\topen_edges\tclk_edges\tedges_removed_per_cycle\tenable\tregisters\n")
        for row in rows:
            table.write(f"{row['unit']}\t{row['width']}\t{100 * row['duty']:.2f}\t{row['open']}\t{row['edges']}\t"
                        f"{row['saved']:.2f}\t{row['enable']}\t{row['registers']}\n")
    with open(out / f"ungated_n{size}.tsv", "w") as table:
        table.write("reason\tunit\twidth\tenable\tregisters\n")
        for bank in sorted(under_banks, key=lambda bank: -len(bank["flops"])):
            units = "+".join(sorted({unit_of(flop) for flop in bank["flops"]}))
            table.write(f"bank under {size}\t{units}\t{len(bank['flops'])}\t{bank['gate_net']}\t"
                        f"{registers(bank['flops'])}\n")
        by_unit = defaultdict(list)
        for flop in free:
            by_unit[unit_of(flop)].append(flop)
        for unit in sorted(by_unit):
            table.write(f"no enable\t{unit}\t{len(by_unit[unit])}\t-\t{registers(by_unit[unit])}\n")
        table.write(f"RTL clock gate\tu_config\t{rtl_gated}\t-\tu_config coefficient banks\n")


def summary_lines(size, rows, under_banks, free, rtl_gated):
    gated = sum(row["width"] for row in rows)
    under = sum(len(bank["flops"]) for bank in under_banks)
    mean = sum(row["width"] * row["duty"] for row in rows) / gated if gated else 0.0
    saved = sum(row["saved"] for row in rows)
    total = gated + under + len(free) + rtl_gated
    lines = [f"N = {size}: {len(rows)} gates, {gated} flops gated, width-weighted duty {100 * mean:.1f} %",
             f"{'bank':<44} {'unit':<16} {'width':>5} {'duty %':>7} {'w(1-d)':>7}"]
    for row in rows:
        lines.append(f"{row['registers'][:44]:<44} {row['unit']:<16} {row['width']:>5} {100 * row['duty']:>7.2f} "
                     f"{row['saved']:>7.2f}")
    lines.append(f"flops {total}: gated by the pass {gated}, RTL gates {rtl_gated}, "
                 f"banks under {size} {under} ({len(under_banks)} banks), no enable {len(free)}")
    lines.append(f"flop clock edges removed by the new gates: {saved:.1f} per cycle, "
                 f"{100 * saved / total:.1f} % of all flops' edges")
    return lines


def report(out, sizes, test):
    out = Path(out)
    lines = []
    results = {}
    for size in sizes:
        gates, under_banks, free = read_netlist(out / f"n{size}" / "gated.json")
        counts, _, _ = read_run(out / f"n{size}" / "run.log", test)
        attach_counts(gates, counts, f"N = {size}")
        for name, gate in gates.items():
            if not gate["rtl"] and len(gate["flops"]) < size:
                raise Failure(f"N = {size}: gate {name} has {len(gate['flops'])} flops")
        rows = bank_rows(gates)
        rtl_gated = sum(len(gate["flops"]) for gate in gates.values() if gate["rtl"])
        results[size] = (gates, rows)
        write_tables(out, size, rows, under_banks, free, rtl_gated)
        lines += summary_lines(size, rows, under_banks, free, rtl_gated) + [""]

    # A larger N keeps a subset of the banks, each with the same flops and count.
    first = sizes[0]
    base = {row["key"]: row for row in results[first][1]}
    for size in sizes[1:]:
        kept = {row["key"] for row in results[size][1]}
        for row in results[size][1]:
            if row["key"] not in base:
                raise Failure(f"N = {size}: bank {row['registers']} is not a bank at N = {first}")
            if row["open"] != base[row["key"]]["open"]:
                raise Failure(f"N = {size}: bank {row['registers']} counts {row['open']}, "
                              f"{base[row['key']]['open']} at N = {first}")
        dropped = [f"{row['registers']} ({row['width']})" for row in results[first][1] if row["key"] not in kept]
        lines.append(f"dropped from N = {first} at N = {size}: {', '.join(dropped) or 'none'}")
    lines.append("")

    # CROSS-CHECK WITH THE RTL BENCH
    _, rtl_paths, probes = read_run(out / "rtl" / "run.log", test)
    gates = results[first][0]
    flop_gate = {flop: gate for gate in gates.values() for flop in gate["flops"]}
    lines.append(f"{'probe (RTL condition)':<52} {'RTL':>6} {'gate':>6}  result")
    mismatches = 0
    for flop, module, condition in PROBES:
        if flop not in probes:
            raise Failure(f"RTL bench: no probe count for {flop}")
        gate = flop_gate.get(flop)
        if gate is None or gate["rtl"]:
            raise Failure(f"N = {first}: {flop} is behind no new gate")
        opened, clocked = probes[flop]
        same = opened == gate["open"] and clocked == gate["edges"]
        mismatches += not same
        lines.append(f"{module + '.' + condition:<52} {opened:>6} {gate['open']:>6}  {'same' if same else 'DIFFERENT'}")
    for name, gate in gates.items():
        if gate["rtl"]:
            opened = rtl_paths.get(name, (None,))[0]
            if opened != gate["open"]:
                mismatches += 1
                lines.append(f"RTL gate {name}: RTL bench {opened}, gated netlist {gate['open']}  DIFFERENT")
    rtl_gates = [gate for gate in gates.values() if gate["rtl"]]
    if not mismatches:
        lines.append(f"RTL gates, {len(rtl_gates)} of them: {sum(gate['open'] for gate in rtl_gates)} open edges "
                     f"in both benches")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if mismatches:
        raise Failure(f"{mismatches} counts differ between the RTL bench and the gated netlist")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probes = commands.add_parser("probes")
    probes.add_argument("path")
    summary = commands.add_parser("report")
    summary.add_argument("out")
    summary.add_argument("--sizes", required=True)
    summary.add_argument("--test", required=True)
    args = parser.parse_args()
    try:
        if args.command == "probes":
            write_probes(args.path)
        else:
            report(args.out, [int(size) for size in args.sizes.split()], args.test)
    except Failure as failure:
        print(f"gate_duty: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
