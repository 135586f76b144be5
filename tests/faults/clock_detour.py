# ---------------------------------------------------------------
# clock_detour.py  adds M4 wire to a routed clock trunk
# ---------------------------------------------------------------
import argparse
import os
import sys

import odb

TRUNK_LAYERS = ("M5", "M6", "M7")
# Clear of every cell on the net by more than the report's access margin
CLEARANCE_UM = 1.0


def trunk_nets(block, port):
    # Nets from the port down to the last buffer level
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise RuntimeError(f"clock port {port} or its net is missing")
    trunks, seen, pending = [], set(), [bterm.getNet()]
    while pending:
        net = pending.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        leaf = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith(("BUF", "INV", "ICG")):
                leaf = True
                continue
            pending += [output.getNet() for output in inst.getITerms()
                        if output.isOutputSignal() and output.getNet() is not None]
        if not leaf:
            trunks.append(net)
    return trunks


def trunk_segments(net):
    # Straight pieces of the net's wire on M5 to M7
    wire = net.getWire()
    if wire is None:
        return []
    segments = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, previous = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer, previous = decoder.getLayer().getName(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if previous is not None and point != previous and layer in TRUNK_LAYERS:
                segments.append((abs(point[0] - previous[0]) + abs(point[1] - previous[1]), previous, point))
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()
    return segments


def clear_of_cells(net, points, margin):
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        for x, y in points:
            if box.xMin() - margin <= x <= box.xMax() + margin and box.yMin() - margin <= y <= box.yMax() + margin:
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--port", default="clk")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--length", type=float, default=5.0)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    layer = database.getTech().findLayer(arguments.layer)
    if layer is None:
        print(f"clock_detour: no layer {arguments.layer}")
        return 1
    horizontal = layer.getDirection() == "HORIZONTAL"
    step = round(arguments.length * dbu)
    margin = CLEARANCE_UM * dbu

    # Middle of the longest trunk piece whose detour clears every cell
    candidates = []
    for net in trunk_nets(block, arguments.port):
        for size, start, end in trunk_segments(net):
            middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
            finish = (middle[0] + step, middle[1]) if horizontal else (middle[0], middle[1] + step)
            if clear_of_cells(net, [middle, finish], margin):
                candidates.append((size, net.getName(), middle, finish))
    if not candidates:
        print(f"clock_detour: no routed trunk piece of {arguments.port} clear of its cells")
        return 1
    _, name, middle, finish = max(candidates)
    net = block.findNet(name)

    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(*middle)
    encoder.addPoint(*finish)
    encoder.end()
    print(f"clock_detour: {arguments.length:g} um of {arguments.layer} on {name} "
          f"from ({middle[0] / dbu:.3f}, {middle[1] / dbu:.3f}) um")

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
        print(f"clock_detour: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
