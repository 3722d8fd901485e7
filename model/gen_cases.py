#!/usr/bin/env python3
import argparse
import os

import numpy as np

import transmitter as tx
import weever_model as wm

HERE = os.path.dirname(os.path.abspath(__file__))
PACKAGE = os.path.join(HERE, "..", "rtl", "common", "weever_pkg.sv")
CASES = os.path.join(HERE, "..", "tests", "cases")
TRACES = os.path.join(HERE, "..", "build", "model")



def package_mf_taps():
    """MF_TAPS of the committed package, which every case but the variants uses."""
    with open(PACKAGE) as package:
        for line in package:
            if "localparam int MF_TAPS" in line and "`" not in line:
                return int(line.split("=")[1].split(";")[0])
    raise SystemExit("MF_TAPS not found in " + PACKAGE)


# name: stimulus, MF_TAPS, TIMING_STEP, transmitter settings
SPECS = {
    "workload": dict(cycles=2400, seed=11, ebn0_db=12.0),
    "gaps": dict(cycles=2400, seed=11, ebn0_db=12.0, gaps=True),
    "offsets": dict(cycles=4000, seed=23, ebn0_db=15.0, rate_offset=0.003, timing_phase=0.3,
                    carrier_phase=0.35, carrier_frequency=1e-4),
    "lowrate": dict(cycles=3000, seed=31, ebn0_db=10.0, samples_per_bit=4.0, timing_step=0x8000),
    "overflow": dict(cycles=2400, seed=41, ebn0_db=15.0, rate_offset=-0.005),
    "noisy": dict(cycles=2400, seed=53, ebn0_db=6.0, control=0x0),
    "workload_mf6": dict(cycles=2400, seed=11, ebn0_db=12.0, mf_taps=6),
    "workload_mf8": dict(cycles=2400, seed=11, ebn0_db=12.0, mf_taps=8),
    "workload_mf10": dict(cycles=2400, seed=11, ebn0_db=12.0, mf_taps=10),
}

# Gaps in smp_valid: (valid words before the gap, gap length in cycles)
GAP_PLAN = [(0, 3), (50, 1), (127, 16), (128, 1), (300, 3), (511, 1), (640, 16), (641, 3),
            (900, 1), (1024, 16), (1300, 3), (1535, 1), (1536, 3), (1800, 16), (2100, 1)]


class Case:
    pass


def build(name):
    """Stimulus of one case and the settings the bench programs, with the bits sent."""
    spec = dict(SPECS[name])
    cycles = spec.pop("cycles")
    seed = spec.pop("seed")
    gaps = spec.pop("gaps", False)
    mf_taps = spec.pop("mf_taps", package_mf_taps())
    timing_step = spec.pop("timing_step", 0x4000)
    control = spec.pop("control", 0x3)
    samples_per_bit = spec.get("samples_per_bit", 2.0)
    rate_offset = spec.get("rate_offset", 0.0)

    bit_count = int(cycles * 4 / samples_per_bit / (1.0 - abs(rate_offset)) * 1.01) + 64
    burst = tx.Burst(bit_count, seed)
    i, q = tx.transmit(burst, 4 * cycles, seed=seed, **spec)
    words = [wm.pack_word(list(zip(i[4 * c:4 * c + 4], q[4 * c:4 * c + 4]))) for c in range(cycles)]

    valid = [1] * cycles
    if gaps:
        stimulus_words = []
        stimulus_valid = []
        plan = dict(GAP_PLAN)
        # Gap cycles carry junk data, which the design must ignore.
        junk = np.random.default_rng(seed + 7).integers(0, 1 << 32, size=(400, 2))
        used = 0
        for c, word in enumerate(words):
            for _ in range(plan.get(c, 0)):
                stimulus_words.append((int(junk[used][0]) << 32) | int(junk[used][1]))
                stimulus_valid.append(0)
                used += 1
            stimulus_words.append(word)
            stimulus_valid.append(1)
        words, valid = stimulus_words, stimulus_valid

    case = Case()
    case.name = name
    case.words = words
    case.valid = valid
    case.burst = burst
    case.config = wm.Config(mf_taps=mf_taps, timing_step=timing_step, control=control)
    case.timing_step = timing_step
    case.control = control
    return case


def write(case, result, folder):
    base = os.path.join(folder, case.name)
    with open(base + ".smp", "w") as f:
        for word, v in zip(case.words, case.valid):
            f.write("%d%016x\n" % (v, word))
    with open(base + ".soft", "w") as f:
        for word in result.soft_words:
            f.write("%03x\n" % word)
    with open(base + ".len", "w") as f:
        f.write("%x\n%x\n%x\n%x\n" % (len(case.words), len(result.soft_words), case.timing_step, case.control))


def bit_errors(case, result, skip_windows=0):
    soft = wm.soft_bits(result)
    first = 256 * skip_windows
    sent = np.array([case.burst.bit(n) for n in range(first, len(soft))])
    got = (np.array(soft[first:]) > 0).astype(int)
    return int((sent != got).sum()), len(got)


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases into tests/cases")
    parser.add_argument("names", nargs="*", default=list(SPECS))
    parser.add_argument("--output", default=CASES)
    parser.add_argument("--trace", action="store_true",
                        help="also dump per-step traces into build/model/trace_NAME/")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    for name in args.names:
        case = build(name)
        trace = os.path.join(TRACES, "trace_" + name) if args.trace else None
        result = wm.run(case.words, case.valid, case.config, trace)
        write(case, result, args.output)
        errors, bits = bit_errors(case, result)
        print("%-14s %5d cycles %5d soft words  bit errors %d of %d  latency %s  first overflow %s" % (
            name, len(case.words), len(result.soft_words), errors, bits, wm.latency(result),
            result.front.overflow_step))


if __name__ == "__main__":
    main()
