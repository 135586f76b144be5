#!/usr/bin/env python3
# ---------------------------------------------------------------
# no_leakage.py  removes cell leakage from a grade copy
# ---------------------------------------------------------------
import argparse
import os
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", type=Path, action="append", required=True)
    arguments = parser.parse_args()

    for path in arguments.lib:
        text = path.read_text()
        text, count = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", text, flags=re.M)
        if count == 0:
            sys.exit(f"no_leakage: no cell_leakage_power in {path}")

        # The copy may share its inode with the build it came from, so the
        # damaged file is written apart and renamed over it.
        partial = path.with_name(path.name + ".part")
        partial.write_text(text)
        os.replace(partial, path)
        print(f"no_leakage: {count} cell_leakage_power lines removed from {path}")


if __name__ == "__main__":
    main()
