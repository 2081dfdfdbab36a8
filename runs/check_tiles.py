#!/usr/bin/env python3
"""Diagnostic: how many of the markers in a report of the router's check (drt::check_drc)
lie within TOL um of a boundary of the check's tiles (7 gcells of STEP um).

    python3 runs/check_tiles.py [--step 0.57] REPORT...

Exits 1 when a report is missing, or holds a marker that this script cannot read."""
import argparse
import re
import sys

MARKER = re.compile(r'violation type: (.*)\n\tsrcs: (.*)\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - '
                    r'\(([-\d.]+), ([-\d.]+)\) on Layer (\w+)')
TOL = 0.045  # um: the end-of-line keep-out markers stand 0.030 um off the boundary


def on_boundary(lo, hi, tile):
    k = round((lo + hi) / 2 / tile)
    return lo - TOL <= k * tile <= hi + TOL


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--step', type=float, default=0.57, help='gcell step in um')
    parser.add_argument('reports', nargs='+')
    args = parser.parse_args()
    tile = 7 * args.step
    status = 0
    for name in args.reports:
        try:
            text = open(name).read()
        except OSError as err:
            print(f'{name}: cannot read ({err})')
            status = 1
            continue
        markers = MARKER.findall(text)
        if len(markers) != text.count('violation type:'):
            print(f'{name}: {text.count("violation type:")} markers, {len(markers)} read')
            status = 1
            continue
        on = [m for m in markers
              if on_boundary(float(m[2]), float(m[4]), tile) or on_boundary(float(m[3]), float(m[5]), tile)]
        print(f'{name}: {len(markers)} markers, {len(on)} within {TOL} um of a boundary of '
              f'{tile:.3f} um tiles')
    return status


if __name__ == '__main__':
    sys.exit(main())
