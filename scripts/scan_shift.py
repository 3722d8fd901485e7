#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
SRAM_CORES = {
    "RM_IHPSG13_1P_": SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_": SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
BENCH = ROOT / "tb/scan/scan_shift_tb.sv"
WRAPPERS = ROOT / "tb/scan/scan_cells.v"

LEVELS = {
    "sova_partition": {
        "netlists": ["build/sova_partition/final.v"],
        "chains": "build/sova_partition/sova_partition_scan_chains.txt",
        "ports": ["clk", "rst_n", "scan_en", "test_mode"],
    },
    "weever_demod": {
        "netlists": ["build/weever_demod/final.v", "build/sova_partition/final.v"],
        "chains": "build/weever_demod/weever_demod_scan_chains.txt",
        "ports": ["clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"],
    },
    "sova_partition_lp": {
        "module": "sova_partition",
        "netlists": ["build/sova_partition_lp/final.v"],
        "chains": "build/sova_partition_lp/sova_partition_scan_chains.txt",
        "ports": ["clk", "rst_n", "scan_en", "test_mode"],
    },
    "weever_demod_lp": {
        "module": "weever_demod",
        "netlists": ["build/weever_demod_lp/final.v", "build/sova_partition_lp/final.v"],
        "chains": "build/weever_demod_lp/weever_demod_scan_chains.txt",
        "ports": ["clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"],
    },
    "weever_demod_eco1": {
        "module": "weever_demod",
        "netlists": ["build/weever_demod_eco1/final.v", "build/sova_partition/final.v"],
        "chains": "build/weever_demod_eco1/weever_demod_scan_chains.txt",
        "frozen": "build/weever_demod/weever_demod_scan_chains.txt",
        "ports": ["clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"],
    },
}

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "always",
            "initial", "parameter", "localparam", "defparam", "specify", "primitive"}
CHAIN_LINE = re.compile(r"^chain (\d+) (\d+)$")

# Icarus drops the kit's ifnone edge paths and its timing checks with these messages. A zero-delay shift
# uses neither, so the lines are expected. Any other message stops the run.
EXPECTED_MESSAGES = [
    re.compile(r"^\S+:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
    re.compile(r"^\S+:\d+: warning: Timing checks are not supported\..*$"),
    re.compile(r"^SCAN_DONE \d+ cycles$"),
    re.compile(r"^\S+scan_shift_tb\.sv:\d+: \$finish called at \d+ \(10ps\)$"),
]


class Failure(Exception):
    pass


def read_chain_file(path):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            raise Failure(f"{path}:{number}: unparsed line '{line.strip()}'")
        chain, length = int(match.group(1)), int(match.group(2))
        if chain in lengths:
            raise Failure(f"{path}:{number}: chain {chain} is listed twice")
        if length < 1:
            raise Failure(f"{path}:{number}: chain {chain} has no flops")
        lengths[chain] = length
    if not lengths:
        raise Failure(f"{path}: no chain listed")
    if sorted(lengths) != list(range(len(lengths))):
        raise Failure(f"{path}: chains are not numbered 0 to {len(lengths) - 1}")
    return [lengths[chain] for chain in range(len(lengths))]


def split_modules(text):
    """Module name to module text, for every module of a netlist."""
    modules = {}
    for part in re.split(r"^\s*endmodule\b", text, flags=re.M):
        match = MODULE.search(part)
        if match:
            modules[match.group(1)] = part[match.start():]
    return modules


def module_ports(text):
    ports = {}
    for direction, msb, lsb, names in DECLARATION.findall(text):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def kit_modules():
    """Every module of the cell library, and the sequential ones that a wrapper must delay."""
    text = CELL_MODELS[0].read_text()
    names = set()
    sequential = set()
    for part in re.split(r"^\s*endmodule\b", text, flags=re.M):
        match = MODULE.search(part)
        if not match:
            continue
        names.add(match.group(1))
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", part) and not re.search(r"gcp_\d+$", match.group(1)):
            sequential.add(match.group(1))
    return names, sequential


def wrapped_cells():
    return set(re.findall(r"^\s*module\s+scan_(\w+)", WRAPPERS.read_text(), re.M))


def prepare_netlists(paths, top, work, wrap):
    """Copies of the netlists with sequential cells behind their wrappers, plus stubs for cells without logic."""
    defined = {}
    texts = []
    for path in paths:
        text = Path(path).read_text()
        for name in split_modules(text):
            if name in defined:
                raise Failure(f"module {name} is defined in both {defined[name]} and {path}")
            defined[name] = path
        texts.append(text)
    if top not in defined:
        raise Failure(f"no module {top} in {', '.join(map(str, paths))}")

    kit_names, sequential = kit_modules()
    wrappers = {"sg13g2_" + name for name in wrapped_cells()} if wrap else set()
    used = {}
    for text in texts:
        for cell, _, body in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            used.setdefault(cell, []).append(body.strip())

    stubs = []
    srams = set()
    for cell, bodies in sorted(used.items()):
        if cell in defined or cell in kit_names:
            continue
        if cell.startswith("RM_IHPSG13_"):
            model = SRAM_MODELS / f"{cell}.v"
            if not model.is_file():
                raise Failure(f"no model for macro {cell} in {SRAM_MODELS}")
            srams.add(cell)
            continue
        if any(bodies):
            raise Failure(f"no model for cell {cell}, which has connected pins")
        stubs.append(cell)

    unwrapped = sorted((set(used) & sequential) - wrappers)
    if wrap and unwrapped:
        raise Failure(f"no output-delay wrapper for {', '.join(unwrapped)}")

    counts = {}

    def rename(match):
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
        return f"{match.group(1)}scan_{match.group(2)[len('sg13g2_'):]}{match.group(3)}"

    delayed = sorted(wrappers & set(used))
    copies = []
    for index, text in enumerate(texts):
        if delayed:
            text = re.sub(r"^(\s*)(" + "|".join(delayed) + r")(\s)", rename, text, flags=re.M)
        copy = work / f"netlist_{index}.v"
        copy.write_text(text)
        copies.append(copy)

    files = copies + [SRAM_MODELS / f"{cell}.v" for cell in sorted(srams)]
    files += sorted({core for cell in srams for prefix, core in SRAM_CORES.items() if cell.startswith(prefix)})
    if stubs:
        stub_file = work / "stubs.v"
        stub_file.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in stubs))
        files.append(stub_file)
    ports = module_ports(split_modules(texts[paths.index(defined[top])])[top])
    sources = {str(copy.resolve()): str(path) for copy, path in zip(copies, paths)}
    return files, ports, counts, stubs, sources


def write_instance(top, ports, chains, required, path):
    for name in ("scan_in", "scan_out"):
        if name not in ports:
            raise Failure(f"{top} has no port {name}")
        if ports[name][1] != chains:
            raise Failure(f"{top} has {ports[name][1]} bits of {name} but the chain file lists {chains} chains")
    for name in required:
        if ports.get(name, ("", 0))[0] != "input":
            raise Failure(f"{top} has no input {name}")
    bench = set(required) | {"scan_in", "scan_out"}
    lines = []
    for name, (direction, width) in ports.items():
        if name in bench:
            lines.append(f"    .{name}({name})")
        elif direction == "input":
            lines.append(f"    .{name}({width}'d0)")
        else:
            lines.append(f"    .{name}()")
    path.write_text(f"  {top} dut (\n" + ",\n".join(lines) + "\n  );\n")


def write_pattern(chains, cycles, seed, path):
    generators = [random.Random(f"{seed}:{chain}") for chain in range(chains)]
    bits = [[generator.getrandbits(1) for _ in range(cycles)] for generator in generators]
    words = ("".join(str(bits[chain][cycle]) for chain in reversed(range(chains))) for cycle in range(cycles))
    path.write_text("\n".join(words) + "\n")
    return ["".join(map(str, row)) for row in bits]


def simulate(files, sources, chains, cycles, output_delay, work, timeout):
    executable = work / "scan_shift.vvp"
    trace = work / "scan_out.trace"
    if trace.exists():
        trace.unlink()
    compile_command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", f"-DSCAN_CHAINS={chains}", f"-DSCAN_CYCLES={cycles}",
        f"-DSCAN_OUTPUT_DELAY={output_delay}",
        f'-DSCAN_PATTERN="{work / "scan_in.pattern"}"', f'-DSCAN_TRACE="{trace}"', f"-I{work}",
        "-s", "scan_shift_tb", "-o", str(executable), str(BENCH), str(WRAPPERS),
        *map(str, files), *map(str, CELL_MODELS),
    ]
    started = time.monotonic()
    seconds = []
    for command, log in ((compile_command, "compile.log"), (["vvp", "-n", str(executable)], "simulate.log")):
        remaining = timeout - (time.monotonic() - started)
        try:
            result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=max(remaining, 1))
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran out of time after {timeout} s")
        (work / log).write_text(result.stdout + result.stderr)
        output = result.stdout + result.stderr
        # The copies keep the line numbers of the netlists, so messages name the netlists themselves.
        for copy, source in sources.items():
            output = output.replace(copy, source)
        unexpected = [line.strip() for line in output.splitlines()
                      if line.strip() and not any(message.match(line.strip()) for message in EXPECTED_MESSAGES)]
        if result.returncode != 0:
            raise Failure(f"{command[0]} exited with {result.returncode}: " + " | ".join(unexpected[:5]))
        if unexpected:
            raise Failure(f"{command[0]} printed '{unexpected[0]}'")
        seconds.append(time.monotonic() - started - sum(seconds))
    if "SCAN_ERROR" in output or f"SCAN_DONE {cycles} cycles" not in output:
        raise Failure(f"the bench did not finish its {cycles} cycles, see {work / 'simulate.log'}")

    lines = trace.read_text().split()
    if len(lines) != cycles:
        raise Failure(f"{trace} holds {len(lines)} cycles, not {cycles}")
    for number, line in enumerate(lines, 1):
        if len(line) != chains or set(line) - set("01xz"):
            raise Failure(f"{trace}:{number}: unparsed line '{line}'")
    outputs = ["".join(line[chains - 1 - chain] for line in lines) for chain in range(chains)]
    return outputs, seconds


def check_chain(chain, expected, sent, seen, overlap):
    """One line on the chain and whether it passed."""
    cycles = len(sent)
    delay = next((d for d in range(cycles - overlap + 1) if seen[d:] == sent[:cycles - d]), None)

    filled = seen[expected:]
    unknown = [expected + index for index, bit in enumerate(filled) if bit not in "01"]
    wrong = [expected + index for index, bit in enumerate(filled) if bit != sent[index]]
    checked = len(filled)
    if delay is not None and delay != expected:
        kind = "short" if delay < expected else "long"
        return False, (f"FAIL chain {chain}: {expected} flops expected, the pattern comes out after {delay} "
                       f"cycles ({kind} chain)")
    if unknown:
        return False, (f"FAIL chain {chain}: {expected} flops expected, scan_out is {seen[unknown[0]]} in cycle "
                       f"{unknown[0]} after the chain filled ({len(unknown)} of {checked} cycles unknown)")
    if delay is None:
        return False, (f"FAIL chain {chain}: {expected} flops expected, the pattern never comes out "
                       f"({len(wrong)} of {checked} bits wrong at {expected} cycles, first in cycle {wrong[0]}, "
                       f"{filled.count('1')} ones)")
    return True, f"PASS chain {chain}: {expected} flops, pattern out after {delay} cycles, {checked} bits checked"


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a final netlist.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="the level's own netlist")
    parser.add_argument("--partition-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--chains", help="the chain file with the expected lengths")
    parser.add_argument("--work", help="build folder of the run")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond twice the longest chain")
    parser.add_argument("--seed", default="weever", help="seed of the scan_in patterns")
    parser.add_argument("--output-delay", type=float, default=0.1,
                        help="ns on every flop and latch output, 0 for the kit's cells bare")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for compile and simulation")
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    module = level.get("module", arguments.level)
    netlists = [ROOT / path for path in level["netlists"]]
    if arguments.netlist:
        netlists[0] = Path(arguments.netlist)
    if arguments.partition_netlist:
        if len(netlists) < 2:
            parser.error("--partition-netlist is for the top only")
        netlists[1] = Path(arguments.partition_netlist)
    chain_file = Path(arguments.chains) if arguments.chains else ROOT / level["chains"]
    work = (Path(arguments.work) if arguments.work else ROOT / "build/scan_shift" / arguments.level).resolve()

    frozen = [ROOT / level["frozen"]] if "frozen" in level else []

    try:
        for path in [*netlists, chain_file, *frozen, BENCH, WRAPPERS, *CELL_MODELS]:
            if not path.is_file():
                raise Failure(f"missing file {path}")
        if arguments.margin < 16:
            raise Failure("the margin must be at least 16 cycles")
        expected = read_chain_file(chain_file)
        work.mkdir(parents=True, exist_ok=True)

        files, ports, wrapped, stubs, sources = prepare_netlists(netlists, module, work, arguments.output_delay > 0)
        write_instance(module, ports, len(expected), level["ports"], work / "scan_dut.vh")
        cycles = 2 * max(expected) + arguments.margin
        sent = write_pattern(len(expected), cycles, f"{arguments.seed}:{arguments.level}", work / "scan_in.pattern")
        print(f"scan shift: {arguments.level} from {', '.join(map(str, netlists))}")
        print(f"scan shift: {len(expected)} chains, {sum(expected)} flops in {chain_file}, {cycles} cycles")
        for path in frozen:
            before = read_chain_file(path)
            if len(before) != len(expected):
                raise Failure(f"{path} lists {len(before)} chains, {chain_file} {len(expected)}")
            changes = ", ".join(f"chain {chain} {after - length:+d}"
                                for chain, (length, after) in enumerate(zip(before, expected)) if after != length)
            print(f"scan shift: {sum(expected) - sum(before):+d} flops against {path}"
                  + (f" ({changes})" if changes else ""))
        delayed = ", ".join(f"{count} {cell}" for cell, count in sorted(wrapped.items())) or "no cell"
        print(f"scan shift: {arguments.output_delay} ns output delay on {delayed}"
              + (f", stubs for {', '.join(stubs)}" if stubs else ""))

        seen, seconds = simulate(files, sources, len(expected), cycles, arguments.output_delay, work,
                                 arguments.timeout)
        print(f"scan shift: compiled in {seconds[0]:.0f} s, simulated in {seconds[1]:.0f} s")
    except (Failure, OSError, UnicodeDecodeError) as failure:
        print(f"FAIL scan shift: {arguments.level}: {failure}")
        return 1

    failed = 0
    for chain, length in enumerate(expected):
        passed, line = check_chain(chain, length, sent[chain], seen[chain], arguments.margin)
        print(line)
        failed += not passed
    if failed:
        print(f"FAIL scan shift: {arguments.level}: {failed} of {len(expected)} chains failed")
        return 1
    print(f"PASS scan shift: {arguments.level}: {len(expected)} chains, {sum(expected)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
