# ------------------------------------------------------------------------
# eco_balance.tcl
# Slew limits and register clock skew mended by flavor swaps
# ------------------------------------------------------------------------

# Runs in a session of its own on the final database of a threshold
# round, with the flow's extraction of its wires, as eco_skew.tcl does.
# The drivers of pins over their slew limit are first made faster (see
# below). Then, for each clock whose register skew is over
# ECO_BALANCE_SKEW (ps, late rising arrival at the register clock pins,
# clock gates and macros left out as the clock report leaves them out),
# the buffers that drive the
# latest registers, and up to two stages above them, are tried one
# flavor faster, and those that drive the earliest registers one flavor
# slower, same size only. A flavor shares its cell's layout but for the
# implant, so every wire is kept. A swap is kept only where the clock's
# skew narrows, the worst setup slack stays at ECO_VT_MARGIN or at its
# starting figure if that is lower, the worst hold slack at
# ECO_VT_HOLD_MARGIN or at its starting figure if that is lower, no pin
# goes over its slew limit that was not over before, and no load of the
# swapped buffer goes over ECO_CLOCK_SLEW.
#
# On the routed tree of 3ae00d1 the clk registers spread from 415.3 to
# 466.7 ps at SS (51.4 ps, budget 50): the latest were three write_clk
# leaves of the lane pool behind BUFx2 delay buffers that global route's
# balance added, the earliest four plain leaves of the register tree
# (runs/reports/babol_wme_cold_route_clock.txt).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  error "eco_balance: $spef is missing"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source $::env(FLOW_SCRIPTS)/eco_flavor.tcl
set block [ord::get_db_block]
set target $::env(ECO_BALANCE_SKEW)
set load_slew_limit $::env(ECO_CLOCK_SLEW)
if { ![string is double -strict $target] } {
  error "eco_balance: ECO_BALANCE_SKEW '$target' is no number"
}

proc figures { } {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew [sta::max_slew_violation_count]
  foreach value [list $setup $hold $slew] {
    if { ![string is double -strict $value] } {
      error "eco_balance: no timing figure ($setup, $hold, $slew)"
    }
  }
  return [list $setup $hold $slew]
}

# ------------------------------------------------------------ sink lists
# Register clock pins of each clock: clock gates are tree cells, and
# macros and the partition are judged apart by the clock report.
proc register_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Late arrival of each pin's rising edge: the largest over the corners
# loaded, which is the slow one's
proc arrivals { pins } {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if { $value eq "" || abs($value) > 1.0e9 } {
      error "eco_balance: [get_full_name $pin] has no clock arrival"
    }
    lappend values [list $value $pin]
  }
  return [lsort -real -index 0 $values]
}

proc skew_of { pins } {
  set values [arrivals $pins]
  return [expr { [lindex $values end 0] - [lindex $values 0 0] }]
}

# The tree buffer or inverter that drives a pin's net, as a timer cell,
# or ""
proc tree_driver { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { [llength $driver] != 1 } {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if { ![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] } {
    return ""
  }
  return $cell
}

# The driving buffer of a register clock pin and up to two stages above,
# as database instances
proc driver_chain { pin } {
  set chain {}
  for { set stage 0 } { $stage < 3 } { incr stage } {
    set cell [tree_driver $pin]
    if { $cell eq "" } {
      break
    }
    lappend chain [list [sta::sta_to_db_inst $cell] $cell]
    set pin [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if { [llength $pin] != 1 } {
      break
    }
  }
  return $chain
}

# Worst slew at the loads of a timer cell's output
proc load_slew { cell } {
  set worst 0.0
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $output]
    if { $net eq "" } {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set slew [get_property $load slew_max]
      if { $slew ne "" } {
        set worst [expr { max($worst, $slew) }]
      }
    }
  }
  return $worst
}

# ------------------------------------------------------------------ swaps
lassign [figures] setup hold slew
puts "eco_balance: start setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, $slew pins over their slew limit"
set setup_floor [expr { min($setup, $::env(ECO_VT_MARGIN)) }]
set hold_floor [expr { min($hold, $::env(ECO_VT_HOLD_MARGIN)) }]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# ------------------------------------------------------ slew limits
# Each pin over its slew limit has its net's driver tried one flavor
# faster, and then one more, each step kept where the count of pins over
# their limit falls or, once none is left, the pin's slew falls by 5 ps
# or more, with setup and hold within the floors above. On the routed
# tree of 3ae00d1 one OR3x1 in RVT drove 85 um of wire to two OR5x1
# inputs at 339.2 ps against 320; as LVT it left none over.
proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

set violators [slew_violators]
if { [llength $violators] != $slew } {
  error "eco_balance: $slew pins over their slew limit counted, [llength $violators] read from the report"
}
foreach name $violators {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    }
  }
  if { $driver eq "" || [$driver getMaster] ne [dict get $masters [$driver getName]] } {
    continue
  }
  for { set step 0 } { $step < 2 } { incr step } {
    set master [$driver getMaster]
    set twin [faster_twin $master]
    if { $twin eq "" } {
      break
    }
    set pin_slew [get_property [get_pins $name] slew_max]
    $driver swapMaster $twin
    lassign [figures] new_setup new_hold new_slew
    set new_pin_slew [get_property [get_pins $name] slew_max]
    if { $new_setup >= $setup_floor && $new_hold >= $hold_floor
         && ($new_slew < $slew || ($new_slew == $slew && $new_pin_slew <= $pin_slew - 5.0)) } {
      puts "eco_balance: $name driven by [$driver getName], [$master getName] to [$twin getName]:\
        slew [format %.1f $pin_slew] to [format %.1f $new_pin_slew] ps, $new_slew pins over their limit,\
        setup [format %.2f $new_setup] ps, hold [format %.2f $new_hold] ps"
      lassign [list $new_setup $new_hold $new_slew] setup hold slew
    } else {
      $driver swapMaster $master
      break
    }
  }
}
puts "eco_balance: $slew pins over their slew limit after the driver swaps"

# ------------------------------------------------------------ clock skew
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins [register_pins $clock]
  if { [llength $pins] < 2 } {
    continue
  }
  set skew [skew_of $pins]
  puts "eco_balance: $name, [llength $pins] registers, skew [format %.1f $skew] ps (target $target ps)"
  set tried [dict create]
  for { set round 1 } { $round <= 40 && $skew > $target } { incr round } {
    set values [arrivals $pins]
    set low [lindex $values 0 0]
    set high [lindex $values end 0]
    # Candidates from the registers within 1 ps of either end, the latest
    # made faster and the earliest slower, leaves first
    set candidates {}
    foreach item $values {
      lassign $item value pin
      if { $value >= $high - 1.0 } {
        foreach pair [driver_chain $pin] {
          lappend candidates [list {*}$pair faster]
        }
      } elseif { $value <= $low + 1.0 } {
        foreach pair [driver_chain $pin] {
          lappend candidates [list {*}$pair slower]
        }
      }
    }
    set kept 0
    foreach candidate $candidates {
      lassign $candidate inst cell way
      set inst_name [$inst getName]
      if { [dict exists $tried $inst_name/$way] } {
        continue
      }
      dict set tried $inst_name/$way 1
      set master [$inst getMaster]
      set twin [expr { $way eq "faster" ? [faster_twin $master] : [slower_twin $master] }]
      if { $twin eq "" } {
        continue
      }
      $inst swapMaster $twin
      set new_skew [skew_of $pins]
      lassign [figures] new_setup new_hold new_slew
      set new_load_slew [load_slew $cell]
      if { $new_skew < $skew - 0.05 && $new_setup >= $setup_floor && $new_hold >= $hold_floor
           && $new_slew <= $slew && $new_load_slew <= $load_slew_limit } {
        puts "eco_balance: $name round $round, $inst_name [$master getName] to [$twin getName]:\
          skew [format %.1f $new_skew] ps, setup [format %.2f $new_setup] ps, hold [format %.2f $new_hold] ps,\
          load slew [format %.1f $new_load_slew] ps"
        lassign [list $new_skew $new_setup $new_hold $new_slew] skew setup hold slew
        incr kept
        break
      }
      $inst swapMaster $master
    }
    if { $kept == 0 } {
      puts "eco_balance: $name round $round, no swap narrows the skew within the limits"
      break
    }
  }
  puts "eco_balance: $name skew [format %.1f $skew] ps"
}

# Written out and made on a fresh copy of the database (eco_apply.tcl with
# ECO_LIST=balance); balance.txt is empty where nothing was kept.
set output $::env(ECO_RESULTS)
file mkdir $output
set handle [open $output/balance.txt w]
set count 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] ne [dict get $masters [$inst getName]] } {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
    incr count
  }
}
close $handle
puts "eco_balance: end setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, $slew pins over their slew limit;\
 $count swaps written to $output/balance.txt"
