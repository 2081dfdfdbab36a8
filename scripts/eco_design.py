#!/usr/bin/env python3
"""Write the design description of a patched source copy, with its paths from the project root."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("prefix")
    parser.add_argument("--core-period-ns", type=float, help="clk_core period of the grade")
    args = parser.parse_args()
    source, prefix = args.source, args.prefix.rstrip("/")
    design = json.load(open(source))

    def move(path):
        return f"{prefix}/{path}"

    design["files"] = [move(path) for path in design["files"]]
    design["inc"] = [move(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [move(path) for path in bench["files"]]
    bench["inc"] = [move(path) for path in bench["inc"]]
    bench["data"] = [move(path) for path in bench["data"]]
    design["model"] = move(design["model"])

    # Grade period
    if args.core_period_ns is not None:
        cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
        if len(cores) != 1:
            sys.exit("eco_design: the design has no single clk_core clock")
        cores[0]["period_ns"] = args.core_period_ns
        cores[0]["target_ns"] = args.core_period_ns
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
