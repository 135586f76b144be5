#!/usr/bin/env python3
# ---------------------------------------------------------------
# grade.py  tightened Liberty copies of the ASAP7 kit
# ---------------------------------------------------------------
import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

TRANSITION_PS = 75
FLAVOURS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
MACROS = ("fakeram_256x128", "fakeram_256x64")

LIMIT = re.compile(r"\b((?:default_)?max_transition\s*:\s*)([-+0-9.eE]+)")
TIME_UNIT = re.compile(r'\btime_unit\s*:\s*"1(ps|ns)"')


def kit_folder():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"


def sources(kit):
    found = []
    for flavour in FLAVOURS:
        for corner in CORNERS:
            found += sorted(kit.glob(f"asap7sc7p5t_*_{flavour}_{corner}_nldm_*.lib*"))
    found += [kit / f"{macro}.lib" for macro in MACROS]
    return found


def copy_name(source):
    return source.name.removesuffix(".gz")


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def transition_cap(text):
    unit = TIME_UNIT.search(text)
    if not unit:
        raise ValueError("no time_unit of 1ps or 1ns")
    return TRANSITION_PS if unit[1] == "ps" else TRANSITION_PS / 1000


def tighten(text):
    cap = transition_cap(text)

    def capped(match):
        return match[0] if float(match[2]) <= cap else f"{match[1]}{cap:g}"

    text, count = LIMIT.subn(capped, text)
    if "default_max_transition" not in text:
        raise ValueError("no default_max_transition, so unlisted pins would stay unlimited")
    return text, count


def build(source, folder):
    text, count = tighten(read(source))
    target = folder / copy_name(source)
    partial = target.with_name(target.name + ".part")
    partial.write_text(text)
    partial.replace(target)
    return f"{target.name}: {count} transition limits, none above {TRANSITION_PS} ps"


def main():
    parser = argparse.ArgumentParser(description="Write the grade's Liberty copies.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "build" / "grade")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    kit = kit_folder()
    files = sources(kit)
    missing = [path.name for path in files if not path.is_file()]
    if missing:
        sys.exit(f"grade: the kit lacks {', '.join(missing)}")
    args.out.mkdir(parents=True, exist_ok=True)

    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for line in pool.map(build, files, [args.out] * len(files)):
            print(line)
    print(f"grade: {len(files)} Liberty files in {args.out}")


if __name__ == "__main__":
    main()
