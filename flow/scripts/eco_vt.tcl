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
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -verbose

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
  repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100
}
report_worst_slack -max

# ------------------------------------------------------------------- hold
# A hold miss gets slower flavors along its data path, one cell at a time,
# as long as setup through that cell stays met
proc slower_flavor { name } {
  if { [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] } {
    return $slower
  }
  if { [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] } {
    return $slower
  }
  return ""
}

foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] } {
      continue
    }
    set slower [slower_flavor [[$inst getMaster] getName]]
    if { $slower eq "" } {
      continue
    }
    set original [[$inst getMaster] getName]
    set setup_before [get_property $pin slack_max]
    $inst swapMaster [[ord::get_db] findMaster $slower]
    set setup_after [get_property $pin slack_max]
    if { $setup_after < 5 } {
      $inst swapMaster [[ord::get_db] findMaster $original]
      continue
    }
    puts "eco_vt: [$inst getName] $original to $slower, setup through it $setup_before to $setup_after ps"
    break
  }
}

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
