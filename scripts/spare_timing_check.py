#!/usr/bin/env python3
"""Check release 2.1's timing reports: the view against release 2.0's sign-off, and the change's hold."""

import argparse
import os
import sys


def read_report(path):
    figures = {}
    registers = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"spare_timing_check: cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("setup", "hold"):
            figures[words[0]] = float(words[1])
        elif len(words) == 3 and words[0] == "register":
            registers[words[1]] = float(words[2])
        elif len(words) == 4 and words[0] == "endpoint":
            figures.setdefault("endpoints", {})[words[1]] = (float(words[2]), float(words[3]))
        else:
            sys.exit(f"spare_timing_check: line not understood in {path}: {line}")
    if not {"setup", "hold"} <= set(figures):
        sys.exit(f"spare_timing_check: {path} lacks setup or hold")
    return figures, registers


def environment(name):
    if name not in os.environ:
        sys.exit(f"spare_timing_check: {name} is not set")
    return os.environ[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    start = environment("SPARE_SIGNOFF_START").split()
    if len(start) % 3:
        sys.exit("spare_timing_check: SPARE_SIGNOFF_START is not corner, setup, hold triples")
    signoff = {start[index]: (float(start[index + 1]), float(start[index + 2])) for index in range(0, len(start), 3)}
    tolerance = float(environment("SPARE_CORRELATION"))
    hold_goal = float(environment("SPARE_HOLD_GOAL"))
    setup_goal = float(environment("SPARE_SETUP_GOAL"))

    failures = []
    print("Release 2.1 timing in func (ps)")
    print(f"{'corner':6} {'sign-off 2.0':>16} {'view on 2.0':>16} {'view on 2.1':>16}")
    leaf_rows = []
    for corner in arguments.corners:
        if corner not in signoff:
            sys.exit(f"spare_timing_check: no sign-off figures for {corner}")
        before, before_registers = read_report(os.path.join(arguments.reports, f"timing_before_{corner}.txt"))
        after, after_registers = read_report(os.path.join(arguments.reports, f"timing_after_{corner}.txt"))
        setup, hold = signoff[corner]
        print(f"{corner:6} {setup:8.3f}{hold:8.3f} {before['setup']:8.3f}{before['hold']:8.3f} "
              f"{after['setup']:8.3f}{after['hold']:8.3f}")
        if abs(before["setup"] - setup) > tolerance or abs(before["hold"] - hold) > tolerance:
            failures.append(f"the view reads {before['setup']:.3f}/{before['hold']:.3f} on release 2.0 at {corner}, "
                            f"the sign-off {setup:.3f}/{hold:.3f}")
        if after["hold"] < hold_goal:
            failures.append(f"hold {after['hold']:.3f} at {corner} is below {hold_goal}")
        if after["setup"] < setup_goal:
            failures.append(f"setup {after['setup']:.3f} at {corner} is below {setup_goal}")
        missing = set(before_registers) - set(after_registers)
        if not before_registers or missing:
            failures.append(f"leaf registers missing at {corner}: {sorted(missing)[:5]}")
        worst_before = min(before_registers.values()) if before_registers else float("nan")
        worst_after = min(value for name, value in after_registers.items() if name in before_registers) \
            if before_registers else float("nan")
        new = {name: value for name, value in after_registers.items() if name not in before_registers}
        leaf_rows.append((corner, len(before_registers), worst_before, worst_after, new))
        for name, value in new.items():
            if value < hold_goal:
                failures.append(f"hold {value:.3f} at {corner} on the new register {name}")

    print("\nEndpoints of the change on release 2.1: setup and hold at the data pin (ps)")
    for corner in arguments.corners:
        after, _ = read_report(os.path.join(arguments.reports, f"timing_after_{corner}.txt"))
        endpoints = after.get("endpoints", {})
        if not endpoints:
            failures.append(f"no endpoints of the change in the report at {corner}")
        for name, (setup, hold) in endpoints.items():
            print(f"{corner:6} {name:40} {setup:9.3f} {hold:8.3f}")
            if hold < hold_goal or setup < setup_goal:
                failures.append(f"{name} at {corner}: setup {setup:.3f}, hold {hold:.3f}")

    print("\nClock leaf of the new register: worst hold at its registers' data pins (ps)")
    print(f"{'corner':6} {'registers':>9} {'before':>8} {'after':>8}  new register")
    for corner, count, worst_before, worst_after, new in leaf_rows:
        added = ", ".join(f"{name} {value:.3f}" for name, value in new.items())
        print(f"{corner:6} {count:9d} {worst_before:8.3f} {worst_after:8.3f}  {added}")
    if failures:
        for failure in failures:
            print(f"SPARE TIMING FAIL: {failure}")
        sys.exit(1)
    print("SPARE TIMING PASS")


if __name__ == "__main__":
    main()
