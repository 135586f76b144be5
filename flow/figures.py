# ---------------------------------------------------------------
# figures.py  layout figures, cell counts, clock arrival, leakage
# ---------------------------------------------------------------
import argparse
import collections
import math
import os
import statistics
import subprocess
import sys
import tempfile

import odb

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW_DIR)
SESSION_LIMIT = 1800

# Corners and their Liberty lists, named as for the hand-off views.
# Each corner name is also its session's SIGNOFF_ROLE.
CORNERS = (("slow", "$(SLOW_LIB_FILES)"),
           ("typical", "$(subst _SS_,_TT_,$(SLOW_LIB_FILES))"),
           ("fast", "$(FAST_LIB_FILES)"))
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")

# A register on a port path must be clocked within this window of its
# clock's mean register arrival, at every corner, since the port
# budgets count from that mean.
PORT_WINDOW_PS = 30.0


class Unreadable(Exception):
    pass


# ===============================================================
# Floorplan and cells
# ===============================================================
def area(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def layout_figures(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    if area(core, dbu) <= 0:
        raise Unreadable("the block has no core area")

    counts = collections.Counter()
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        name = master.getName()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        counts["all"] += 1
        if kind.startswith("BLOCK"):
            counts["macros"] += 1
            box = inst.getBBox()
            macro_area += box.getDX() * box.getDY() / dbu / dbu
            continue
        if kind in PHYSICAL_TYPES:
            counts[kind] += 1
            if kind == "CORE_WELLTAP":
                tap_area += size
            continue
        counts["cells"] += 1
        cell_area += size
        instance = inst.getName().rsplit("/", 1)[-1]
        if name.startswith(("DFF", "SDF")):
            counts["flops"] += 1
        elif name.startswith("ICG"):
            counts["clock gates"] += 1
        elif name.startswith("BUF") and instance.startswith("clkbuf_"):
            counts["clock buffers"] += 1
        elif instance.startswith("clkload"):
            counts["clock dummy loads"] += 1
        elif name.startswith("BUF") and instance.startswith("hold"):
            counts["hold buffers"] += 1
        elif name.startswith("BUF"):
            counts["other buffers"] += 1
        elif name.startswith("INV"):
            counts["inverters"] += 1
        if name.endswith("_SL"):
            counts["SLVT"] += 1

    return {
        "dbu": dbu,
        "die": (die.dx() / dbu, die.dy() / dbu),
        "core": (core.dx() / dbu, core.dy() / dbu),
        "core_area": area(core, dbu),
        "cell_area": cell_area,
        "tap_area": tap_area,
        "macro_area": macro_area,
        "counts": counts,
    }


# ===============================================================
# Clock arrival, one corner per session
# ===============================================================
# OpenSTA reports a pin's arrival as the worst over every corner
# loaded, so each corner gets a session of its own with only its
# Liberty files.
ARRIVALS_TCL = """
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
source {flow_dir}/set_rc.tcl
{parasitics}
set lines {{}}
foreach pin [all_registers -clock_pins] {{
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {{[string match ICG* $master]}} {{
    continue
  }}
  set kind register
  if {{[string match fakeram* $master]}} {{
    set kind sram
  }}
  if {{[llength [get_property $pin clocks]] == 0}} {{
    lappend lines "[get_full_name $pin] $kind none -"
  }}
  foreach clock [get_property $pin clocks] {{
    lappend lines "[get_full_name $pin] $kind [get_name $clock] [get_property $pin arrival_max_rise]"
  }}
}}
set output [open {out} w]
puts $output [join $lines "\\n"]
close $output
"""

# Port registers are found as the flow's port clock step finds them.
# Their offsets come from ::clock_arrival::measure, the mean that the
# SDC's port budgets count from. It takes each register midway between
# early and late at its active edge and leaves the SRAMs out.
PORTS_TCL = """
set port_inputs  [get_ports -filter {{direction == input}} {{s_axis_* m_axis_* reg_req reg_we reg_addr* reg_wdata* scan_in*}}]
set port_outputs [get_ports -filter {{direction == output}} {{s_axis_* m_axis_* reg_ack reg_rdata* scan_out*}}]
set port_ends [concat [get_fanout -from $port_inputs -endpoints_only -flat] \\
                      [get_fanin -to $port_outputs -startpoints_only -flat]]
set port_pins {{}}
foreach pin $port_ends {{
  if {{[$pin is_top_level_port]}} {{
    continue
  }}
  set instance [$pin instance]
  set cell [$instance liberty_cell]
  if {{$cell ne "NULL" && [regexp {{^S?DF}} [$cell name]]}} {{
    dict set port_pins [$instance find_pin CLK] 1
  }}
}}

set lines {{}}
foreach clock [all_clocks] {{
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {{[dict size $means] != 1}} {{
    error "no mean register arrival of $name"
  }}
  lappend lines "mean $name - [sta::time_sta_ui [lindex [dict values $means] 0]]"
  dict for {{pin corners}} $pins {{
    if {{[dict exists $port_pins $pin]}} {{
      lappend lines "port $name [get_full_name $pin] [sta::time_sta_ui [lindex [dict values $corners] 0]]"
    }}
  }}
}}
set output [open {out} w]
puts $output [join $lines "\\n"]
close $output
"""


# Leakage is read with the tool's default activity, since no workload
# is loaded. The SRAMs are summed apart because their typical-only
# view makes their figure an estimate at every corner.
POWER_TCL = """
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 2]
set sram_count 0
set sram_leakage 0.0
foreach instance [get_cells -hierarchical -filter {{ref_name =~ fakeram*}}] {{
  incr sram_count
  set sram_leakage [expr {{$sram_leakage + [lindex [sta::instance_power $instance $scene] 2]}}]
}}
set output [open {out} w]
puts $output "total - $total"
puts $output "sram $sram_count $sram_leakage"
close $output
"""


def tcl(design, command):
    design.evalTclString("set ::figures_status [catch {" + command + "} ::figures_result]")
    if design.evalTclString("set ::figures_status") != "0":
        raise Unreadable(design.evalTclString("set ::figures_result"))


def arrivals_session(arguments):
    from openroad import Design, Tech

    # The Tech object must outlive the design, or the session crashes.
    tech = Tech()
    design = Design(tech)
    for library in arguments.libraries.split():
        tcl(design, f"read_liberty {library}")
    tcl(design, f"read_db {arguments.odb}")
    if arguments.spef:
        parasitics = f"read_spef {arguments.spef}"
    else:
        parasitics = "estimate_parasitics -placement"
    tcl(design, ARRIVALS_TCL.format(sdc=arguments.sdc, flow_dir=FLOW_DIR, parasitics=parasitics,
                                    out=arguments.arrivals))
    tcl(design, PORTS_TCL.format(out=arguments.ports))
    tcl(design, POWER_TCL.format(out=arguments.power))


def library_files(corner, expression):
    result = subprocess.run(["make", "--no-print-directory", "-s", "-C", ROOT, "-f", "flow/config.mk",
                             "--eval", f"figures-libraries: ; @echo {expression}", "figures-libraries"],
                            capture_output=True, text=True)
    files = result.stdout.split()
    if result.returncode != 0 or not files:
        raise Unreadable(f"no {corner} Liberty list in the design settings: {result.stderr.strip()}")
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise Unreadable(f"{len(missing)} Liberty files missing, e.g. {missing[0]} (make grade builds them)")
    return files


# The sessions run one after another, so that the report holds one
# session's memory at a time beside a detailed routing run.
def run_session(arguments, corner, libraries, scratch):
    arrivals = os.path.join(scratch, f"{corner}.txt")
    ports = os.path.join(scratch, f"{corner}.ports.txt")
    power = os.path.join(scratch, f"{corner}.power.txt")
    log = os.path.join(scratch, f"{corner}.log")

    # The SDC picks its derates by SIGNOFF_ROLE, so only the slow
    # session carries the aging derate, as sign-off does.
    environment = dict(os.environ, SIGNOFF_ROLE=corner,
                       PLATFORM_DIR=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                 "platforms", "asap7"))
    command = ["openroad", "-python", "-no_splash", "-threads", str(arguments.threads), "-exit",
               os.path.abspath(__file__), "--odb", arguments.odb, "--sdc", arguments.sdc,
               "--libraries", " ".join(libraries), "--arrivals", arrivals, "--ports", ports,
               "--power", power]
    if arguments.spef:
        command += ["--spef", arguments.spef]
    with open(log, "w") as output:
        try:
            process = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                     timeout=SESSION_LIMIT)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{corner} timing session ran past {SESSION_LIMIT} s")
    written = all(os.path.exists(path) for path in (arrivals, ports, power))
    if process.returncode != 0 or not written:
        with open(log) as output:
            tail = output.read().splitlines()[-5:]
        raise Unreadable(f"{corner} timing session failed:\n  " + "\n  ".join(tail))
    return read_arrivals(corner, arrivals), read_ports(corner, ports), read_power(corner, power)


def read_arrivals(corner, arrivals):
    found = collections.defaultdict(list)
    with open(arrivals) as lines:
        for line in lines:
            if not line.strip():
                continue
            pin, kind, clock, value = line.split()
            if clock == "none":
                found[("none", kind)].append(None)
                continue
            try:
                time = float(value)
            except ValueError:
                raise Unreadable(f"{corner}: no arrival at {pin} ({value})")
            if abs(time) > 1e6:
                raise Unreadable(f"{corner}: no arrival at {pin} ({value})")
            found[(clock, kind)].append(time)
    if not found:
        raise Unreadable(f"{corner}: no register clock pins reached by a clock")
    return found


def read_ports(corner, ports):
    means = {}
    found = collections.defaultdict(list)
    with open(ports) as lines:
        for line in lines:
            if not line.strip():
                continue
            kind, clock, pin, value = line.split()
            try:
                time = float(value)
            except ValueError:
                raise Unreadable(f"{corner}: no port arrival at {pin} ({value})")
            if kind == "mean":
                means[clock] = time
            else:
                found[clock].append((time, pin))
    if not found:
        raise Unreadable(f"{corner}: no port register reached by a clock")
    return means, found


# A zero or missing leakage means that the corner's Liberty or its
# session went wrong, so it stops the report.
def read_power(corner, power):
    found = {}
    with open(power) as lines:
        for line in lines:
            if not line.strip():
                continue
            try:
                kind, count, value = line.split()
                found[kind] = (count, float(value))
            except ValueError:
                raise Unreadable(f"{corner}: unreadable leakage line: {line.strip()}")
    if "total" not in found or "sram" not in found:
        raise Unreadable(f"{corner}: leakage report incomplete in {power}")
    total = found["total"][1]
    count, sram = found["sram"]
    cells = total - sram
    if not (math.isfinite(total) and total > 0 and sram > 0 and cells > 0):
        raise Unreadable(f"{corner}: leakage unreadable (total {total} W, SRAMs {sram} W over {count} macros)")
    return {"cells": cells, "sram": sram, "total": total, "srams": int(count)}


# ===============================================================
# Report
# ===============================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "ofe_func.sdc"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--libraries")
    parser.add_argument("--arrivals")
    parser.add_argument("--ports")
    parser.add_argument("--power")
    arguments = parser.parse_args()
    arguments.odb = os.path.abspath(arguments.odb)
    if arguments.spef:
        arguments.spef = os.path.abspath(arguments.spef)

    if arguments.arrivals:
        arrivals_session(arguments)
        return 0
    if not arguments.out:
        parser.error("--out is required")

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise Unreadable(f"{arguments.odb} holds no block")
    figures = layout_figures(database.getChip().getBlock())
    odb.dbDatabase.destroy(database)
    if figures["counts"]["clock buffers"] == 0:
        raise Unreadable(f"{arguments.odb} holds no clock tree (no clkbuf_ instances)")

    lines = [f"database    {arguments.odb}",
             f"constraints {arguments.sdc}",
             f"parasitics  {arguments.spef or 'estimated from placement'}",
             ""]

    # Outline and utilization
    die_x, die_y = figures["die"]
    core_x, core_y = figures["core"]
    free = figures["core_area"] - figures["macro_area"]
    lines.append("Outline and utilization")
    lines.append(f"{'die':<34}{die_x:>9.2f} x {die_y:.2f} um, aspect {die_x / die_y:.3f}")
    lines.append(f"{'core':<34}{core_x:>9.2f} x {core_y:.2f} um, aspect {core_x / core_y:.3f}")
    lines.append(f"{'core area':<34}{figures['core_area']:>9.1f} um2")
    lines.append(f"{'macro area':<34}{figures['macro_area']:>9.1f} um2")
    lines.append(f"{'standard-cell area':<34}{figures['cell_area']:>9.1f} um2")
    lines.append(f"{'tap area':<34}{figures['tap_area']:>9.1f} um2")
    lines.append(f"{'utilization, cells':<34}{100.0 * figures['cell_area'] / free:>9.1f} %  "
                 "cells / (core - macros)")
    lines.append(f"{'utilization, cells and taps':<34}"
                 f"{100.0 * (figures['cell_area'] + figures['tap_area']) / free:>9.1f} %")
    lines.append(f"{'utilization, with macros':<34}"
                 f"{100.0 * (figures['cell_area'] + figures['tap_area'] + figures['macro_area']) / figures['core_area']:>9.1f} %"
                 "  (cells + taps + macros) / core")
    lines.append("")

    # Instance counts
    counts = figures["counts"]
    lines.append("Instances")
    rows = [("all instances", "all"), ("standard cells", "cells"), ("flops", "flops"),
            ("clock gates", "clock gates"), ("clock tree buffers", "clock buffers"),
            ("clock dummy loads", "clock dummy loads"), ("hold buffers", "hold buffers"),
            ("other buffers", "other buffers"), ("inverters", "inverters"), ("SLVT cells", "SLVT"),
            ("macros", "macros"), ("taps", "CORE_WELLTAP"), ("fillers and decaps", "CORE_SPACER"),
            ("antenna diodes", "CORE_ANTENNACELL")]
    for label, key in rows:
        lines.append(f"{label:<34}{counts.get(key, 0):>9}")
    lines.append("")

    # Timing sessions
    with tempfile.TemporaryDirectory(prefix="figures.") as scratch:
        libraries = [(corner, library_files(corner, expression)) for corner, expression in CORNERS]
        sessions = [(corner, *run_session(arguments, corner, files, scratch)) for corner, files in libraries]

    # Clock arrival
    lines.append("Clock arrival at register and SRAM clock pins (ps), late rising edge with the SDC's derates")
    lines.append(f"{'corner':<9}{'clock':<9}{'sinks':<10}{'pins':>7}{'min':>9}{'mean':>9}{'max':>9}"
                 f"{'skew':>9}{'spread':>20}")
    for corner, found, _, _ in sessions:
        for (clock, kind), times in sorted(found.items()):
            if clock == "none":
                lines.append(f"{corner:<9}{'none':<9}{kind:<10}{len(times):>7}")
                continue
            mean = statistics.fmean(times)
            spread = f"-{mean - min(times):.1f} / +{max(times) - mean:.1f}"
            lines.append(f"{corner:<9}{clock:<9}{kind:<10}{len(times):>7}{min(times):>9.1f}"
                         f"{mean:>9.1f}{max(times):>9.1f}{max(times) - min(times):>9.1f}{spread:>20}")
    lines.append("SRAM rows are estimates, since the macros' clock pin load comes from a typical-only Liberty.")
    lines.append("")

    # Port registers
    lines.append("Port register arrival against the mean register arrival of its clock (ps), midway between")
    lines.append("early and late at the active edge, SRAMs out of the mean, as the port budgets count it")
    lines.append(f"{'corner':<9}{'clock':<9}{'registers':>10}{'clock mean':>12}{'min':>9}{'mean':>9}{'max':>9}")
    ends = []
    for corner, _, (means, found), _ in sessions:
        for clock, reference in sorted(means.items()):
            registers = sorted(found.get(clock, []))
            if not registers:
                lines.append(f"{corner:<9}{clock:<9}{0:>10}{reference:>12.1f}")
                continue
            offsets = [time - reference for time, _ in registers]
            lines.append(f"{corner:<9}{clock:<9}{len(registers):>10}{reference:>12.1f}{min(offsets):>+9.1f}"
                         f"{statistics.fmean(offsets):>+9.1f}{max(offsets):>+9.1f}")
            ends.append((corner, clock, "earliest", offsets[0], registers[0][1]))
            ends.append((corner, clock, "latest", offsets[-1], registers[-1][1]))
    lines.append("")
    lines.append(f"{'corner':<9}{'clock':<9}{'end':<10}{'offset':>9}  register clock pin")
    for corner, clock, end, offset, pin in ends:
        lines.append(f"{corner:<9}{clock:<9}{end:<10}{offset:>+9.1f}  {pin}")
    outside = []
    for corner, _, (means, found), _ in sessions:
        for clock, reference in sorted(means.items()):
            for time, pin in found.get(clock, []):
                if abs(time - reference) > PORT_WINDOW_PS:
                    outside.append(f"{corner} {clock} {time - reference:+.1f} ps {pin}")
    lines.append(f"Port registers more than {PORT_WINDOW_PS:.1f} ps from the mean: {len(outside)}")
    lines.extend(f"  {entry}" for entry in outside)

    # Leakage
    lines.append("")
    lines.append("Leakage power (mW) of the standard cells and SRAM macros, each corner's Liberty, default activity")
    lines.append(f"{'corner':<9}{'cells':>12}{'SRAMs':>12}{'total':>12}{'macros':>9}")
    for corner, _, _, leakage in sessions:
        if leakage["srams"] != counts.get("macros", 0):
            raise Unreadable(f"{corner}: leakage of {leakage['srams']} SRAMs, "
                             f"but the block has {counts.get('macros', 0)} macros")
        lines.append(f"{corner:<9}{1e3 * leakage['cells']:>12.3f}{1e3 * leakage['sram']:>12.3f}"
                     f"{1e3 * leakage['total']:>12.3f}{leakage['srams']:>9}")
    lines.append("SRAM leakage is an estimate, since the macros' typical-only Liberty serves every corner.")

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as report:
        report.write(text)
    print(text, end="")
    if outside:
        print(f"figures: FAIL {len(outside)} port registers more than {PORT_WINDOW_PS:.1f} ps from the mean, "
              f"first {outside[0]}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"figures: {error}", file=sys.stderr)
        sys.exit(2)
