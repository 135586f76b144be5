# ---------------------------------------------------------------
# break_scan_chain.py  skips one flop of a stitched scan chain
# ---------------------------------------------------------------
import argparse
import os
import sys

import odb


def scan_inputs(net):
    # Scan inputs fed by a net, through buffers and inverters
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            cell = term.getInst()
            name = cell.getMaster().getName()
            if name.startswith("SDF") and term.getMTerm().getName() == "SI":
                found.append(term)
            elif name.startswith(("BUF", "INV", "HB")):
                pending += [out.getNet() for out in cell.getITerms()
                            if out.isOutputSignal() and out.getNet() is not None]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    arguments = parser.parse_args()
    if arguments.position < 1:
        print("break_scan_chain: the position must leave a flop before it")
        return 1

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()

    # Chain from scan_in, one flop at a time
    port = block.findBTerm(f"scan_in[{arguments.chain}]")
    if port is None or port.getNet() is None:
        print(f"break_scan_chain: no net on scan_in[{arguments.chain}]")
        return 1
    net = port.getNet()
    chain = []
    while len(chain) <= arguments.position:
        found = scan_inputs(net)
        if len(found) != 1:
            print(f"break_scan_chain: chain {arguments.chain} branches or ends after {len(chain)} flops")
            return 1
        chain.append(found[0])
        net = found[0].getInst().findITerm("QN").getNet()

    # The flop at the position takes the scan data of the flop before it,
    # so that flop drops out of the shift path.
    skipped = chain[arguments.position - 1]
    broken = chain[arguments.position]
    source = skipped.getNet()
    broken.disconnect()
    broken.connect(source)
    print(f"break_scan_chain: chain {arguments.chain} skips {skipped.getInst().getName()}, "
          f"{broken.getInst().getName()}/SI now on {source.getName()}")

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
        print(f"break_scan_chain: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
