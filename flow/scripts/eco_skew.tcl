# ------------------------------------------------------------------------
# eco_skew.tcl
# Earlier launch clocks on failing setup paths, flavor swaps only
# ------------------------------------------------------------------------

# Runs in a session of its own on the final database of a threshold
# round, with the flow's extraction of its wires. A setup path still
# short after that round, whose launching macro or register has a clock
# branch of its own (buffers that feed that one sink and nothing else),
# gets those buffers one flavor faster, same size only, so that it
# launches earlier. A swap is kept only where the worst setup slack of
# the top improves, the worst hold slack stays at ECO_VT_HOLD_MARGIN or
# at its starting figure if that is lower, and no pin goes over its slew
# limit that was not over before. This session makes no flop swap, so
# its timer stays valid (eco_vt.tcl, the figure that does not hold).
#
# On the second repair round of the clean run of 6d9a1be the one failing
# endpoint (-6.80 ps) was launched by key RAM 1, whose clock came through
# a BUFx2 delay buffer of the tree's balance 20 ps after the capturing
# register's; that buffer as SLVT gave +7.14 ps of setup with hold
# unchanged (runs/clean_signoff.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  error "eco_skew: $spef is missing"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source $::env(FLOW_SCRIPTS)/eco_flavor.tcl
set block [ord::get_db_block]

proc figures { } {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew [sta::max_slew_violation_count]
  foreach value [list $setup $hold $slew] {
    if { ![string is double -strict $value] } {
      error "eco_skew: no timing figure ($setup, $hold, $slew)"
    }
  }
  return [list $setup $hold $slew]
}

# The single load of a net, or "" where it has none or several
proc single_load { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
    return ""
  }
  return [lindex $loads 0]
}

# The buffers and inverters that feed the launch element of a path and
# nothing else, from the element back toward the clock source
proc own_clock_branch { path_end } {
  # The path's pins run from the endpoint back to the clock source: after
  # the launch element's output comes its clock pin.
  set clock_pin ""
  set launch ""
  set first 1
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      continue
    }
    set inst [$iterm getInst]
    if { $launch ne "" } {
      if { $inst eq $launch } {
        set clock_pin $iterm
      }
      break
    }
    set master [$inst getMaster]
    if { !$first && ([$master isSequential] || [$master isBlock]) } {
      set launch $inst
    }
    set first 0
  }
  if { $clock_pin eq "" } {
    return {}
  }
  set branch {}
  set net [$clock_pin getNet]
  while { $net ne "NULL" && $net ne "" && [single_load $net] ne "" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock]
         || ![regexp {^(BUF|INV|HB)} [$master getName]] } {
      break
    }
    lappend branch $inst
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    if { $input eq "" } {
      break
    }
    set net [$input getNet]
  }
  return $branch
}

lassign [figures] setup hold slew
puts "eco_skew: start setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, $slew pins over their slew limit"
set hold_floor [expr { min($hold, $::env(ECO_VT_HOLD_MARGIN)) }]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

for { set round 1 } { $round <= 4 } { incr round } {
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    puts "eco_skew: round $round, no endpoint short of its requirement"
    break
  }
  set kept 0
  set tried [dict create]
  foreach path_end $ends {
    foreach inst [own_clock_branch $path_end] {
      set name [$inst getName]
      if { [dict exists $tried $name] } {
        continue
      }
      dict set tried $name 1
      set master [$inst getMaster]
      set twin [faster_twin $master]
      if { $twin eq "" } {
        continue
      }
      $inst swapMaster $twin
      lassign [figures] new_setup new_hold new_slew
      if { $new_setup > $setup && $new_hold >= $hold_floor && $new_slew <= $slew } {
        puts "eco_skew: $name [$master getName] to [$twin getName]: setup [format %.2f $new_setup] ps,\
          hold [format %.2f $new_hold] ps"
        lassign [list $new_setup $new_hold $new_slew] setup hold slew
        incr kept
      } else {
        $inst swapMaster $master
      }
    }
  }
  puts "eco_skew: round $round, [llength $ends] endpoints short, [dict size $tried] clock buffers tried, $kept swaps kept"
  if { $kept == 0 } {
    break
  }
}

# ------------------------------------------------------------------ swaps
# Written out and made on a fresh copy of the database (eco_apply.tcl with
# ECO_LIST=skew); skew.txt is empty where nothing was kept.
set output $::env(ECO_RESULTS)
file mkdir $output
set handle [open $output/skew.txt w]
set count 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] ne [dict get $masters [$inst getName]] } {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
    incr count
  }
}
close $handle
puts "eco_skew: end setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, $slew pins over their slew limit;\
 $count swaps written to $output/skew.txt"
