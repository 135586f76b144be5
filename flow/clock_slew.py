# ---------------------------------------------------------------
# clock_slew.py  clock pin transition at the slow corner
# ---------------------------------------------------------------
import argparse
import os
import subprocess
import sys
import tempfile

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW_DIR)
SESSION_LIMIT = 1800
LIMIT_PS = 45.0
SLOW_LIBRARIES = "$(SLOW_LIB_FILES)"

# The installed timer does not apply set_max_transition -clock_path, so
# the slow-corner limit of the clock nets is measured here. Every pin on
# a net from the clock ports through buffers, inverters and the clock
# inputs of the clock gates is read, drivers and loads alike.
SESSION_TCL = """
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
source {flow_dir}/set_rc.tcl
{parasitics}

set block [ord::get_db_block]
set pending {{}}
foreach port {{clk reg_clk}} {{
  set bterm [$block findBTerm $port]
  if {{$bterm == "NULL" || [$bterm getNet] == "NULL"}} {{
    error "no net on clock port $port"
  }}
  lappend pending [$bterm getNet]
}}
set seen {{}}
set lines {{}}
while {{[llength $pending] > 0}} {{
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {{[dict exists $seen [$net getName]]}} {{
    continue
  }}
  dict set seen [$net getName] 1
  foreach bterm [$net getBTerms] {{
    set pin [get_ports [$bterm getName]]
    lappend lines "[$net getName] [$bterm getName] [get_property $pin slew_max]"
  }}
  foreach iterm [$net getITerms] {{
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {{[llength $pin] != 1}} {{
      error "no timing pin $name"
    }}
    lappend lines "[$net getName] $name [get_property $pin slew_max]"
    if {{![$iterm isInputSignal]}} {{
      continue
    }}
    set master [[$inst getMaster] getName]
    set follow [regexp {{^(BUF|INV)}} $master]
    if {{[string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK"}} {{
      set follow 1
    }}
    if {{$follow}} {{
      foreach output [$inst getITerms] {{
        if {{[$output isOutputSignal] && [$output getNet] != "NULL"}} {{
          lappend pending [$output getNet]
        }}
      }}
    }}
  }}
}}
set output [open {out} w]
puts $output [join $lines "\\n"]
close $output
"""


class Unreadable(Exception):
    pass


def tcl(design, command):
    design.evalTclString("set ::clock_slew_status [catch {" + command + "} ::clock_slew_result]")
    if design.evalTclString("set ::clock_slew_status") != "0":
        raise Unreadable(design.evalTclString("set ::clock_slew_result"))


def session(arguments):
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
    tcl(design, SESSION_TCL.format(sdc=arguments.sdc, flow_dir=FLOW_DIR, parasitics=parasitics,
                                   out=arguments.pins))


def slow_libraries():
    result = subprocess.run(["make", "--no-print-directory", "-s", "-C", ROOT, "-f", "flow/config.mk",
                             "--eval", f"slow-libraries: ; @echo {SLOW_LIBRARIES}", "slow-libraries"],
                            capture_output=True, text=True)
    files = result.stdout.split()
    if result.returncode != 0 or not files:
        raise Unreadable(f"no slow Liberty list in the design settings: {result.stderr.strip()}")
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise Unreadable(f"{len(missing)} Liberty files missing, e.g. {missing[0]} (make grade builds them)")
    return files


def read_pins(path):
    pins = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 3:
                raise Unreadable(f"unparsed line: {line.strip()}")
            net, pin, value = fields
            try:
                slew = float(value)
            except ValueError:
                raise Unreadable(f"no transition at {pin} ({value})")
            pins.append((slew, pin, net))
    if not pins:
        raise Unreadable("no clock pins found")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "ofe_func.sdc"))
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--libraries")
    parser.add_argument("--pins")
    arguments = parser.parse_args()
    arguments.odb = os.path.abspath(arguments.odb)
    if arguments.spef:
        arguments.spef = os.path.abspath(arguments.spef)

    if arguments.pins:
        session(arguments)
        return 0
    if not arguments.out:
        parser.error("--out is required")

    # Slow corner session
    # The SDC picks the aging derate by SIGNOFF_ROLE, as sign-off does.
    with tempfile.TemporaryDirectory(prefix="clock_slew.") as scratch:
        pins_file = os.path.join(scratch, "pins.txt")
        log = os.path.join(scratch, "session.log")
        environment = dict(os.environ, SIGNOFF_ROLE="slow",
                           PLATFORM_DIR=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms", "asap7"))
        command = ["openroad", "-python", "-no_splash", "-threads", str(arguments.threads), "-exit",
                   os.path.abspath(__file__), "--odb", arguments.odb, "--sdc", arguments.sdc,
                   "--libraries", " ".join(slow_libraries()), "--pins", pins_file]
        if arguments.spef:
            command += ["--spef", arguments.spef]
        with open(log, "w") as output:
            try:
                process = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                         env=environment, timeout=SESSION_LIMIT)
            except subprocess.TimeoutExpired:
                raise Unreadable(f"slow timing session ran past {SESSION_LIMIT} s")
        if process.returncode != 0 or not os.path.exists(pins_file):
            with open(log) as output:
                tail = output.read().splitlines()[-5:]
            raise Unreadable("slow timing session failed:\n  " + "\n  ".join(tail))
        pins = read_pins(pins_file)

    pins.sort(reverse=True)
    over = [pin for pin in pins if pin[0] > LIMIT_PS]
    nets = {pin[2] for pin in pins}
    lines = [f"database    {arguments.odb}",
             f"constraints {arguments.sdc}",
             f"parasitics  {arguments.spef or 'estimated from placement'}",
             "corner      slow (SS Liberty, aging derate)",
             "",
             f"clock nets            {len(nets):>8}",
             f"clock pins            {len(pins):>8}",
             f"pins over {LIMIT_PS:.1f} ps      {len(over):>8}",
             f"worst transition      {pins[0][0]:>8.1f} ps  {pins[0][1]}",
             "",
             f"{'transition':>10}  pin (net)"]
    for slew, pin, net in pins[:max(20, min(len(over), 200))]:
        lines.append(f"{slew:>10.1f}  {pin} ({net})")
    report = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as output:
        output.write(report)
    print(report, end="")
    if over:
        print(f"FAIL  {len(over)} clock pins over {LIMIT_PS:.1f} ps at SS, worst {pins[0][0]:.1f} ps")
        return 1
    print(f"PASS  every clock pin within {LIMIT_PS:.1f} ps at SS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"FAIL  {error}")
        sys.exit(1)
