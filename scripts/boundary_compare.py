#!/usr/bin/env python3
import argparse
import csv
import sys

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]


def read_pins(path):
    pins = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if set(row) != {"pin", "direction", "setup", "hold"} or None in row.values():
                raise ValueError(f"{path}: unparsed row {row}")
            pins[row["pin"]] = row
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def value(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="flat timing folder of the earlier release")
    parser.add_argument("--after", required=True, help="flat timing folder of the new release")
    parser.add_argument("--limit", type=float, default=0.100, help="ns that a path through a pin may lose")
    parser.add_argument("--worst", type=int, default=3, help="pins listed per session and check")
    args = parser.parse_args()

    failures = 0
    for mode, corner in SESSIONS:
        try:
            before = read_pins(f"{args.before}/{mode}_{corner}_pins.tsv")
            after = read_pins(f"{args.after}/{mode}_{corner}_pins.tsv")
        except (OSError, ValueError) as error:
            print(f"FAIL {mode} {corner}: {error}")
            failures += 1
            continue
        if set(before) != set(after):
            print(f"FAIL {mode} {corner}: pins differ: {sorted(set(before) ^ set(after))[:5]}")
            failures += 1
            continue
        for check in ("setup", "hold"):
            losses = []
            for pin in before:
                old, new = value(before[pin][check]), value(after[pin][check])
                if old is None and new is None:
                    continue
                if old is None or new is None:
                    print(f"FAIL {mode} {corner} {check}: {pin} is timed in one release only")
                    failures += 1
                    continue
                losses.append((old - new, pin, old, new))
            if not losses:
                print(f"FAIL {mode} {corner} {check}: no pin is timed")
                failures += 1
                continue
            losses.sort(reverse=True)
            worst_old = min(old for _, _, old, _ in losses)
            worst_new = min(new for _, _, _, new in losses)
            over = [loss for loss in losses if loss[0] > args.limit]
            verdict = "FAIL" if over else "PASS"
            failures += bool(over)
            print(f"{verdict} {mode} {corner} {check}: {len(losses)} pins, worst slack {worst_old:.3f} -> {worst_new:.3f} ns, "
                  f"largest loss {losses[0][0]:.3f} ns, {len(over)} over {args.limit:.3f}")
            for loss, pin, old, new in losses[:args.worst]:
                print(f"     {pin}: {old:.3f} -> {new:.3f} ns ({-loss:+.3f})")
    print(f"boundary_compare: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
