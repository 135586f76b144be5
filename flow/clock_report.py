# ---------------------------------------------------------------
# clock_report.py  clock trunk layers and SLVT share
# ---------------------------------------------------------------
import argparse
import collections
import sys

import odb

CLOCK_PORTS = ("clk", "reg_clk")
TRUNK_LAYERS = ("M5", "M6", "M7")
ACCESS_LAYERS = ("M1", "M2", "M3", "M4")
SLVT_LIMIT = 0.32

# Metal below M5 on a trunk net is pin access when it lies inside the
# box of a cell with a pin on that net, grown by 0.1 um (less than one
# M2 track), and comes to at most 0.5 um per cell. The vias of the stack
# down to the pin are counted apart and not limited.
ACCESS_MARGIN_UM = 0.1
ACCESS_LIMIT_UM = 0.5

# Physical-only cells are left out of the Vt count
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
FLAVORS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))


class Unreadable(Exception):
    pass


# ===============================================================
# Clock network
# ===============================================================
def is_tree_cell(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "ICG"))


def clock_network(block, port):
    """Trunk and leaf nets below one clock port, walked as at global route."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise Unreadable(f"clock port {port} or its net is missing")
    trunks = []
    leaves = []
    seen = set()
    pending = [bterm.getNet()]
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
            if not is_tree_cell(inst):
                leaf = True
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
        (leaves if leaf else trunks).append(net)
    return trunks, leaves


# ===============================================================
# Wire decoding
# ===============================================================
def cut_layers(via):
    return [box.getTechLayer().getName() for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]


def decode(net):
    """Segments (layer, x0, y0, x1, y1), patches (layer, box) and cuts of a net's wire."""
    wire = net.getWire()
    if wire is None:
        return None
    segments = []
    patches = []
    cuts = collections.Counter()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if previous is not None and point != previous:
                segments.append((layer, *previous, *point))
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for cut in cut_layers(via):
                cuts[cut] += 1
            layer = decoder.getLayer().getName()
        elif opcode == odb.dbWireDecoder.RECT:
            # The Python binding cannot return a patch's offsets, so the
            # patch stands at the wire point that it extends. Patches reach
            # a few tens of nanometres from it, inside the access margin.
            if previous is None:
                raise RuntimeError(f"net {net.getName()}: patch before any wire point")
            x, y = previous
            patches.append((layer, (x, y, x, y)))
    return segments, patches, cuts


def length(segment):
    _, x0, y0, x1, y1 = segment
    return abs(x1 - x0) + abs(y1 - y0)


# ===============================================================
# Trunk check
# ===============================================================
def access_cell(net, points, margin):
    """The cell with a pin on the net whose grown box holds every point."""
    for iterm in net.getITerms():
        inst = iterm.getInst()
        box = inst.getBBox()
        if all(box.xMin() - margin <= x <= box.xMax() + margin
               and box.yMin() - margin <= y <= box.yMax() + margin for x, y in points):
            return inst
    return None


def check_trunk(net, decoded, dbu, totals, access, problems):
    segments, patches, cuts = decoded
    totals["cuts"].update(cuts)
    margin = ACCESS_MARGIN_UM * dbu
    for segment in segments:
        layer = segment[0]
        totals["wire"][layer] += length(segment)
        if layer in TRUNK_LAYERS:
            continue
        cell = None
        if layer in ACCESS_LAYERS:
            cell = access_cell(net, [segment[1:3], segment[3:5]], margin)
        if cell is None:
            problems.append((net.getName(), layer, length(segment) / dbu, "outside a pin's cell"))
        else:
            access[(net.getName(), cell.getName())][layer] += length(segment)
    for layer, (x0, y0, x1, y1) in patches:
        totals["patches"][layer] += 1
        if layer in TRUNK_LAYERS:
            continue
        cell = None
        if layer in ACCESS_LAYERS:
            cell = access_cell(net, [(x0, y0), (x1, y1)], margin)
        if cell is None:
            problems.append((net.getName(), layer, 0.0, "patch outside a pin's cell"))


# ===============================================================
# Vt flavors
# ===============================================================
def vt_share(block):
    flavors = collections.Counter()
    left_out = collections.Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind.startswith("BLOCK") or kind in PHYSICAL_TYPES:
            left_out[kind] += 1
            continue
        suffix = master.getName().rsplit("_", 1)[-1]
        flavor = dict(FLAVORS).get(suffix)
        if flavor is None:
            unknown.append(master.getName())
            continue
        flavors[flavor] += 1
    if unknown:
        raise Unreadable(f"{len(unknown)} cells of no known Vt flavor, e.g. {unknown[0]}")
    if not flavors:
        raise Unreadable("no standard cells in the block")
    return flavors, left_out


# ===============================================================
# Report
# ===============================================================
def layer_row(label, counter, layers, scale):
    cells = "".join(f"{counter.get(layer, 0) / scale:>10.1f}" for layer in layers)
    return f"{label:<22}{cells}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise Unreadable(f"{arguments.odb} holds no block")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    metals = [layer.getName() for layer in database.getTech().getLayers()
              if layer.getType() == "ROUTING" and layer.getName().startswith("M")]
    vias = [layer.getName() for layer in database.getTech().getLayers()
            if layer.getType() == "CUT" and layer.getName() != "V0"
            and layer.getName()[1:].isdigit() and int(layer.getName()[1:]) < len(metals)]

    lines = [f"database  {arguments.odb}", ""]
    failures = []

    # Trunk and leaf nets
    trunk_totals = {"wire": collections.Counter(), "patches": collections.Counter(),
                    "cuts": collections.Counter()}
    leaf_totals = {"wire": collections.Counter(), "cuts": collections.Counter()}
    access = collections.defaultdict(collections.Counter)
    problems = []
    summary = []
    trunk_names = []
    for port in CLOCK_PORTS:
        trunks, leaves = clock_network(block, port)
        trunk_names += [net.getName() for net in trunks]
        unrouted = []
        for net in trunks:
            decoded = decode(net)
            if decoded is None or not decoded[0]:
                unrouted.append(net.getName())
                continue
            check_trunk(net, decoded, dbu, trunk_totals, access, problems)
        leaves_unrouted = 0
        for net in leaves:
            decoded = decode(net)
            if decoded is None or not decoded[0]:
                leaves_unrouted += 1
                continue
            for segment in decoded[0]:
                leaf_totals["wire"][segment[0]] += length(segment)
            leaf_totals["cuts"].update(decoded[2])
        summary.append((port, len(trunks), len(unrouted), len(leaves), leaves_unrouted))
        if not trunks:
            failures.append(f"{port}: no trunk nets, so no clock tree is built")
        if unrouted:
            failures.append(f"{port}: {len(unrouted)} trunk nets have no routed wire, e.g. {unrouted[0]}")

    rules = collections.Counter()
    for name in trunk_names:
        rule = block.findNet(name).getNonDefaultRule()
        # The tree builder's own rules are numbered one per net.
        rule_name = rule.getName() if rule is not None else "default"
        rules["CTS_NDR_*" if rule_name.startswith("CTS_NDR_") else rule_name] += 1

    lines.append("Clock nets")
    lines.append(f"{'port':<10}{'trunk':>8}{'unrouted':>10}{'leaf':>8}{'unrouted':>10}")
    for port, trunks, unrouted, leaves, leaves_unrouted in summary:
        lines.append(f"{port:<10}{trunks:>8}{unrouted:>10}{leaves:>8}{leaves_unrouted:>10}")
    lines.append("trunk routing rules  " + ", ".join(f"{name} {count}" for name, count in sorted(rules.items())))
    lines.append("")

    access_by_layer = collections.Counter()
    for counter in access.values():
        access_by_layer.update(counter)
    lines.append("Wire length by layer (um)")
    lines.append(f"{'':<22}" + "".join(f"{layer:>10}" for layer in metals))
    lines.append(layer_row("trunk, all", trunk_totals["wire"], metals, dbu))
    lines.append(layer_row("trunk, pin access", access_by_layer, metals, dbu))
    lines.append(layer_row("leaf (information)", leaf_totals["wire"], metals, dbu))
    lines.append("")
    lines.append("Vias by cut layer")
    lines.append(f"{'':<22}" + "".join(f"{cut:>10}" for cut in vias))
    lines.append(f"{'trunk':<22}" + "".join(f"{trunk_totals['cuts'].get(cut, 0):>10}" for cut in vias))
    lines.append(f"{'leaf (information)':<22}" + "".join(f"{leaf_totals['cuts'].get(cut, 0):>10}" for cut in vias))
    patched = sum(trunk_totals["patches"].values())
    if patched:
        lines.append("trunk patches  " + ", ".join(f"{layer} {count}" for layer, count in sorted(trunk_totals["patches"].items())))
    lines.append("")

    # Pin access pieces
    per_cell = sorted(((sum(counter.values()), net, cell, counter) for (net, cell), counter in access.items()),
                      reverse=True)
    lines.append(f"Pin access below M5: {len(per_cell)} cells, "
                 f"{sum(total for total, *_ in per_cell) / dbu:.2f} um in all, "
                 f"limit {ACCESS_LIMIT_UM:.2f} um per cell within {ACCESS_MARGIN_UM:.2f} um of its box")
    if per_cell:
        lines.append(f"{'net':<48} {'cell':<48}{'um':>8}  layers")
        for total, net, cell, counter in per_cell[:10]:
            layers = " ".join(f"{layer} {value / dbu:.3f}" for layer, value in sorted(counter.items()))
            lines.append(f"{net:<48} {cell:<48}{total / dbu:>8.3f}  {layers}")
    for total, net, cell, counter in per_cell:
        if total > ACCESS_LIMIT_UM * dbu:
            problems.append((net, "M1-M4", total / dbu, f"pin access at {cell} over the limit"))
    lines.append("")

    # Wire outside M5 to M7
    lines.append(f"Trunk wire outside {TRUNK_LAYERS[0]} to {TRUNK_LAYERS[-1]} beyond pin access: {len(problems)} pieces")
    if problems:
        lines.append(f"{'net':<48} {'layer':<8}{'um':>8}  where")
        for net, layer, size, where in problems[:50]:
            lines.append(f"{net:<48} {layer:<8}{size:>8.3f}  {where}")
        if len(problems) > 50:
            lines.append(f"... {len(problems) - 50} more")
        failures.append(f"{len(problems)} trunk wire pieces lie outside M5 to M7 beyond pin access")
    lines.append("")

    if failures:
        lines += [f"fail: {failure}" for failure in failures]
        lines.append("CLOCK LAYERS FAIL")
    else:
        lines.append("CLOCK LAYERS PASS")
    lines.append("")

    # Vt share
    flavors, left_out = vt_share(block)
    counted = sum(flavors.values())
    lines.append("Standard cells by Vt flavor (fillers, decaps, taps, antenna diodes and macros left out)")
    lines.append(f"{'flavor':<10}{'cells':>9}{'share %':>10}")
    for _, flavor in FLAVORS:
        lines.append(f"{flavor:<10}{flavors[flavor]:>9}{100.0 * flavors[flavor] / counted:>10.2f}")
    lines.append(f"{'counted':<10}{counted:>9}")
    lines.append("left out   " + ", ".join(f"{kind} {count}" for kind, count in sorted(left_out.items())))
    share = flavors["SLVT"] / counted
    slvt_pass = share <= SLVT_LIMIT
    lines.append(f"SLVT SHARE {'PASS' if slvt_pass else 'FAIL'} {100.0 * share:.2f}% "
                 f"against at most {100.0 * SLVT_LIMIT:.0f}%")

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as report:
        report.write(text)
    print(text, end="")
    return 0 if not failures and slvt_pass else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"clock_report: {error}", file=sys.stderr)
        sys.exit(2)
