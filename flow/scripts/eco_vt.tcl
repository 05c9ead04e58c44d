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
source $::env(FLOW_SCRIPTS)/eco_flavor.tcl

# Instances of the data part of a path, from its capturing flop back to
# its launching flop; macros are left out. The path's pins run from the
# endpoint back to the clock source, and the walk stops at the launch.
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
    set launch [expr { !$first && ([$master isSequential] || [$master isBlock]) }]
    set first 0
    if { ![$master isBlock] && [lsearch -exact $found $inst] < 0 } {
      lappend found $inst
    }
    if { $launch } {
      break
    }
  }
  return $found
}

# ---------------------------------------------------------- clock slew
# A clock net whose register pins still see more than ECO_CLOCK_SLEW at
# the slow corner gets the faster flavor of its driver, where that has the
# same size. The wire keeps most of such a slew; the net, its driver and
# its load are printed for the run record.
set swapped [dict create]
set clock_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $::env(ECO_CLOCK_SLEW) } {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set clock_nets [$net getName] [list $net $slew]
  }
}
# A dummy load of the tree builder on such a net that stands farther than
# ECO_CLOCK_GROUP um from the driver is named for removal with its wire
# branch (eco_prune.tcl, in eco_apply.tcl): on the third closure run one
# such load drew about 150 um of wire past a register, which saw 62.1 ps
# at TT, and the faster driver took only 2 ps off that.
proc dummy_load { inst } {
  set input 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || $net eq "" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      return 0
    }
    incr input
  }
  return [expr { $input == 1 && ![[$inst getMaster] isSequential] }]
}

set span [expr { int($::env(ECO_CLOCK_GROUP) * [$block getDbUnitsPerMicron]) }]
set loads {}
dict for { name entry } $clock_nets {
  lassign $entry net slew
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set twin [faster_twin $master]
  puts "eco_vt: clock net $name, [llength [$net getITerms]] pins, driver [$inst getName]\
    ([$master getName]), worst register pin [format %.1f $slew] ps at the slow corner"
  if { $twin ne "" } {
    $inst swapMaster $twin
    dict set swapped [$inst getName] 1
    puts "eco_vt: [$inst getName] becomes [$twin getName]"
  }
  lassign [$inst getLocation] dx dy
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { $load eq $inst || ![dummy_load $load] } {
      continue
    }
    lassign [$load getLocation] lx ly
    set distance [expr { abs($lx - $dx) + abs($ly - $dy) }]
    if { $distance > $span } {
      lappend loads [$load getName]
      puts "eco_vt: dummy load [$load getName] ([[$load getMaster] getName]) stands\
        [format %.1f [expr { $distance / double([$block getDbUnitsPerMicron]) }]] um from the driver"
    }
  }
}

# ------------------------------------------------------------------ setup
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
# A faster cell shortens the hold paths through it too, and the repair
# round's router moves clock wires as well: on the third closure run a
# rerouted tree net made one capture clock 90 ps late at FF (-3.6 ps of
# hold at sign-off). On each path short of ECO_VT_HOLD_MARGIN, swaps made
# above are taken back, and the other cells from the launching flop to
# the last gate become one flavor slower (SL to L, L to R), each only
# while the setup slack at its output stays at ECO_VT_MARGIN or more.

# Each instance of a path's data part with the first pin of it that the
# path meets: the capturing flop's data pin, else the instance's output
proc data_stages { path_end } {
  set found [dict create]
  set first 1
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set launch [expr { !$first && ([$master isSequential] || [$master isBlock]) }]
    if { ![$master isBlock] && ![dict exists $found $inst] } {
      dict set found $inst [list $pin $first]
    }
    set first 0
    if { $launch } {
      break
    }
  }
  return $found
}

set hold_margin $::env(ECO_VT_HOLD_MARGIN)
set slowed 0
for { set round 1 } { $round <= 4 } { incr round } {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 400 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    puts "eco_vt: hold round $round, no endpoint within $hold_margin ps"
    break
  }
  set back 0
  set slower 0
  set seen [dict create]
  set trial {}
  foreach path_end $ends {
    dict for { inst stage } [data_stages $path_end] {
      lassign $stage pin capture
      set name [$inst getName]
      if { $capture || [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      if { [dict exists $swapped $name] } {
        $inst swapMaster [dict get $masters $name]
        dict unset swapped $name
        incr back
        continue
      }
      set master [$inst getMaster]
      set twin [slower_twin $master]
      if { $twin ne "" } {
        lappend trial [list $inst $master $pin]
      }
    }
  }
  # All slower flavors at once, then those that leave less than the setup
  # margin at their output are taken back, also at once: a timing query
  # after each single swap took seconds at this size.
  foreach entry $trial {
    lassign $entry inst master pin
    $inst swapMaster [slower_twin $master]
  }
  set undo {}
  foreach entry $trial {
    lassign $entry inst master pin
    set setup [get_property $pin slack_max]
    if { $setup eq "" || $setup < $margin } {
      lappend undo $entry
    } else {
      incr slower
    }
  }
  foreach entry $undo {
    lassign $entry inst master pin
    $inst swapMaster $master
  }
  incr slowed $slower
  puts "eco_vt: hold round $round, [llength $ends] endpoints within $hold_margin ps, $back swaps taken back, $slower cells one flavor slower"
  report_worst_slack -min
  if { $back == 0 && $slower == 0 } {
    break
  }
}
# After the flops' swaps this session's worst setup figure is not to be
# trusted: on the third closure run it read -574.60 ps here while
# report_checks in the same session found no path short, and a fresh
# session on the written database read +15.85 ps, as sign-off did. The
# written database is judged by sign-off, not by this figure.
report_worst_slack -min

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

# This session's own figures after the swaps, for the log only: once
# flops change flavor they do not hold (-357.56 ps of setup on the run of
# 99dd128, where sign-off gave +1.2 ps). make eco decides on the figures
# that flow/scripts/eco_slack.tcl reads from the written result.
puts "eco_vt: this session after the swaps setup [format %.2f [worst_slack -max]] ps,\
 hold [format %.2f [worst_slack -min]] ps (not used)"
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
set handle [open $output/prune.txt w]
foreach name $loads {
  puts $handle $name
}
close $handle
puts "eco_vt: [llength $loads] dummy loads written to $output/prune.txt"
