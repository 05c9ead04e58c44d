# ------------------------------------------------------------------------
# eco_vt.tcl
# Threshold swaps on the routed top, no new wiring
# ------------------------------------------------------------------------

# The second round of the top's ECO. It reads the routed result of the
# repair round (eco_repair.tcl) with the flow's extraction of its wires;
# that round's router rewires most of the top, so its own estimate of
# setup does not hold afterwards. The flavors of a cell share its layout
# but for the implant, so a swap keeps every wire and needs only a new
# extraction and GDS. On the second closure run this extraction gave
# -40.62 ps of setup at the slow corner, the figure that sign-off gave.
#
# The resizer's own threshold swaps (repair_timing -sequence vt_swap)
# also sized cells up, which moves pins; those swaps had to be taken back
# round after round. This script swaps flavors only: each cell on a path
# short of the margin becomes one flavor faster (R to L, L to SL) where
# that flavor has the same size and is allowed.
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
set db [ord::get_db]
report_worst_slack -max
report_worst_slack -min

set margin $::env(ECO_VT_MARGIN)
set masters [dict create]
set sizes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$inst getName] $master
  dict set sizes [$inst getName] "[$master getWidth]x[$master getHeight]"
}
set instances_before [llength [$block getInsts]]

# ---------------------------------------------------------------- flavors
proc allowed { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  return 1
}

# The next faster flavor of a master with its size, or "" where none is
proc faster_twin { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavor] } {
    return ""
  }
  set next [dict get {R L L SL} $flavor]
  set twin [[ord::get_db] findMaster $base$next]
  if { $twin eq "NULL" || $twin eq "" || ![allowed [$twin getName]]
       || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    return ""
  }
  return $twin
}

# Instances of the data part of a path: from the cell before its endpoint
# back to the cell after its startpoint. The path's pins run from the
# endpoint back to the clock source.
proc data_instances { path_end } {
  set found {}
  set first 1
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { $first } {
      set first 0
      continue
    }
    if { [$master isSequential] || [$master isBlock] } {
      break
    }
    if { [lsearch -exact $found $inst] < 0 } {
      lappend found $inst
    }
  }
  return $found
}

# ------------------------------------------------------------------ setup
set swapped [dict create]
for { set round 1 } { $round <= 6 } { incr round } {
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 400 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    puts "eco_vt: round $round, no endpoint within $margin ps of its requirement"
    break
  }
  set count 0
  set seen [dict create]
  foreach path_end $ends {
    foreach inst [data_instances $path_end] {
      set name [$inst getName]
      if { [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      set twin [faster_twin [$inst getMaster]]
      if { $twin ne "" } {
        $inst swapMaster $twin
        dict set swapped $name 1
        incr count
      }
    }
  }
  puts "eco_vt: round $round, [llength $ends] endpoints within $margin ps, $count cells one flavor faster"
  report_worst_slack -max
  if { $count == 0 } {
    break
  }
}

# ------------------------------------------------------------------- hold
# A faster cell shortens the hold paths through it too. Swaps on a path
# that now misses hold at either corner are taken back.
for { set round 1 } { $round <= 3 } { incr round } {
  set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 400 -endpoint_path_count 1]
  set count 0
  foreach path_end $ends {
    foreach inst [data_instances $path_end] {
      set name [$inst getName]
      if { [dict exists $swapped $name] } {
        $inst swapMaster [dict get $masters $name]
        dict unset swapped $name
        incr count
      }
    }
  }
  puts "eco_vt: hold round $round, [llength $ends] endpoints below 0 ps, $count swaps taken back"
  if { $count == 0 } {
    break
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------ check
if { [llength [$block getInsts]] != $instances_before } {
  error "eco_vt: the cell count changed"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { "[$master getWidth]x[$master getHeight]" ne [dict get $sizes [$inst getName]] } {
    error "eco_vt: [$inst getName] changed its footprint"
  }
}

# Register clock pins over the clock slew limit, for the run record
set worst 0
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $::env(ECO_CLOCK_SLEW) } {
    incr over
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if { $over > 0 } {
  puts "eco_vt: $over register clock pins over $::env(ECO_CLOCK_SLEW) ps at the slow corner, worst $worst ps at $worst_pin"
} else {
  puts "eco_vt: no register clock pin over $::env(ECO_CLOCK_SLEW) ps at the slow corner"
}

# ------------------------------------------------------------------ swaps
# The swaps are written out and made on a fresh copy of the routed
# database (eco_apply.tcl), which loads no timer, resizer or router.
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
