# ------------------------------------------------------------------------
# eco_vt.tcl
# Threshold swaps on the routed top, no new wiring
# ------------------------------------------------------------------------

# The flavors of a cell share its layout but for the implant, so a swap
# keeps every wire and needs only a new extraction and GDS. A repair that
# adds or moves cells stopped on a pin without access point (DRT-1231).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

proc footprints { block } {
  set sizes [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set sizes [$inst getName] "[$master getWidth]x[$master getHeight]"
  }
  return $sizes
}
set before [footprints $block]
set instances_before [llength [$block getInsts]]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# ------------------------------------------------------------------ setup
# The global router follows every swap once it is started; without it a
# swap crashes in its callback. No net is routed again.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -sequence vt_swap -skip_pin_swap -match_cell_footprint -setup_margin 5 -repair_tns 100 -verbose

# A few flavors differ in width; those swaps are taken back, since the
# wiring must stay as it is, and the repair runs again around them
proc revert_footprints { block before masters } {
  set reverted {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if { "[$master getWidth]x[$master getHeight]" ne [dict get $before $name] } {
      $inst swapMaster [dict get $masters $name]
      lappend reverted $inst
    }
  }
  return $reverted
}

for { set round 1 } { $round <= 3 } { incr round } {
  set reverted [revert_footprints $block $before $masters]
  puts "eco_vt: round $round, [llength $reverted] swaps that changed a footprint taken back"
  if { [llength $reverted] == 0 } {
    break
  }
  foreach inst $reverted {
    set_dont_touch [get_cells [$inst getName]]
  }
  repair_timing -setup -sequence vt_swap -skip_pin_swap -match_cell_footprint -setup_margin 5 -repair_tns 100
}
report_worst_slack -max

# ------------------------------------------------------------------- hold
# Hold is not repaired here. Slower flavors along a failing path moved the
# worst hold miss of the closure run by a few ps where it was 107 ps, and
# the sixth or seventh swap after a timing query crashed in swapMaster
# (signal 11), so the misses are left to a stage that adds delay cells.

# ------------------------------------------------------------------ check
set after [footprints $block]
if { [llength [$block getInsts]] != $instances_before } {
  error "eco_vt: the cell count changed"
}
dict for {name size} $before {
  if { [dict get $after $name] ne $size } {
    error "eco_vt: $name changed its footprint"
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------ swaps
# The swaps are written out and made on a fresh copy of the routed
# database (eco_apply.tcl). Made here, with the global router's
# incremental mode started, they took the wires of 672 nets with them.
set output $::env(ECO_RESULTS)
file mkdir $output
set swaps [open $output/swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { $master ne [dict get $masters [$inst getName]] } {
    puts $swaps "[$inst getName] [$master getName]"
    incr count
  }
}
close $swaps
puts "eco_vt: $count swaps written to $output/swaps.txt"
