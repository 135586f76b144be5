#!/usr/bin/env python3
# ---------------------------------------------------------------
# faster_arc.py  speeds up one delay entry of a grade copy
# ---------------------------------------------------------------
import argparse
import os
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", type=Path, required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--scale", type=float, default=0.9)
    arguments = parser.parse_args()

    text = arguments.lib.read_text()
    cell = text.find(f"cell ({arguments.cell})")
    if cell < 0:
        sys.exit(f"faster_arc: no cell {arguments.cell} in {arguments.lib}")

    # First entry of the cell's first cell_rise table
    table = re.compile(r'cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\\?\s*"([-+0-9.eE]+)', re.S)
    match = table.search(text, cell)
    if match is None:
        sys.exit(f"faster_arc: {arguments.cell} has no cell_rise table")
    before = match[1]
    after = f"{float(before) * arguments.scale:g}"
    text = text[:match.start(1)] + after + text[match.end(1):]

    # The copy may share its inode with the build it came from, so the
    # damaged file is written apart and renamed over it.
    partial = arguments.lib.with_name(arguments.lib.name + ".part")
    partial.write_text(text)
    os.replace(partial, arguments.lib)
    print(f"faster_arc: {arguments.cell} cell_rise {before} -> {after} ps in {arguments.lib}")


if __name__ == "__main__":
    main()
