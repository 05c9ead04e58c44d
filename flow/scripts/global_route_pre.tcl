# ------------------------------------------------------------------------
# global_route_pre.tcl
# Port budgets read again with the global router's wires
# ------------------------------------------------------------------------

# The port delays count from the register nearest the mean clock arrival
# (at_mean_arrival in the constraints). The tree stage picks that register
# with placement wires; once the guides' wires are known a gated branch
# can arrive 200 ps later (runs/clean_signoff.rst), and budgets tied to
# one of its registers then ask the impossible of the port paths. The
# constraints are therefore read again with the guides' parasitics, just
# before the stage's repair, and the written SDC carries the new choice.

# Timing repair may use the hold delay cells where HOLD_DELAY_CELLS is set
source $::env(FLOW_SCRIPTS)/hold_cells.tcl

rename ::repair_design_helper ::orfs_repair_design_helper
proc ::repair_design_helper { } {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  puts "global_route_pre: constraints read again with the guides' parasitics"
  ::orfs_repair_design_helper
}
