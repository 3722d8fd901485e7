#!/usr/bin/env python3
import argparse
import hashlib
import io
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tarfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
QUERY = ROOT / "scripts/rebank_query.tcl"
LATENCY = ROOT / "scripts/check_latency.py"
WITHDRAWN = ROOT / "scripts/check_withdrawn.sh"
TABLES = ROOT / "doc/rebank_tables.rst"
BUILD = ROOT / "build"
PARTITION = "sova_partition"
TOP = "weever_demod"
TAPS = (6, 8, 10)
NETLISTS = [
    ("synthesized", "sova_partition", "sova_partition/synth.v"),
    ("synthesized", "weever_demod", "weever_demod/synth.v"),
    ("placed", "sova_partition", "sova_partition/placed.def"),
    ("placed", "weever_demod", "weever_demod/placed.def"),
    ("final", "sova_partition", "sova_partition/final.v"),
    ("final", "weever_demod", "weever_demod/final.v"),
    ("hand-off", "sova_partition", "handoff/sova_partition/sova_partition.v"),
    ("hand-off", "weever_demod", "handoff/weever_demod/weever_demod.v"),
]
QUERY_SECONDS = 600
LATENCY_SECONDS = 3600
CONTROL_CYCLES = 2
CHECK_SECONDS = 600
SPEC = ROOT / "doc/plan.rst"
# The partition's bench times each window from c, the cycle with its first bus word in the partition input
# register, to its first soft bit (step 383) in the partition output register.
SHARE_ROW = "Soft bit of step *m* in the partition output register"
SHARE_FIGURE = "bench_window_delay_cycles"
DECAP = re.compile(r"^ *sg13g2_decap_[0-9]+ ")

# Rows of (a, b, c, d): x' = a x + b y, y' = c x + d y, as OpenDB names them.
ORIENTATIONS = {
    "R0": (1, 0, 0, 1),
    "R90": (0, -1, 1, 0),
    "R180": (-1, 0, 0, -1),
    "R270": (0, 1, -1, 0),
    "MY": (-1, 0, 0, 1),
    "MX": (1, 0, 0, -1),
    "MXR90": (0, 1, 1, 0),
    "MYR90": (0, -1, -1, 0),
}


class MapError(Exception):
    pass


def relative(path):
    path = pathlib.Path(path)
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


# RTL
def search(path, pattern, what):
    try:
        text = (ROOT / path).read_text()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    matches = list(re.finditer(pattern, text, re.M))
    if len(matches) != 1:
        raise MapError(f"{path}: {len(matches)} matches for {what}, expected exactly one")
    return text, matches[0]


def read_rtl():
    rtl = {}
    for name in ("MF_TAPS", "WINDOW_STEPS", "ACQUIRE_STEPS", "ACS_LOOKAHEAD", "SPEC_LATENCY"):
        _, match = search("rtl/common/weever_pkg.sv", rf"^\s*localparam int {name} = (\d+);", name)
        rtl[name.lower()] = int(match.group(1))

    top = (ROOT / "rtl/top/weever_demod.sv").read_text()
    rtl["partitions"] = re.findall(r"^\s*sova_partition\s+(u_partition_\d+)\s*\(", top, re.M)
    if rtl["partitions"] != [f"u_partition_{k}" for k in range(4)]:
        raise MapError(f"rtl/top/weever_demod.sv: partitions {rtl['partitions']}, expected u_partition_0 to 3")

    _, match = search("rtl/partition/sova_partition.sv", r"^\s*traceback_memory\s+(\w+)\s*\(", "traceback_memory")
    rtl["memory"] = match.group(1)
    _, match = search("rtl/partition/sova_partition.sv", r"^\s*reliability_unit\s+(\w+)\s*\(", "reliability_unit")
    rtl["reliability"] = match.group(1)

    memory = "rtl/partition/traceback_memory.sv"
    _, match = search(memory, r"^\s*for \(genvar (\w+) = 0; \1 < (\d+); \1\+\+\) begin : (\w+)", "the loop over halves")
    if int(match.group(2)) != 2:
        raise MapError(f"{memory}: {match.group(2)} halves, expected 2")
    rtl["loop"] = match.group(3)
    _, match = search(memory, r"^\s*sram_1p_512x32\s+(\w+)\s*\(", "sram_1p_512x32")
    rtl["ram"] = match.group(1)
    for signal in ("write_step", "read_addr"):
        _, match = search(memory, rf"^\s*input\s+logic\s+\[(\d+):0\]\s+{signal}\s*,", signal)
        if int(match.group(1)) != 8:
            raise MapError(f"{memory}: {signal} is {int(match.group(1)) + 1} bits, expected 9")
    search(memory, r"^\s*assign ram_wr\[h\] = write_valid & \(write_half == 1'\(h\)\);", "the write select")
    search(memory, r"^\s*assign ram_en\[h\] = ram_wr\[h\] \| \(read_valid & \(read_half == 1'\(h\)\)\);", "the enable")
    search(memory, r"^\s*assign ram_addr\[h\] = ram_wr\[h\] \? write_step : read_addr;", "the address select")
    for half in (0, 1):
        search(memory, rf"^\s*pin_word{half} <= ram_data\[{half}\];", f"pin register bank {half}")
    search(memory, r"^\s*pin_half <= ram_half;", "the half tag at the pins")

    _, match = search("rtl/common/sram_1p_512x32.sv", r"^\s*(RM_IHPSG13_1P_512x32\w*)\s+(\w+)\s*\(", "the macro")
    rtl["macro_cell"] = match.group(1)
    rtl["macro"] = match.group(2)
    search("rtl/common/sram_1p_512x32.sv", r"^\s*\.A_ADDR\s*\(addr\)", "A_ADDR")

    # The select is a continuous assignment, so it adds logic to the stage and no register.
    reliability = "rtl/partition/reliability_unit.sv"
    text, match = search(reliability, r"^\s*assign (\w+) = pin_half \? pin_word1 : pin_word0;", "the half select")
    stages = re.findall(r"^\s*// (STAGE [^\n]*)", text[:match.start()], re.M)
    if not stages:
        raise MapError(f"{reliability}: no stage comment above the half select")
    rtl["select"] = match.group(0).strip()
    rtl["select_stage"] = stages[-1].strip()
    return rtl


def macro_path(rtl, half):
    return f"{rtl['memory']}.{rtl['loop']}[{half}].{rtl['ram']}.{rtl['macro']}"


# SIGN-OFF REPORTS
def read_report(signoff, level):
    path = signoff / level / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise MapError(f"cannot read {relative(path)}: {error}")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise MapError(f"{relative(path)} has no '{key}'")
    if report["name"] != level:
        raise MapError(f"{relative(path)} is the report of {report['name']}, not {level}")
    keys = (SHARE_FIGURE,) if level == PARTITION else ("bench_latency_cycles", "bench_min_latency_cycles",
                                                       "bench_max_latency_cycles")
    for key in keys:
        value = report["figures"].get(key)
        if not isinstance(value, (int, float)) or value != int(value):
            raise MapError(f"{relative(path)}: figure {key} is {value!r}, not a whole number of cycles")
    if "gatesim" not in report["checks"] or "bench" not in report["checks"]:
        raise MapError(f"{relative(path)} has no bench or gatesim check")
    report["path"] = path
    report["folder"] = path.parent
    return report


def gate_latency_figure(report):
    figures = report["checks"]["gatesim"].get("figures", {})
    names = [name for name in figures if "latency" in name]
    if not names:
        return None
    if len(names) > 1:
        raise MapError(f"{relative(report['path'])}: gatesim carries {len(names)} latency figures: {', '.join(names)}")
    value = figures[names[0]]
    return value.get("value") if isinstance(value, dict) else value


def signed_run(level, name, path, report, run):
    return run if report["inputs"].get(f"build/{level}/{name}") == sha256(path) else None


# DATABASES
def query(database, out, source):
    if shutil.which("openroad") is None:
        raise MapError("openroad is not installed")
    log = out / f"{database.stem}_query.log"
    environment = dict(os.environ, REBANK_DB=str(database))
    try:
        with log.open("w") as output:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(QUERY)],
                                    cwd=out, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=QUERY_SECONDS)
    except subprocess.TimeoutExpired:
        raise MapError(f"the query of {relative(source)} took more than {QUERY_SECONDS} s, see {relative(log)}")
    if result.returncode != 0:
        raise MapError(f"the query of {relative(source)} exited with {result.returncode}, see {relative(log)}")

    found = {"insts": {}}
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("REBANK "):
            continue
        fields = line.split()[1:]
        kind = fields[0]
        if kind == "DESIGN" and len(fields) == 2:
            found["design"] = fields[1]
        elif kind == "DBU" and len(fields) == 2 and fields[1].isdigit():
            found["dbu"] = int(fields[1])
        elif kind == "DIE" and len(fields) == 5:
            found["die"] = tuple(int(value) for value in fields[1:])
        elif kind == "INST" and len(fields) == 13 and fields[6] in ORIENTATIONS:
            name = fields[1].replace("\\[", "[").replace("\\]", "]")
            found["insts"][name] = {
                "master": fields[2],
                "size": (int(fields[3]), int(fields[4])),
                "status": fields[5],
                "orient": fields[6],
                "location": (int(fields[7]), int(fields[8])),
                "box": tuple(int(value) for value in fields[9:13]),
            }
        elif kind == "END" and len(fields) == 2 and fields[1].isdigit():
            found["count"] = int(fields[1])
        else:
            raise MapError(f"the query of {relative(source)} printed a line that is not understood: {line}")
    for key in ("design", "dbu", "die", "count"):
        if key not in found:
            raise MapError(f"the query of {relative(source)} gave no {key}, see {relative(log)}")
    if found["count"] != len(found["insts"]):
        raise MapError(f"the query of {relative(source)} listed {len(found['insts'])} of {found['count']} macros")
    return found


# The database is copied first, so a flow that rewrites it meanwhile cannot
# change what is hashed and read.
def read_database(source, out, level, report, run):
    if not source.is_file():
        raise MapError(f"no database {relative(source)}")
    copy = out / f"{level}_{source.name}"
    try:
        shutil.copyfile(source, copy)
        signed = signed_run(level, source.name, copy, report, run)
        found = query(copy, out, source)
    finally:
        copy.unlink(missing_ok=True)
    if found["design"] != level:
        raise MapError(f"{relative(source)} holds {found['design']}, not {level}")
    return found, signed


# A run in progress may be rewriting a level's final database. The sign-off
# keeps its own copy of the database it signed, which is read next. Failing
# both, the final database stands unsigned, and for the top the placed and
# floorplan databases follow. The tables name any database not signed off.
def read_level(build, out, level, report, run, fallbacks, check=None):
    problems = []
    unsigned = None
    candidates = [build / level / "final.odb", report["folder"] / "layout/final.odb"]
    candidates += [build / level / f"{stage}.odb" for stage in fallbacks]
    for index, source in enumerate(candidates):
        if index >= 2 and unsigned:
            break
        try:
            found, signed = read_database(source, out, level, report, run)
            if check:
                check(found, source)
        except MapError as error:
            problems.append(str(error))
            continue
        if signed:
            for problem in problems:
                print(f"note: {problem}", file=sys.stderr)
            return found, source, signed if index == 0 else f"{signed}, read from {relative(source)}"
        problems.append(f"{relative(source)} is not the database of {run}")
        if unsigned is None and index != 1:
            unsigned = (found, source, f"{relative(source)}, not signed off")
    if unsigned:
        for problem in problems:
            print(f"note: {problem}", file=sys.stderr)
        return unsigned
    raise MapError(f"no database of {level} can be read: " + "; ".join(problems))


def read_partition(build, out, report, run):
    return read_level(build, out, PARTITION, report, run, ())


def read_top(build, out, report, run, rtl):
    def placed(found, source):
        missing = [name for name in rtl["partitions"] if name not in found["insts"]]
        unplaced = [name for name in rtl["partitions"] if name in found["insts"]
                    and found["insts"][name]["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
        if missing or unplaced:
            raise MapError(f"{relative(source)}: partitions missing {missing}, unplaced {unplaced}")

    return read_level(build, out, TOP, report, run, ("placed", "floorplan"), placed)


def compose(outer, inner):
    a, b, c, d = ORIENTATIONS[outer]
    e, f, g, h = ORIENTATIONS[inner]
    product = (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)
    for name, matrix in ORIENTATIONS.items():
        if matrix == product:
            return name
    raise MapError(f"no orientation for {outer} after {inner}")


def transform(orient, point):
    a, b, c, d = ORIENTATIONS[orient]
    return a * point[0] + b * point[1], c * point[0] + d * point[1]


# The DEF location of a placed master is the lower-left corner of its
# oriented box, so the offset comes from the turned corners of the master.
def to_die(partition, partition_die, box):
    orient = partition["orient"]
    width, height = partition["size"]
    corners = [transform(orient, (x, y)) for x in (0, width) for y in (0, height)]
    offset_x = partition["location"][0] - min(x for x, _ in corners)
    offset_y = partition["location"][1] - min(y for _, y in corners)
    points = [transform(orient, (x - partition_die[0], y - partition_die[1]))
              for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [x + offset_x for x, _ in points]
    ys = [y + offset_y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_text(path):
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise MapError(f"cannot read {relative(path)}: {error}")
    return text


def placement_map(rtl, partition, partition_source, top):
    die = partition["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    netlist = read_text(partition_source.with_suffix(".v"))
    rows = []
    for name in rtl["partitions"]:
        instance = top["insts"][name]
        if instance["master"] != PARTITION:
            raise MapError(f"{name} in the top is {instance['master']}, not {PARTITION}")
        if instance["size"] != (width, height):
            raise MapError(f"the top places {PARTITION} as {instance['size']}, the routed partition's die is "
                           f"{(width, height)}")
        for half in (0, 1):
            path = macro_path(rtl, half)
            macro = partition["insts"].get(path)
            if macro is None:
                raise MapError(f"{path} is not in the routed partition")
            if macro["master"] != rtl["macro_cell"]:
                raise MapError(f"{path} is {macro['master']}, the RTL has {rtl['macro_cell']}")
            escaped = f"\\{path} "
            if f"{macro['master']} {escaped}" not in netlist:
                raise MapError(f"{relative(partition_source.with_suffix('.v'))} has no instance {escaped.strip()}")
            box = to_die(instance, die, macro["box"])
            if not (instance["box"][0] <= box[0] and box[2] <= instance["box"][2]
                    and instance["box"][1] <= box[1] and box[3] <= instance["box"][3]):
                raise MapError(f"{name}/{path} lands outside {name}")
            rows.append({
                "partition": name,
                "half": half,
                "rtl": f"{name}.{path}",
                "netlist": escaped.strip(),
                "local": macro["location"],
                "local_orient": macro["orient"],
                "die": (box[0], box[1]),
                "die_orient": compose(instance["orient"], macro["orient"]),
            })
    return rows


def check_top_netlist(rtl, top_source):
    if top_source.name != "final.odb":
        return (f"The top's instance names were not checked against a final netlist, since "
                f"{relative(top_source)} was read.")
    text = read_text(top_source.with_suffix(".v"))
    for name in rtl["partitions"]:
        if not re.search(rf"^\s*{PARTITION}\s+{name}\s*\(", text, re.M):
            raise MapError(f"{relative(top_source.with_suffix('.v'))} has no instance {name} of {PARTITION}")
    return None


# LATENCY
SPEC_LINE = re.compile(r"^specification: (\d+) cycles \(.+\)$")
PASS_LINE = re.compile(r"^PASS latency: MF_TAPS (\d+): (\d+) cycles, as specified, and all (\d+) soft words on time$")
FAIL_LINE = re.compile(r"^FAIL latency: (?:MF_TAPS (\d+)|.*?): (.*)$")
MEASURED = re.compile(r"the bench measured (\d+) cycles")


def parse_latency(text, what):
    spec = None
    results = {}
    for line in text.splitlines():
        if not line.strip():
            continue
        if match := SPEC_LINE.match(line):
            spec = int(match.group(1))
        elif match := PASS_LINE.match(line):
            results.setdefault(int(match.group(1)), []).append(("PASS", int(match.group(2)), int(match.group(3)), ""))
        elif match := FAIL_LINE.match(line):
            if match.group(1) is None:
                raise MapError(f"{what}: {line}")
            measured = MEASURED.search(match.group(2))
            results.setdefault(int(match.group(1)), []).append(
                ("FAIL", int(measured.group(1)) if measured else None, None, match.group(2)))
        else:
            raise MapError(f"{what} printed a line that is not understood: {line}")
    if spec is None:
        raise MapError(f"{what} gave no specification figure")
    return spec, results


# check_latency.py builds under build/reset_x of the tree it sits in, so it
# runs from a tree of the commit's sources under the output folder. That
# also keeps edits in the work tree that are not committed out of the figure.
def latency_tree(out, commit):
    root = out / "latency_root"
    root.mkdir(parents=True, exist_ok=True)
    (root / "build").mkdir(exist_ok=True)
    for name in ("designs", "rtl", "tb", "tests", "doc", "scripts"):
        shutil.rmtree(root / name, ignore_errors=True)
    archive = subprocess.run(["git", "--no-optional-locks", "archive", "--format=tar", commit, "designs", "rtl", "tb",
                              "tests", "doc", "scripts/check_latency.py"], cwd=ROOT, capture_output=True)
    if archive.returncode != 0:
        raise MapError(f"git archive {commit} failed: {archive.stderr.decode(errors='replace').strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(root, filter="data")
    return root / "scripts/check_latency.py"


def run_latency(out, commit):
    script = latency_tree(out, commit)
    command = [sys.executable, str(script), "--taps", *[str(taps) for taps in TAPS]]
    try:
        result = subprocess.run(command, cwd=script.parent.parent, capture_output=True, text=True,
                                timeout=LATENCY_SECONDS)
    except subprocess.TimeoutExpired:
        raise MapError(f"check_latency.py took more than {LATENCY_SECONDS} s")
    output = result.stdout + result.stderr
    (out / "check_latency.txt").write_text(output)
    spec, results = parse_latency(output, "check_latency.py")
    for taps in TAPS:
        if taps not in results:
            raise MapError(f"check_latency.py gave no result for MF_TAPS {taps}")
    passed = all(verdict == "PASS" for taps in TAPS for verdict, *_ in results[taps])
    if passed != (result.returncode == 0):
        raise MapError(f"check_latency.py exited with {result.returncode} against its own lines")
    return spec, results


# The report keeps no latency figure of its gate-level runs, so their
# workload logs are read with the same check. A log counts only if the run
# that wrote the report wrote it too.
def gate_logs(report):
    folder = report["folder"] / "gatesim/final"
    start = report["folder"] / ".signoff"
    if not start.is_file():
        raise MapError(f"no {relative(start)}, so the gate-level logs cannot be tied to the report")
    logs = sorted(folder.glob("run.test=workload.*.log"))
    if not logs:
        raise MapError(f"no gate-level workload log in {relative(folder)}")
    rows = []
    for log in logs:
        stamp = log.stat().st_mtime
        if not start.stat().st_mtime <= stamp <= report["path"].stat().st_mtime:
            raise MapError(f"{relative(log)} was not written by the run that wrote {relative(report['path'])}")
        try:
            result = subprocess.run([sys.executable, str(LATENCY), "--log", str(log)], cwd=ROOT, capture_output=True,
                                    text=True, timeout=CHECK_SECONDS)
        except subprocess.TimeoutExpired:
            raise MapError(f"check_latency.py --log {relative(log)} took more than {CHECK_SECONDS} s")
        spec, results = parse_latency(result.stdout + result.stderr, f"check_latency.py --log {relative(log)}")
        if len(results) != 1 or len(next(iter(results.values()))) == 0:
            raise MapError(f"check_latency.py --log {relative(log)} gave {len(results)} results")
        (taps, outcomes), = results.items()
        passed = all(verdict == "PASS" for verdict, *_ in outcomes)
        if passed != (result.returncode == 0):
            raise MapError(f"check_latency.py --log {relative(log)} exited with {result.returncode} against its lines")
        seed = log.name[len("run.test=workload."):-len(".log")]
        rows.append((seed, taps, outcomes))
    return spec, rows


# The partition's bench fails a run where any window whose words came in consecutive cycles gives its
# first soft bit in another cycle than the specification's, and prints the delay of the first such window.
WINDOW_FIGURE = re.compile(r"^FIGURE window_delay_cycles (\d+)$", re.M)
WINDOWS_TIMED = re.compile(r"^seed \d+: \d+ resets, \d+ coefficient reads, (\d+) soft bits checked, "
                           r"(\d+) windows timed, \d+ cycles$", re.M)
BENCH_FAIL = re.compile(r"^BENCH FAIL (.*)$", re.M)


def partition_gate_logs(report, taps):
    folder = report["folder"] / "gatesim/final"
    start = report["folder"] / ".signoff"
    if not start.is_file():
        raise MapError(f"no {relative(start)}, so the gate-level logs cannot be tied to the report")
    logs = sorted(folder.glob("run.test=workload.*.log"))
    if not logs:
        raise MapError(f"no gate-level workload log in {relative(folder)}")
    rows = []
    for log in logs:
        stamp = log.stat().st_mtime
        if not start.stat().st_mtime <= stamp <= report["path"].stat().st_mtime:
            raise MapError(f"{relative(log)} was not written by the run that wrote {relative(report['path'])}")
        text = log.read_text(errors="replace")
        seed = log.name[len("run.test=workload."):-len(".log")]
        failed = BENCH_FAIL.search(text)
        figure = WINDOW_FIGURE.search(text)
        timed = WINDOWS_TIMED.search(text)
        if failed:
            rows.append((seed, taps, [("FAIL", int(figure.group(1)) if figure else None, 0, failed.group(1))]))
        elif figure and timed and re.search(r"^BENCH PASS$", text, re.M):
            rows.append((seed, taps, [("PASS", int(figure.group(1)), int(timed.group(2)), int(timed.group(1)))]))
        else:
            raise MapError(f"{relative(log)} has neither BENCH FAIL nor a passing run with its window delay")
    return rows


def partition_share(rtl):
    """Cycles from c to the first soft bit in the partition output register, from the specification."""
    lines = SPEC.read_text().splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == f"* - {SHARE_ROW}":
            match = re.fullmatch(r"- c \+ ([0-9m()+\- ]+)", lines[index + 1].strip())
            if not match:
                raise MapError(f"{relative(SPEC)}: the row '{SHARE_ROW}' is not understood: {lines[index + 1].strip()}")
            first = rtl["window_steps"] - 1 - rtl["acquire_steps"]
            terms = match.group(1).replace("m", str(first))
            if not re.fullmatch(r"[0-9()+\- ]+", terms):
                raise MapError(f"{relative(SPEC)}: the row '{SHARE_ROW}' is not a sum")
            return eval(terms, {"__builtins__": {}})
    raise MapError(f"{relative(SPEC)} has no row '{SHARE_ROW}'")


def head_commit():
    result = subprocess.run(["git", "--no-optional-locks", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise MapError(f"git rev-parse failed: {result.stderr.strip()}")
    return result.stdout.strip()


# WITHDRAWN MACRO
WITHDRAWN_PASS = re.compile(r"^PASS withdrawn: (\S+) \((\d+) SRAM macros, none withdrawn\)$")
WITHDRAWN_FAIL = re.compile(r"^FAIL withdrawn: (.*)$")


def withdrawn(build, reports, runs):
    paths = [relative(build / name) for _, _, name in NETLISTS]
    try:
        result = subprocess.run(["sh", str(WITHDRAWN), *paths], cwd=ROOT, capture_output=True, text=True,
                                timeout=CHECK_SECONDS)
    except subprocess.TimeoutExpired:
        raise MapError(f"check_withdrawn.sh took more than {CHECK_SECONDS} s")
    outcomes = {}
    for line in (result.stdout + result.stderr).splitlines():
        if match := WITHDRAWN_PASS.match(line):
            outcomes[match.group(1)] = ("PASS", int(match.group(2)), "")
        elif match := WITHDRAWN_FAIL.match(line):
            named = [path for path in paths if path in match.group(1)]
            name = max(named, key=len) if named else None
            if name is None or f"{name} has " not in match.group(1) and f"{name} names " not in match.group(1):
                raise MapError(f"check_withdrawn.sh: {match.group(1)}")
            outcomes[name] = ("FAIL", None, match.group(1))
        else:
            raise MapError(f"check_withdrawn.sh printed a line that is not understood: {line}")
    if set(outcomes) != set(paths):
        raise MapError(f"check_withdrawn.sh answered for {len(outcomes)} of {len(paths)} netlists")
    if (result.returncode == 0) != all(verdict == "PASS" for verdict, *_ in outcomes.values()):
        raise MapError(f"check_withdrawn.sh exited with {result.returncode} against its own lines")

    rows = []
    for (stage, level, name), path in zip(NETLISTS, paths):
        rows.append((stage, path, netlist_run(stage, build / name, f"build/{name}", reports[level], runs[level]),
                     *outcomes[path]))
    return rows


# Sign-off writes its netlist without the decap cells, which have only supply pins, and the flow and the
# hand-off keep them.
def without_decap(path):
    kept = []
    skipping = False
    for line in pathlib.Path(path).read_text().splitlines(keepends=True):
        if not skipping and DECAP.match(line):
            skipping = True
        if not skipping:
            kept.append(line)
        elif ";" in line:
            skipping = False
    return "".join(kept)


# A synthesized netlist is tied to a run by the hash in its report, and a
# final or hand-off netlist by the copy that the sign-off took of it.
def netlist_run(stage, path, key, report, run):
    if stage == "synthesized":
        return run if report["inputs"].get(key) == sha256(path) else "not signed off"
    if stage in ("final", "hand-off"):
        signed = report["folder"] / "layout/final.v"
        if signed.is_file() and (sha256(signed) == sha256(path)
                                 or without_decap(path) == signed.read_text()):
            return run
        return "not signed off"
    return "not tied to a sign-off"


def bench_latency(report):
    figures = report["figures"]
    return tuple(int(figures[key]) for key in ("bench_latency_cycles", "bench_min_latency_cycles",
                                               "bench_max_latency_cycles"))


def bench_share(report):
    return int(report["figures"][SHARE_FIGURE])


# TABLES
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            bullet = "*" if index == 0 else " "
            lines.append(f"   {bullet} - {cell}".rstrip())
    return lines


def section(name, lines):
    return [f".. {name} start", "", *lines, "", f".. {name} end", ""]


def microns(value, dbu):
    return number(value / dbu)


def write_tables(path, command, rtl, mapping, dbu, partition_label, top_label, top_note, top, latency, gates,
                 commit, netlists, reports, runs, share):
    lines = [f".. Generated by {command}. Do not edit.", ""]

    # ADDRESS MAP
    half0 = f"``{rtl['memory']}.{rtl['loop']}[0]``"
    half1 = f"``{rtl['memory']}.{rtl['loop']}[1]``"
    address = [
        ("Bit 9, the window parity", f"Picks the macro, {half0} for 0 and {half1} for 1. Only that macro is enabled."),
        ("Bits 8 to 0, the trellis step", "Drive ``A_ADDR`` of the picked macro, with the ACS step on a write and "
         "the traceback step on a read."),
        ("Write data, 32 bits", "Goes to ``A_DIN`` of both macros."),
        ("Read data, 32 bits", "Comes from ``A_DOUT`` of each macro into its own pin register, ``pin_word0`` or "
         "``pin_word1``."),
        ("Write port and read port", "One port on each macro. A write takes it before a read in the same cycle."),
    ]
    lines += section("address", list_table(["Planned two-port 1024x32", "Two single-port 512x32"],
                                           [[left, right] for left, right in address]))

    # SELECT
    select = [
        ["Write", "``write_half``, the parity of the window in the ACS", "Enables the write of that half's macro."],
        ["Read", "``read_half``, the parity of the window in the traceback", "Enables the read of that half's macro."],
        ["Pin registers", "``pin_half``, which is ``read_half`` two registers later",
         f"Picks the word in ``{rtl['reliability']}`` by ``{rtl['select']}`` ({rtl['select_stage']})."],
    ]
    lines += section("select", list_table(["Step", "Half select", "Use"], select))

    # SCHEDULE
    steps = rtl["window_steps"]
    look = rtl["acs_lookahead"]
    reads = steps - rtl["acquire_steps"]
    # The traceback reads its first step CONTROL_CYCLES after the window's last
    # ACS step, pair_valid and then read_valid in traceback_control.
    first_read = look + (steps - 1) + CONTROL_CYCLES - steps
    last_read = first_read + reads - 1
    schedule = []
    for parity in (0, 1):
        schedule.append([
            "even" if parity == 0 else "odd",
            f"half {parity}, steps 0 to {steps - 1} at *c* + {look} to *c* + {look + steps - 1}",
            f"half {1 - parity}, window *j* - 1, steps {steps - 1} down to {rtl['acquire_steps']} "
            f"at *c* + {first_read} to *c* + {last_read}",
            f"half {1 - parity} at *c* + {look} and *c* + {last_read + 1} to *c* + {look + steps - 1}",
        ])
    lines += section("schedule", list_table(["Window *j*", "Written", "Read", "Idle"], schedule))

    # PLACEMENT
    placement = [f"The places inside the partition are from {partition_label}, and the partitions' places on the die "
                 f"from {top_label}.", ""]
    if top_note:
        placement += [top_note, ""]
    rows = []
    for row in mapping:
        rows.append([
            f"``{row['partition']}``",
            str(row["half"]),
            f"``{row['rtl']}``",
            f"``{row['partition']}`` / ``{row['netlist']}``",
            f"{microns(row['local'][0], dbu)}, {microns(row['local'][1], dbu)}",
            row["local_orient"],
            f"{microns(row['die'][0], dbu)}, {microns(row['die'][1], dbu)}",
            row["die_orient"],
        ])
    placement += list_table(["Partition", "Half", "RTL instance", "Final netlist instance",
                             "In partition x, y (um)", "Orient", "On die x, y (um)", "Orient"], rows)
    placement += [""]
    partitions = [[f"``{name}``", f"{microns(top['insts'][name]['location'][0], dbu)}, "
                   f"{microns(top['insts'][name]['location'][1], dbu)}", top["insts"][name]["orient"]]
                  for name in rtl["partitions"]]
    placement += list_table(["Partition", "Place x, y (um)", "Orient"], partitions)
    lines += section("placement", placement)

    # LATENCY
    spec, taps_results = latency
    taps_package = f"{rtl['mf_taps']}, the package's"
    rows = []
    value, low, high = bench_latency(reports[TOP])
    verdict = "as specified" if value == low == high == spec else "differs"
    spread = "in every run" if low == high else f"{low} to {high} over the runs"
    rows.append(["Sign-off bench of the top, RTL", runs[TOP], taps_package, f"{value}, {spread}", str(spec), verdict])
    figure = gate_latency_figure(reports[TOP])
    if figure is None:
        rows.append(["Sign-off gate-level simulation, top's final netlist", runs[TOP], taps_package,
                     "not in the sign-off report", str(spec), "not reported"])
    else:
        verdict = "as specified" if figure == spec else "differs"
        rows.append(["Sign-off gate-level simulation, top's final netlist", runs[TOP], taps_package, number(figure),
                     str(spec), verdict])
    value = bench_share(reports[PARTITION])
    rows.append(["Sign-off bench of the partition, RTL: its share, *c* to the first soft bit", runs[PARTITION],
                 taps_package, str(value), str(share), "as specified" if value == share else "differs"])
    source = f"commit ``{commit}``"
    for taps in TAPS:
        for verdict, measured, words, text in taps_results[taps]:
            shown = str(measured) if measured is not None else "none"
            outcome = f"as specified, all {words} soft words on time" if verdict == "PASS" else f"FAIL: {text}"
            rows.append(["``check_latency.py``, RTL", source, str(taps), shown, str(spec), outcome])
    lines += section("latency", list_table(["Method", "Run", "MF_TAPS", "Measured (cycles)", "Specified (cycles)",
                                            "Verdict"], rows))

    gate_rows = []
    for seed, taps, outcomes in gates[TOP]:
        for verdict, measured, words, text in outcomes:
            shown = str(measured) if measured is not None else "none"
            outcome = f"as specified, all {words} soft words on time" if verdict == "PASS" else f"FAIL: {text}"
            gate_rows.append([runs[TOP], "top's final netlist, sample to soft bit", seed, str(taps), shown,
                              str(spec), outcome])
    for seed, taps, outcomes in gates[PARTITION]:
        for verdict, measured, windows, bits in outcomes:
            shown = str(measured) if measured is not None else "none"
            if verdict == "PASS" and measured == share:
                outcome = f"as specified in all {windows} timed windows, {bits} soft bits as the model's"
            elif verdict == "PASS":
                outcome = "differs"
            else:
                outcome = f"FAIL: {bits}"
            gate_rows.append([runs[PARTITION], "partition's final netlist, *c* to the first soft bit", seed,
                              str(taps), shown, str(share), outcome])
    lines += section("gates", list_table(["Run", "Simulated", "Start state", "MF_TAPS", "Measured (cycles)",
                                          "Specified (cycles)", "Verdict"], gate_rows))

    # WITHDRAWN
    rows = [[stage, f"``{name}``", run, str(macros) if macros is not None else "", verdict if not text else
             f"FAIL: {text}"] for stage, name, run, verdict, macros, text in netlists]
    lines += section("withdrawn", list_table(["Netlist", "File", "Run", "SRAM macros", "Verdict"], rows))

    path.write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the tables of the traceback rebank notes.")
    parser.add_argument("--partition-run", required=True, help="the run that signed off the partition, as in runs/")
    parser.add_argument("--top-run", required=True, help="the run that signed off the top, as in runs/")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/rebank")
    parser.add_argument("--tables", type=pathlib.Path, default=TABLES)
    parser.add_argument("--build", type=pathlib.Path, default=BUILD, help="the folder of the levels' builds")
    parser.add_argument("--signoff", type=pathlib.Path, help="the folder of the sign-off reports, else BUILD/signoff")
    args = parser.parse_args()

    runs_text = (ROOT / "runs/runs.rst").read_text()
    for run in (args.partition_run, args.top_run):
        if not re.search(rf"^   \* - {re.escape(run)}$", runs_text, re.M):
            print(f"FAIL rebank: run {run} is not in runs/runs.rst")
            return 1
    runs = {PARTITION: args.partition_run, TOP: args.top_run}
    out = args.out.absolute()
    build = args.build.absolute()
    signoff = (args.signoff or args.build / "signoff").absolute()
    out.mkdir(parents=True, exist_ok=True)

    try:
        rtl = read_rtl()
        reports = {level: read_report(signoff, level) for level in (PARTITION, TOP)}
        partition, partition_source, partition_label = read_partition(build, out, reports[PARTITION], runs[PARTITION])
        top, top_source, top_label = read_top(build, out, reports[TOP], runs[TOP], rtl)
        if partition["dbu"] != top["dbu"]:
            raise MapError(f"the partition has {partition['dbu']} units a micron, the top {top['dbu']}")
        mapping = placement_map(rtl, partition, partition_source, top)
        top_note = check_top_netlist(rtl, top_source)
        commit = head_commit()
        latency = run_latency(out, commit)
        if latency[0] != rtl["spec_latency"]:
            raise MapError(f"the specification gives {latency[0]} cycles, weever_pkg {rtl['spec_latency']}")
        share = partition_share(rtl)
        gates = {}
        spec, gates[TOP] = gate_logs(reports[TOP])
        if spec != latency[0]:
            raise MapError(f"the gate-level check read {spec} cycles from the specification, not {latency[0]}")
        gates[PARTITION] = partition_gate_logs(reports[PARTITION], rtl["mf_taps"])
        netlists = withdrawn(build, reports, runs)
    except MapError as error:
        print(f"FAIL rebank: {error}")
        return 1

    command = f"scripts/rebank_map.py --partition-run {args.partition_run} --top-run {args.top_run}"
    write_tables(args.tables, command, rtl, mapping, partition["dbu"], partition_label, top_label, top_note, top,
                 latency, gates, commit, netlists, reports, runs, share)
    print(f"wrote {relative(args.tables)}")

    failures = []
    spec, results = latency
    failures += [f"latency at MF_TAPS {taps}" for taps in TAPS if any(v != "PASS" for v, *_ in results[taps])]
    failures += [f"gate-level latency of the top, {seed}" for seed, _, outcomes in gates[TOP]
                 if any(v != "PASS" for v, *_ in outcomes)]
    failures += [f"gate-level window delay of the partition, {seed}" for seed, _, outcomes in gates[PARTITION]
                 if any(v != "PASS" or measured != share for v, measured, *_ in outcomes)]
    failures += ["bench latency of the top"] if set(bench_latency(reports[TOP])) != {spec} else []
    failures += ["bench window delay of the partition"] if bench_share(reports[PARTITION]) != share else []
    failures += ["gate-level latency of the top in its report"] if gate_latency_figure(reports[TOP]) not in (None, spec) else []
    failures += [f"withdrawn macro in {name}" for _, name, _, verdict, _, _ in netlists if verdict != "PASS"]
    for failure in failures:
        print(f"FAIL rebank: {failure}")
    if not failures:
        print("PASS rebank: every latency as specified and no netlist with the withdrawn macro")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
