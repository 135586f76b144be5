# ---------------------------------------------------------------
# cells_by_unit.py  synthesized cells and area of each unit
# ---------------------------------------------------------------
import collections
import sys

import odb

# Planned cells from the block plan, units table
UNITS = [
    ("Input port",    ("ofe_axis_in",),                          1500),
    ("Census",        ("ofe_census",),                           6000),
    ("Seed",          ("ofe_seed",),                             2500),
    ("Cost array",    ("ofe_cost_array", "ofe_cost_lane"),       17000),
    ("Refinement",    ("ofe_refine", "ofe_warp", "ofe_hs_lane"), 15000),
    ("Output packer", ("ofe_out_pack",),                         800),
    ("Tile control",  ("ofe_ctrl",),                             4500),
    ("Registers",     ("ofe_regs", "ofe_reg_port"),              1500),
    ("Wrappers",      ("ofe_sram_256x128", "ofe_sram_256x64",
                       "ofe_icg", "ofe_sync"),                   None),
]


def base_name(module):
    # slang uniquifies a module per instance as NAME$PATH
    return module.getName().split("$")[0]


class Tally:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.flops = 0
        self.slvt = 0
        self.macros = 0

    def add_inst(self, inst, dbu):
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            self.macros += 1
            return
        self.cells += 1
        self.area += master.getWidth() * master.getHeight() / dbu / dbu
        name = master.getName()
        if name.startswith(("DFF", "SDF")):
            self.flops += 1
        if name.endswith("_SL"):
            self.slvt += 1

    def merge(self, other):
        self.cells += other.cells
        self.area += other.area
        self.flops += other.flops
        self.slvt += other.slvt
        self.macros += other.macros


def tally_module(module, dbu, cache):
    key = module.getName()
    if key in cache:
        return cache[key]
    tally = Tally()
    for inst in module.getInsts():
        tally.add_inst(inst, dbu)
    for child in module.getChildren():
        tally.merge(tally_module(child.getMaster(), dbu, cache))
    cache[key] = tally
    return tally


def main():
    odb_path, report_path = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    top = block.getTopModule()
    cache = {}

    # Units from top-level instances
    unit_of = {}
    for label, modules, _ in UNITS:
        for module in modules:
            unit_of[module] = label
    units = collections.OrderedDict((label, Tally()) for label, _, _ in UNITS)
    instances = []
    for child in top.getChildren():
        module = child.getMaster()
        tally = tally_module(module, dbu, cache)
        label = unit_of.get(base_name(module), "Other")
        units.setdefault(label, Tally()).merge(tally)
        instances.append((child.getName(), base_name(module), tally))

    glue = Tally()
    for inst in top.getInsts():
        glue.add_inst(inst, dbu)
    units["Top-level logic"] = glue

    total = Tally()
    for inst in block.getInsts():
        total.add_inst(inst, dbu)

    # Hierarchical totals of every module below the top
    modules = collections.OrderedDict()
    for module in block.getModules():
        if module.getName() == top.getName():
            continue
        name = base_name(module)
        entry = modules.setdefault(name, [0, Tally()])
        entry[0] += 1
        entry[1].merge(tally_module(module, dbu, cache))

    plan = {label: cells for label, _, cells in UNITS}
    lines = [f"netlist  {odb_path}", ""]
    lines.append(f"{'unit':<16}{'cells':>8}{'plan':>8}{'ratio':>7}{'area um2':>11}{'flops':>7}{'SLVT %':>8}")
    for label, tally in units.items():
        planned = plan.get(label)
        ratio = f"{tally.cells / planned:.2f}" if planned else "-"
        share = 100.0 * tally.slvt / tally.cells if tally.cells else 0.0
        lines.append(f"{label:<16}{tally.cells:>8}{planned or '-':>8}{ratio:>7}"
                     f"{tally.area:>11.1f}{tally.flops:>7}{share:>8.1f}")
    share = 100.0 * total.slvt / total.cells
    lines.append(f"{'total':<16}{total.cells:>8}{'':>8}{'':>7}{total.area:>11.1f}{total.flops:>7}{share:>8.1f}")
    lines.append(f"{'macros':<16}{total.macros:>8}")
    lines.append("")

    lines.append(f"{'instance':<40}{'module':<22}{'cells':>8}{'area um2':>11}{'flops':>7}")
    for name, module, tally in sorted(instances):
        lines.append(f"{name:<40}{module:<22}{tally.cells:>8}{tally.area:>11.1f}{tally.flops:>7}")
    lines.append("")

    lines.append(f"{'module':<22}{'copies':>7}{'cells':>9}{'each':>8}")
    for name, (copies, tally) in sorted(modules.items()):
        lines.append(f"{name:<22}{copies:>7}{tally.cells:>9}{tally.cells // copies:>8}")

    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as report:
        report.write(text)
    print(text, end="")


main()
