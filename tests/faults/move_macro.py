# ---------------------------------------------------------------
# move_macro.py  moves one SRAM macro of a placed database
# ---------------------------------------------------------------
import argparse
import os
import re
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--dx", type=float, default=0.0)
    parser.add_argument("--dy", type=float, default=0.0)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    pattern = re.compile(re.escape(arguments.wrapper) + r"(/|\\?\.)u_macro")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "BLOCK" and pattern.fullmatch(inst.getName())]
    if len(found) != 1:
        print(f"move_macro: macro of {arguments.wrapper} matched {len(found)} instances")
        return 1
    macro = found[0]

    x, y = macro.getLocation()
    status = macro.getPlacementStatus()
    macro.setPlacementStatus("PLACED")
    macro.setLocation(x + round(arguments.dx * dbu), y + round(arguments.dy * dbu))
    macro.setPlacementStatus(status)
    print(f"move_macro: {macro.getName()} from ({x / dbu:.3f}, {y / dbu:.3f}) "
          f"to ({macro.getLocation()[0] / dbu:.3f}, {macro.getLocation()[1] / dbu:.3f}) um")

    # The build folder of a copy may share files with the original, so
    # the database is written apart and renamed over the old one.
    partial = arguments.odb + ".part"
    odb.write_db(database, partial)
    os.replace(partial, arguments.odb)
    return 0


# OpenROAD's Python shell drops the status of sys.exit
if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"move_macro: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
