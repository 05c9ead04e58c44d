# ------------------------------------------------------------------------
# clock_report.tcl
# Clock skew, pin window and tree slew, one mode and corner
# ------------------------------------------------------------------------

set level  $::env(CLOCK_LEVEL)
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set out    $::env(CLOCK_OUT)/${mode}_${corner}.txt

proc fail { message } {
  puts "clock_report: $message"
  puts "clock_report: FAIL $::level $::mode $::corner"
  exit 1
}

# ----------------------------------------------------------------- budgets
set skew_budget   $::env(CLOCK_SKEW)
set window        $::env(CLOCK_WINDOW)
set slew_limit    $::env(CLOCK_SLEW_LIMIT)
if { [llength $skew_budget] % 2 != 0 || [llength $window] != 2 } {
  fail "budgets unreadable: skew {$skew_budget}, window {$window}, slew {$slew_limit}"
}
foreach value [concat [dict values $skew_budget] $window $slew_limit] {
  if { ![string is double -strict $value] } {
    fail "budgets unreadable: skew {$skew_budget}, window {$window}, slew {$slew_limit}"
  }
}

set inputs [list $::env(CLOCK_ODB) $::env(CLOCK_SDC) {*}$::env(CLOCK_BLOCK_LIBS)]
if { $::env(CLOCK_SPEF) ni {estimate global_route} } {
  lappend inputs $::env(CLOCK_SPEF)
}
foreach file $inputs {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail "no file at $file"
  }
}

# --------------------------------------------------------------- libraries
suppress_message STA 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {L R SL} {
  read_liberty $nldm/asap7sc7p5t_AO_${flavor}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavor}VT_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavor}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavor}VT_${corner}_nldm_211120.lib.gz
}
foreach lib $::env(CLOCK_BLOCK_LIBS) {
  read_liberty $lib
}

# --------------------------------------------------------------- database
read_db $::env(CLOCK_ODB)
if { [[ord::get_db_block] getName] ne $level } {
  fail "$::env(CLOCK_ODB) holds [[ord::get_db_block] getName], not $level"
}

# Before routing the wires are estimated from placement with the
# platform's layer values.
if { $::env(CLOCK_SPEF) eq "estimate" } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif { $::env(CLOCK_SPEF) eq "global_route" } {
  # A globally routed database: the wires of its route guides, so that a
  # tree is judged before detailed routing
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if { ![grt::have_routes] } {
    fail "$::env(CLOCK_ODB) holds no global routes"
  }
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  read_spef $::env(CLOCK_SPEF)
  set parasitics $::env(CLOCK_SPEF)
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# ------------------------------------------------------------ sink lists
# OpenSTA counts macros among the registers, so they are taken out and
# listed apart with the partition block. Clock gates are tree cells.
proc is_gate { pin } {
  string match ICG* [get_property [get_cells -of_objects $pin] ref_name]
}

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || abs($value) > 1.0e9 } {
    return ""
  }
  return $value
}

set block_pins {}
set block_delay [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if { [sta::is_clock $pin] && [get_property $pin direction] eq "input" } {
        lappend block_pins $pin
        dict set block_delay [get_full_name $pin] [list [[$inst getMaster] getName] [get_property $pin lib_pin_name]]
      }
    }
  }
}

set all_registers {}
foreach pin [all_registers -clock_pins] {
  if { $pin ni $block_pins && ![is_gate $pin] } {
    lappend all_registers $pin
  }
}

# ---------------------------------------------------- insertion of blocks
# A hardened block's clock pin leads its registers by the block's own
# insertion delay, read from the max_clock_tree_path arc of its view.
# A macro has none.
set tree_path [dict create]
foreach lib $::env(CLOCK_BLOCK_LIBS) {
  set file [open $lib]
  set cell ""
  set pin ""
  set arc ""
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
      set cell $name
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
      set pin $name
      set arc ""
    } elseif { [regexp {timing_type\s*:\s*(\w+)} $line -> type] } {
      set arc $type
    } elseif { $arc eq "max_clock_tree_path" && [regexp {cell_rise} $line] } {
      set arc max_clock_tree_path_rise
    } elseif { $arc eq "max_clock_tree_path_rise" && [regexp {values\s*\(\s*"([-0-9.eE]+)"} $line -> value] } {
      dict set tree_path $cell/$pin $value
      set arc ""
    }
  }
  close $file
}

# ------------------------------------------------------ gates held open
# OpenSTA disables a cell's unconditional arc when a conditional arc
# between the same pins evaluates to 1. The ICG's only conditional arcs
# from CLK to GCLK are falling, so with ENA or SE held at 1 by case
# analysis no rising edge passes the gate, while the gate is open. The
# held pin is set to an unknown value (set_logic_dc) so that the
# unconditional arc, the one used in functional mode, times the edge.
proc unclocked { pins } {
  set missing {}
  foreach pin $pins {
    if { [arrival $pin] eq "" } {
      lappend missing $pin
    }
  }
  return $missing
}

set held {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  foreach enable {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$enable]
    if { [sta::pin_sim_logic_value $pin] eq "1" } {
      lappend held $pin
    }
  }
}
set held_unclocked {}
if { [llength $held] > 0 } {
  set held_unclocked [unclocked $all_registers]
  set_logic_dc $held
}

# ---------------------------------------------------- structural trace
# Walks from a pin back through drivers to a port, in the database and
# with no timing. Returns the port, the cells passed and the gates among
# them, named as STA names them.
proc trace_net { net depth } {
  if { $net eq "NULL" || $depth > 64 } {
    return [list "" {} {}]
  }
  set key [$net getName]
  if { [info exists ::traced($key)] } {
    return $::traced($key)
  }
  set result [list "" {} {}]
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set result [list [$bterm getName] {} {}]
    }
  }
  if { [lindex $result 0] eq "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ ""} [$inst getName]]
      set inputs {}
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend inputs $input
        }
      }
      set gates {}
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set inputs [list [$inst findITerm CLK]]
        set gates [list $name]
      }
      foreach input $inputs {
        lassign [trace_net [$input getNet] [expr { $depth + 1 }]] port cells upstream
        if { $port ne "" } {
          set result [list $port [linsert $cells 0 $name] [concat $gates $upstream]]
          break
        }
      }
    }
  }
  set ::traced($key) $result
  return $result
}

proc trace_pin { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  return [trace_net [$iterm getNet] 0]
}

# ---------------------------------------------------------------- measure
# Late arrival of the rising edge at each clock pin, derates included
proc measure { pins } {
  set arrivals {}
  set slew 0.0
  foreach pin $pins {
    set value [arrival $pin]
    if { $value eq "" } {
      continue
    }
    lappend arrivals $value
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  if { [llength $arrivals] == 0 } {
    return [list 0 - - - - -]
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  return [list [llength $arrivals] \
    [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
    [format %.1f [expr { $high - $low }]] [format %.1f $slew]]
}

set rows {}
set failures {}
set windows {}
set clocked 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set registers {}
  set blocks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { $pin in $block_pins } {
      lappend blocks $pin
    } elseif { ![is_gate $pin] } {
      lappend registers $pin
    }
  }
  set row [list $name registers {*}[measure $registers]]
  incr clocked [lindex $row 2]
  lappend rows $row
  lappend rows [list $name blocks {*}[measure $blocks]]

  # Register skew
  set skew [lindex $row 6]
  if { ![dict exists $skew_budget $name] } {
    lappend failures "$name register skew: no budget"
  } elseif { $skew ne "-" && $skew > [dict get $skew_budget $name] } {
    lappend failures "$name register skew $skew ps, budget [dict get $skew_budget $name] ps"
  }

  # Block pins against the registers' mean
  set mean [lindex $row 4]
  foreach pin $blocks {
    set value [arrival $pin]
    if { $value eq "" || $mean eq "-" } {
      lappend failures "$name [get_full_name $pin]: no clock arrival"
      continue
    }
    lassign [dict get $block_delay [get_full_name $pin]] master lib_pin
    set inside 0.0
    if { [dict exists $tree_path $master/$lib_pin] } {
      set inside [dict get $tree_path $master/$lib_pin]
    }
    set offset [expr { $value + $inside - $mean }]
    lappend windows [format "  %-6s %-44s %10.1f %10.1f %10.1f" \
      $name [get_full_name $pin] $value $inside $offset]
    if { $offset < [lindex $window 0] || $offset > [lindex $window 1] } {
      lappend failures [format "%s %s at %+.1f ps from the register mean, window %s to %s ps" \
        $name [get_full_name $pin] $offset {*}$window]
    }
  }
}

if { [llength $rows] == 0 } {
  fail "no clock defined by $::env(CLOCK_SDC)"
}
if { $clocked == 0 } {
  fail "no register clock pin has a clock arrival"
}

# Registers still without an arrival are traced, the first 20 named
set missing [unclocked $all_registers]
foreach pin [lrange $missing 0 19] {
  lassign [trace_pin $pin] port cells gates
  lappend failures "[get_full_name $pin] has no clock arrival, traced to port '$port' through gates [join $gates {, }]"
}
if { [llength $missing] > 0 } {
  lappend failures "[llength $missing] registers without a clock arrival"
}

# ------------------------------------------------------ clock tree slew
# Every pin on every clock net: ports, buffers, gates, muxes and sinks
set tree_pins 0
set over 0
set worst_slew 0.0
set worst_pin "-"
foreach net [sta::find_all_clk_nets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [get_ports [$bterm getName]]
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      continue
    }
    incr tree_pins
    if { $slew > $slew_limit } {
      incr over
    }
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if { $tree_pins == 0 } {
  fail "no clock tree pin found"
}
if { $over > 0 } {
  lappend failures [format "clock tree slew %.1f ps at %s, limit %s ps (%d of %d pins over)" \
    $worst_slew $worst_pin $slew_limit $over $tree_pins]
}

# ------------------------------------------------------- held gate trace
# Each register that the held gates left without an arrival is traced to
# its port, and must pass exactly one gate, a held one. Each held pin is
# traced to its port too.
set held_gates {}
set held_sources {}
set held_traced 0
if { [llength $held] > 0 } {
  set trace_out [open $::env(CLOCK_OUT)/${mode}_${corner}_gated.txt w]
}
foreach pin $held {
  set gate [get_full_name [get_cells -of_objects $pin]]
  lappend held_gates $gate
  lassign [trace_pin $pin] port cells
  lappend held_sources $port
  puts $trace_out "$gate/[get_property $pin lib_pin_name] at 1 <- [join [concat $cells $port] { <- }]"
}
foreach pin $held_unclocked {
  lassign [trace_pin $pin] port cells gates
  if { $port ne "" && [llength $gates] == 1 && [lindex $gates 0] in $held_gates } {
    incr held_traced
  }
  puts $trace_out "[get_full_name $pin] <- [join [concat $cells $port] { <- }] (gates: $gates)"
}
if { [llength $held] > 0 } {
  close $trace_out
}
if { $held_traced != [llength $held_unclocked] } {
  lappend failures "[expr { [llength $held_unclocked] - $held_traced }] registers without an arrival are not behind exactly one held gate"
}

# ---------------------------------------------------------------- report
set report [open $out w]
puts $report "mode $mode, corner $corner, parasitics $parasitics ($unannotated drivers without, loaded or not)"
puts $report [format "  budgets: register skew %s ps, block pins %s to %s ps from the register mean, clock tree slew %s ps" \
  [join $skew_budget " "] {*}$window $slew_limit]
puts $report [format "  %-6s %-10s %6s %10s %10s %10s %10s %10s" \
  clock sinks count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)" "slew (ps)"]
foreach row $rows {
  puts $report [format "  %-6s %-10s %6s %10s %10s %10s %10s %10s" {*}$row]
}
if { [llength $windows] > 0 } {
  puts $report [format "  %-6s %-44s %10s %10s %10s" clock "block clock pin" "arrival" "inside" "offset"]
  foreach line $windows {
    puts $report $line
  }
}
puts $report [format "  clock tree: %d pins, worst slew %.1f ps at %s, %d over %s ps" \
  $tree_pins $worst_slew $worst_pin $over $slew_limit]
if { [llength $held] > 0 } {
  set values {}
  foreach pin $held {
    lappend values [get_property $pin lib_pin_name]
  }
  puts $report "  gates held open by case analysis: [llength $held_gates] ([join [lsort -unique $values] {, }] at 1), measured with the pin left unknown"
  puts $report "  held pins traced to port [join [lsort -unique $held_sources] {, }]"
  puts $report "  registers they left without an arrival: [llength $held_unclocked], of which $held_traced traced from a port through one held gate (${mode}_${corner}_gated.txt)"
}
puts $report "  registers without a clock arrival: [llength $missing] of [llength $all_registers]"
foreach failure $failures {
  puts $report "  FAIL $level $mode $corner: $failure"
}
close $report
puts "clock_report: $level $mode $corner written to $out"
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "clock_report: FAIL $level $mode $corner: $failure"
  }
  exit 1
}
puts "clock_report: PASS $level $mode $corner"
