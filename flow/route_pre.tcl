# ---------------------------------------------------------------
# route_pre.tcl  clock trunk routing rule before global route
# ---------------------------------------------------------------

# Routing layers
# Clock nets above the leaf level are held to M5 to M7, as at the
# floorplan, so that the rule stands in this stage's own script.
set_routing_layers -signal M2-M7 -clock M5-M7

# Layer capacity
# With 25% taken from every layer, global route left 7,608 horizontal
# overflows over the cost array after 15 rounds, where the six census
# macros' read data meet the window register. Run R2 then routed with
# M2 at 0.30 and M3 at 0.20 and filled both to 43% of their capacity,
# while M5 to M7 stayed under 15%. M2 carries the cells' pin access and
# held 25,000 of the router's 61,390 violations after its first pass,
# so global route now leaves it and M3 more room and lifts wires to the
# upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10

# Clock trunk rule
# Clock nets from each clock port to the last buffer level get double
# spacing on M5 to M7. Their width stays at the default, because the
# kit's width tables allow 24 nm or 120 nm on M5 and 32 nm or 160 nm on
# M6, not double the default. Run R2, with 48 nm and 64 nm trunks, left
# 16,117 rect-only violations on M5 to M7.
# Leaf nets, which end on register and SRAM pins on M1 and M4, keep the
# default rule.
create_ndr -name clock_trunk -spacing {M5:M7 *2}

set block [ord::get_db_block]
set trunks {}
set pending [lmap port {clk reg_clk} { [$block findBTerm $port] getNet }]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set next {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|ICG)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    } else {
      set leaf 1
    }
  }
  if { !$leaf } {
    lappend trunks $net
  }
  lappend pending {*}$next
}

foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::report "Clock trunk rule on [llength $trunks] nets"
