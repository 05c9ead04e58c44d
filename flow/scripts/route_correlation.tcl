# ------------------------------------------------------------------------
# route_correlation.tcl
# Timing, wires and clock arrivals of one route stage
# ------------------------------------------------------------------------

# Runs once on the globally routed database (CORRELATION_STAGE =
# global_route) and then once on the routed one (routed), each in a
# session of its own, and writes the stage's figures into CORRELATION_OUT.
# route_correlation.py joins the two. The routed session reads the
# global route session's endpoint list, so that both report paths to the
# worst endpoints of either.
set stage $::env(CORRELATION_STAGE)
set out $::env(CORRELATION_OUT)
set timing_corner slow

if { $stage eq "global_route" } {
  set odb $::env(CORRELATION_GRT_ODB)
  set sdc $::env(CORRELATION_GRT_SDC)
  set inputs [list $odb $sdc]
} elseif { $stage eq "routed" } {
  set odb $::env(CORRELATION_ROUTED_ODB)
  set sdc $::env(CORRELATION_ROUTED_SDC)
  set spef $::env(CORRELATION_ROUTED_SPEF)
  set inputs [list $odb $sdc $spef $out/global_route_endpoints.csv]
} else {
  error "route_correlation: CORRELATION_STAGE is '$stage', not global_route or routed"
}
set layer_rc $::env(PLATFORM_DIR)/setRC.tcl
lappend inputs $layer_rc
foreach file $inputs {
  if { ![file readable $file] || [file size $file] == 0 } {
    error "route_correlation: no file at $file"
  }
}
set worst_count 300
if { [info exists ::env(CORRELATION_ENDPOINTS)] } {
  set worst_count $::env(CORRELATION_ENDPOINTS)
}
if { ![string is integer -strict $worst_count] || $worst_count < 1 } {
  error "route_correlation: CORRELATION_ENDPOINTS is '$worst_count'"
}
if { $timing_corner ni $::env(CORNERS) } {
  error "route_correlation: no corner $timing_corner in CORNERS ($::env(CORNERS))"
}
file mkdir $out

# ------------------------------------------------------------------ design
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $odb
read_sdc $sdc
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $layer_rc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------- parasitics
# The global route estimate is written as SPEF too, one file per corner,
# and the slow corner's is kept for route_correlation.py to read.
if { $stage eq "global_route" } {
  if { ![grt::have_routes] } {
    error "route_correlation: $odb holds no global routes"
  }
  set parasitics $out/estimate_$timing_corner.spef
  file delete $parasitics
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
  if { ![file exists $parasitics] } {
    error "route_correlation: the estimate was not written to $parasitics"
  }
  foreach name $::env(CORNERS) {
    if { $name ne $timing_corner } {
      file delete $out/estimate_$name.spef
    }
  }
} else {
  foreach name $::env(CORNERS) {
    read_spef -corner $name $spef
  }
  set parasitics $spef
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  error "route_correlation: no parasitic annotation report"
}

# ------------------------------------------------------------ clock pins
set worst [worst_slack -max -corner $timing_corner]
set total_negative [total_negative_slack -max -corner $timing_corner]

# Late rising arrival at every register clock pin at the slow corner,
# read from the pin's clock paths, whose tags begin with the corner
set handle [open $out/${stage}_clock_pins.csv w]
puts $handle "pin,clock,master,kind,net,arrival"
set clock_pins 0
set clock_arrival [dict create]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [dict create]
  set iterator [$vertex path_iterator rise max]
  while { [$iterator has_next] } {
    set path [$iterator next]
    lassign [$path tag] index scene edge clock
    if { $scene ne $timing_corner } {
      continue
    }
    set value [sta::time_sta_ui [$path arrival]]
    if { ![dict exists $arrivals $clock] || $value > [dict get $arrivals $clock] } {
      dict set arrivals $clock $value
    }
  }
  $iterator finish
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set kind register
  if { [$master isBlock] } {
    set kind macro
  } elseif { [string match ICG* [$master getName]] } {
    set kind gate
  }
  set net [$iterm getNet]
  set net_name "-"
  if { $net ne "NULL" } {
    set net_name [$net getName]
  }
  dict for { clock value } $arrivals {
    dict set clock_arrival [get_full_name $pin] $clock $value
    puts $handle [join [list [get_full_name $pin] $clock [$master getName] $kind $net_name \
      [format %.3f $value]] ,]
    incr clock_pins
  }
}
close $handle
if { $clock_pins == 0 } {
  error "route_correlation: no register clock pin has an arrival at corner $timing_corner"
}

# -------------------------------------------------------------- endpoints
# Every setup endpoint at the slow corner, worst path each. The path ends
# are read before any other timing query, which would free their paths.
set path_ends [find_timing_paths -corner $timing_corner -path_delay max \
  -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
if { [llength $path_ends] == 0 } {
  error "route_correlation: no setup path at corner $timing_corner"
}

proc ps { seconds } {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# The launch latency is the clock arrival at the launching register's
# clock pin, the pin that follows the startpoint on the path back to the
# clock source; a port has none.
set handle [open $out/${stage}_endpoints.csv w]
puts $handle "endpoint,clock,startpoint,slack,arrival,required,start_arrival,launch_latency,capture_latency"
set by_endpoint [dict create]
set ranked {}
foreach path_end $path_ends {
  set endpoint [get_full_name [$path_end pin]]
  set clock [$path_end target_clk]
  set clock_name "-"
  if { $clock ne "NULL" } {
    set clock_name [get_name $clock]
  }
  set path [$path_end path]
  set start [$path start_path]
  set start_pin [$start pin]
  set pins [$path pins]
  set launch ""
  set index [lsearch -exact $pins $start_pin]
  set launch_pin [lindex $pins [expr { $index + 1 }]]
  set launch_clock [lindex [$start tag] 3]
  if { $index >= 0 && $launch_pin ne ""
       && [dict exists $clock_arrival [get_full_name $launch_pin] $launch_clock] } {
    set launch [format %.3f [dict get $clock_arrival [get_full_name $launch_pin] $launch_clock]]
  }
  puts $handle [join [list $endpoint $clock_name [get_full_name $start_pin] [ps [$path_end slack]] \
    [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] \
    [ps [$start arrival]] $launch [ps [$path_end target_clk_delay]]] ,]
  dict set by_endpoint $endpoint $path_end
  lappend ranked $endpoint
}
close $handle

# ------------------------------------------------------------------ paths
# The worst endpoints of this session, and in the routed one those of
# the global route session as well
set chosen [lrange $ranked 0 [expr { $worst_count - 1 }]]
set missing 0
if { $stage eq "routed" } {
  set grt_list [open $out/global_route_endpoints.csv]
  gets $grt_list
  set grt_ranked {}
  while { [gets $grt_list line] >= 0 } {
    lappend grt_ranked [lindex [split $line ,] 0]
  }
  close $grt_list
  foreach endpoint [lrange $grt_ranked 0 [expr { $worst_count - 1 }]] {
    if { ![dict exists $by_endpoint $endpoint] } {
      incr missing
    } elseif { $endpoint ni $chosen } {
      lappend chosen $endpoint
    }
  }
}

# A path point's net, from the database, so that it matches the net table
proc point_net { pin } {
  if { [$pin is_top_level_port] } {
    set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if { $net eq "NULL" } {
    return "-"
  }
  return [$net getName]
}

set handle [open $out/${stage}_paths.csv w]
puts $handle "endpoint,step,pin,net,direction,arrival"
foreach endpoint $chosen {
  set path_end [dict get $by_endpoint $endpoint]
  set step 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    puts $handle [join [list $endpoint $step [get_full_name $pin] [point_net $pin] \
      [get_property $pin direction] [format %.3f [get_property $point arrival]]] ,]
    incr step
  }
}
close $handle

# ------------------------------------------------------------------- nets
# Lengths in um per routing layer up to MAX_ROUTING_LAYER, vias per cut
# layer. A guide's length is that of its centre line, the longer side
# less the shorter, so that a one-cell guide counts nothing.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set metals {}
set cuts {}
for { set level 1 } { $level <= $top_level } { incr level } {
  set layer [$tech findRoutingLayer $level]
  lappend metals [$layer getName]
  if { $level < $top_level } {
    lappend cuts [[$layer getUpperLayer] getName]
  }
}

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

proc zero_lengths { } {
  set lengths [dict create]
  foreach name [concat $::metals $::cuts] {
    dict set lengths $name 0
  }
  return $lengths
}

# Adds a length or count to a layer of the table, refusing layers above
# the top routing layer, which would otherwise go uncounted
proc add_length { lengths_name layer value net } {
  upvar $lengths_name lengths
  if { ![dict exists $lengths $layer] } {
    error "route_correlation: net $net has wire on $layer, above $::env(MAX_ROUTING_LAYER)"
  }
  dict set lengths $layer [expr { [dict get $lengths $layer] + $value }]
}

proc length_fields { lengths scale } {
  set fields {}
  foreach name $::metals {
    lappend fields [format %.3f [expr { [dict get $lengths $name] / double($scale) }]]
  }
  foreach name $::cuts {
    lappend fields [dict get $lengths $name]
  }
  return $fields
}

set header "net,clock,rule,pins"
if { $stage eq "global_route" } {
  foreach prefix {guide route} {
    foreach name [concat $metals $cuts] {
      append header ",${prefix}_$name"
    }
  }
} else {
  foreach name [concat $metals $cuts] {
    append header ",routed_$name"
  }
}

set handle [open $out/${stage}_nets.csv w]
puts $handle $header
set net_count 0
set wired 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set rule "-"
  if { [$net getNonDefaultRule] ne "NULL" } {
    set rule [[$net getNonDefaultRule] getName]
  }
  set fields [list $name [dict exists $clock_nets $name] $rule \
    [expr { [$net getITermCount] + [$net getBTermCount] }]]

  if { $stage eq "global_route" } {
    set guides [zero_lengths]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set long [expr { max([$box dx], [$box dy]) - min([$box dx], [$box dy]) }]
      add_length guides [[$guide getLayer] getName] $long $name
    }
    set route [zero_lengths]
    set index 0
    foreach value [grt::route_layer_lengths $net] {
      if { $value != 0 } {
        add_length route [[$tech findLayer $index] getName] $value $name
      }
      incr index
    }
    if { [llength [$net getGuides]] > 0 } {
      incr wired
    }
    lappend fields {*}[length_fields $guides $dbu] {*}[length_fields $route $dbu]
  } else {
    # Centre line of each segment from point to point; RECT patches are
    # left out by the path iterator
    set routed [zero_lengths]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      incr wired
      set iterator [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set shape [odb::dbWirePathShape]
      $iterator begin $wire
      while { [$iterator getNextPath $path] } {
        set layer [$path cget -layer]
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while { [$iterator getNextShape $shape] } {
          set next_layer [$shape cget -layer]
          set point [$shape cget -point]
          set next_x [$point getX]
          set next_y [$point getY]
          if { [[$shape cget -shape] isVia] } {
            set lower $layer
            if { [$next_layer getRoutingLevel] < [$layer getRoutingLevel] } {
              set lower $next_layer
            }
            add_length routed [[$lower getUpperLayer] getName] 1 $name
          } else {
            add_length routed [$next_layer getName] \
              [expr { abs($next_x - $x) + abs($next_y - $y) }] $name
          }
          set layer $next_layer
          set x $next_x
          set y $next_y
        }
      }
    }
    lappend fields {*}[length_fields $routed $dbu]
  }
  puts $handle [join $fields ,]
  incr net_count
}
close $handle
if { $wired == 0 } {
  error "route_correlation: no net of $odb has [expr { $stage eq {routed} ? {a routed wire} : {a guide} }]"
}

# ----------------------------------------------------------------- inputs
set handle [open $out/${stage}_inputs.txt w]
puts $handle "database $odb"
puts $handle "constraints $sdc"
puts $handle "parasitics $parasitics"
puts $handle "layer_rc $layer_rc"
puts $handle "corner $timing_corner"
puts $handle "unannotated_drivers $unannotated"
puts $handle "worst_slack [format %.3f $worst]"
puts $handle "total_negative_slack [format %.3f $total_negative]"
puts $handle "grt_endpoints_missing $missing"
close $handle

puts "route_correlation: $stage, [llength $path_ends] endpoints (worst [format %.2f $worst] ps,\
 TNS [format %.2f $total_negative] ps), [llength $chosen] paths, $clock_pins clock pins,\
 $net_count nets ($wired wired), $unannotated drivers without parasitics"
