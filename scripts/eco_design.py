#!/usr/bin/env python3
"""Write the design description of a patched source copy, with its paths from the project root."""

import json
import sys


def main():
    source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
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
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
