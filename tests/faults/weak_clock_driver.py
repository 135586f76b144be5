# ---------------------------------------------------------------
# weak_clock_driver.py  swaps a clock leaf driver for BUFx2
# ---------------------------------------------------------------
import argparse
import os
import sys

import odb


def leaf_drivers(block):
    # Buffers whose output net clocks registers
    drivers = []
    for inst in block.getInsts():
        if not inst.getName().startswith("clkbuf_") or not inst.getMaster().getName().startswith("BUF"):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None:
                continue
            loads = [load for load in net.getITerms()
                     if load.isInputSignal() and load.getInst().getMaster().getName().startswith(("DF", "SDF"))]
            if loads:
                drivers.append((len(loads), inst.getName()))
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--master", default="BUFx2_ASAP7_75t_SL")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    master = database.findMaster(arguments.master)
    if master is None:
        print(f"weak_clock_driver: no master {arguments.master}")
        return 1
    drivers = leaf_drivers(block)
    if not drivers:
        print("weak_clock_driver: no clock leaf buffer found")
        return 1

    # The leaf buffer with the most registers
    loads, name = max(drivers)
    inst = block.findInst(name)
    before = inst.getMaster().getName()
    inst.swapMaster(master)
    print(f"weak_clock_driver: {name} ({loads} registers) {before} -> {arguments.master}")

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
        print(f"weak_clock_driver: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
