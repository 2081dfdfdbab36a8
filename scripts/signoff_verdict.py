#!/usr/bin/env python3
"""Fail unless a sign-off run ended in SIGNOFF PASS.

The sign-off command exits 0 when it ends SIGNOFF OPEN (every miss on the pending list) or
SIGNOFF PARTIAL, so make signoff reads the verdict from each run's report.json instead of
the exit status alone. A missing or unreadable report, or one without a verdict, fails.
"""
import json
import sys


def main(argv):
    if len(argv) < 2:
        print("usage: signoff_verdict.py REPORT.json [...]", file=sys.stderr)
        return 2
    status = 0
    for path in argv[1:]:
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"SIGNOFF VERDICT FAIL: {path}: {error}")
            status = 1
            continue
        verdict = report.get("verdict") if isinstance(report, dict) else None
        name = report.get("name", "?") if isinstance(report, dict) else "?"
        if not isinstance(verdict, str):
            print(f"SIGNOFF VERDICT FAIL: {path}: no verdict")
            status = 1
        elif verdict != "PASS":
            print(f"SIGNOFF VERDICT FAIL: {name} ended {verdict}, not PASS ({path})")
            status = 1
        else:
            print(f"SIGNOFF VERDICT PASS: {name} ({path})")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
