#!/usr/bin/env python3
# Cell count of a synthesized level

import re
import sys

PLAN = {"dcmp_chan": 22000, "dcmp_top": 15000}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py SYNTH_STAT")
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()

    # Take the last design summary, which covers the whole hierarchy
    cells = re.findall(r"^\s*(\d+)\s+[\d.E+-]*\s*cells\s*$", text, re.M)
    if not cells:
        cells = re.findall(r"Number of cells:\s+(\d+)", text)
    area = re.findall(r"Chip area for (?:top )?module.*?:\s+([\d.]+)", text)
    if not cells or not area:
        sys.exit(f"cell_count.py: no cell count or area in {path}")
    level = path.split("/")[-2]
    count = int(cells[-1])
    print(f"synthesis: {level} {count} cells, {float(area[-1]):.1f} um2", end="")
    if level in PLAN:
        print(f", plan {PLAN[level]} ({100.0 * count / PLAN[level]:.0f}%)")
    else:
        print()


if __name__ == "__main__":
    main()
