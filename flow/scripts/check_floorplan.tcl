# ------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_util.tcl
source $::env(FLOW_SCRIPTS)/bumps.tcl

set level $::env(DESIGN_NAME)
set stage $::env(CHECK_STAGE)
set placed_odb    [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/$stage.odb" }]
set floorplan_odb [expr { [info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$::env(RESULTS_DIR)/2_floorplan.odb" }]

set failures 0
proc result { passed name detail } {
  global failures
  if { $passed } {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc um { dbu } {
  return [expr { $dbu / 1000.0 }]
}

# ---------------------------------------------------------------- targets
# The specification's floorplan, by level. Utilization counts cells, taps
# and macros (a partition at its outline) over the core, as measured on
# the floorplan database after the scan flops are in. Two walls that face
# each other need the sum of their channels at the top, and share one
# channel in the partition (second record RAM and payload RAM).
set targets [dict create \
  babol_wme [dict create \
    utilization {54.0 1.0} aspect {1.6 0.02} \
    pins {{left s_axis_*} {right m_axis_*} {top {clk rst_n h* wm_iso_en wm_pwr_good}}
          {bottom {scan_* mbist_*}}} \
    facing {fakeram_256x64 east} facing_west_to_east {fakeram7_64x256 {east west}} \
    channels {fakeram7_64x256 20 fakeram_256x64 10 fakeregfile_64x64 10} facing_channels sum \
    chains {clk 16 hclk 2} partition wme_edit \
    middle {s_axis_*} over_partition {wm_iso_en wm_pwr_good}] \
  wme_edit [dict create \
    utilization {54.0 max} \
    pins {{left {clk rst_n beat_* plaintext* edit_mask* scan_*}} {top {table_* bist_*}}} \
    channels {fakeram7_256x34 10 fakeram7_256x32 10} facing_channels shared \
    chains {clk 2}]]
if { ![dict exists $targets $level] } {
  error "no floorplan targets for $level"
}
set target [dict get $targets $level]

# ---------------------------------------------------------- flow settings
result [expr { $::env(MAX_ROUTING_LAYER) eq "M7" }] settings/max_routing_layer $::env(MAX_ROUTING_LAYER)
result [expr { $::env(SCAN_MAX_LENGTH) <= 600 }] settings/scan_max_length $::env(SCAN_MAX_LENGTH)
result [expr { [lsearch -glob $::env(DONT_USE_CELLS) DFFHQx4*] >= 0 }] settings/dont_use_dffhqx4 \
  "DONT_USE_CELLS $::env(DONT_USE_CELLS)"
result [expr { "slow" in $::env(CORNERS) && "fast" in $::env(CORNERS) }] settings/corners $::env(CORNERS)

# ----------------------------------------------------------- utilization
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set core [$floorplan_block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if { [string match FILLER* [$master getName]] } {
    continue
  }
  set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set utilization [expr { 100.0 * $used / $core_area }]
lassign [dict get $target utilization] goal tolerance
if { $tolerance eq "max" } {
  result [expr { $utilization <= $goal }] utilization \
    [format "%.1f %% at the floorplan, at most %.1f %%" $utilization $goal]
} else {
  result [expr { abs($utilization - $goal) <= $tolerance }] utilization \
    [format "%.1f %% at the floorplan, target %.1f +- %.1f %%" $utilization $goal $tolerance]
}

if { [dict exists $target aspect] } {
  lassign [dict get $target aspect] goal tolerance
  set die [$floorplan_block getDieArea]
  set aspect [expr { double([$die dx]) / [$die dy] }]
  result [expr { abs($aspect / $goal - 1.0) <= $tolerance }] aspect \
    [format "%.3f (west to east over south to north), target %.2f" $aspect $goal]
}

# ---------------------------------------------------------- placed design
read_db $placed_odb
set block [ord::get_db_block]
set die [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}

# ------------------------------------------------ macro orientation, walls
# Every fakeram has its pins on the left edge of its own outline: R0 and MX
# put the wall on the west, MY and R180 on the east. A wall must face open
# logic for its channel width: no macro and no die edge closer than that.
# Where the macro in front has its own wall facing back, the channel holds
# both walls' widths or one shared width, as the level's target says.
proc pin_wall { inst } {
  set orient [$inst getOrient]
  if { $orient in {R0 MX} } {
    return west
  }
  if { $orient in {MY R180} } {
    return east
  }
  return rotated
}

# Wall sides of one master's instances, listed west to east
set ordered_walls [dict create]
if { [dict exists $target facing_west_to_east] } {
  lassign [dict get $target facing_west_to_east] ordered_master ordered_sides
  set placed {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq $ordered_master } {
      lappend placed [list [[$inst getBBox] xMin] $inst]
    }
  }
  if { [llength $placed] != [llength $ordered_sides] } {
    result 0 facing/$ordered_master "[llength $placed] instances, expected [llength $ordered_sides]"
  } else {
    set number 0
    foreach pair [lsort -integer -index 0 $placed] side $ordered_sides {
      incr number
      dict set ordered_walls [lindex $pair 1] [list $side $number]
    }
  }
}

set channels [dict get $target channels]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if { ![dict exists $channels $master] } {
    continue
  }
  set wall [pin_wall $inst]
  set name "[$inst getName] ($master [$inst getOrient])"
  if { $wall eq "rotated" } {
    result 0 orientation/$name "rotated: pins off their vertical edge"
    continue
  }
  result 1 orientation/$name "pins face $wall"

  if { [dict exists $target facing] && [dict get $target facing] ne "" } {
    lassign [dict get $target facing] facing_master facing_side
    if { $master eq $facing_master } {
      result [expr { $wall eq $facing_side }] facing/$name "pins face $wall, must face $facing_side"
    }
  }
  if { [dict exists $ordered_walls $inst] } {
    lassign [dict get $ordered_walls $inst] facing_side number
    result [expr { $wall eq $facing_side }] facing/$name \
      "pins face $wall, must face $facing_side as number $number of [dict size $ordered_walls] west to east"
  }

  set box [$inst getBBox]
  set need [dict get $channels $master]
  set back [expr { $wall eq "west" ? "east" : "west" }]
  if { $wall eq "west" } {
    set free [um [expr { [$box xMin] - [$die xMin] }]]
  } else {
    set free [um [expr { [$die xMax] - [$box xMax] }]]
  }
  set required $need
  set blocker "die edge"
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] } {
      continue
    }
    if { $wall eq "west" && [$other_box xMax] <= [$box xMin] } {
      set gap [um [expr { [$box xMin] - [$other_box xMax] }]]
    } elseif { $wall eq "east" && [$other_box xMin] >= [$box xMax] } {
      set gap [um [expr { [$other_box xMin] - [$box xMax] }]]
    } else {
      continue
    }
    set other_master [[$other getMaster] getName]
    set other_need 0
    if { [dict get $target facing_channels] eq "sum" && [dict exists $channels $other_master]
         && [pin_wall $other] eq $back } {
      set other_need [dict get $channels $other_master]
    }
    if { $gap - $need - $other_need < $free - $required } {
      set free $gap
      set required [expr { $need + $other_need }]
      set blocker [expr { $other_need > 0 ? "[$other getName], pins facing back" : [$other getName] }]
    }
  }
  result [expr { $free >= $required - 1e-3 }] keepout/$name \
    [format "%.2f um of open logic in front of the pins (to %s), at least %s" $free $blocker $required]
}

# Macros overlap nothing, lie on the die and on the manufacturing grid
set grid [[$block getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set on_grid [expr { $grid <= 0 || ($x % $grid == 0 && $y % $grid == 0) }]
  set inside [expr { [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                     && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] }]
  set overlap ""
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      set overlap [$other getName]
    }
  }
  result [expr { $inside && $on_grid && $overlap eq "" && [$inst isFixed] }] macro/[$inst getName] \
    "inside the die [expr { $inside ? "yes" : "no" }], on grid [expr { $on_grid ? "yes" : "no" }], overlap '$overlap', status [$inst getPlacementStatus]"
}

# Macros inside the core, so that rows and taps stop at their edges. The
# overhang past each core edge is given in um.
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set edges [list \
    west  [$box xMin] [$core xMin] -1 \
    east  [$box xMax] [$core xMax] 1 \
    south [$box yMin] [$core yMin] -1 \
    north [$box yMax] [$core yMax] 1]
  set outside {}
  foreach {side edge limit sign} $edges {
    set overhang [expr { $sign * ($edge - $limit) }]
    if { $overhang > 0 } {
      lappend outside [format "%.3f um past the %s edge (%.3f against %.3f)" \
        [um $overhang] $side [um $edge] [um $limit]]
    }
  }
  result [expr { [llength $outside] == 0 }] core/[$inst getName] \
    [expr { [llength $outside] == 0 ? "inside the core" : [join $outside ", "] }]
}

# ----------------------------------------------------- partition on bumps
# Two sites of one VDD column with their whole pads inside the partition
if { [dict exists $target partition] } {
  set partition ""
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq [dict get $target partition] } {
      set partition $inst
    }
  }
  if { $partition eq "" } {
    result 0 partition/bumps "no instance of [dict get $target partition]"
  } else {
    set box [$partition getBBox]
    set sites [bump_sites [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set columns [dict create]
    foreach site $sites {
      lassign $site column row x y
      if { [bump_net $column] eq "VDD" } {
        dict incr columns $column
      }
    }
    set best 0
    dict for {column count} $columns {
      set best [expr { max($best, $count) }]
    }
    result [expr { $best >= 2 }] partition/bumps \
      "[llength $sites] whole pads inside, at most $best in one VDD column"
  }
}

# ------------------------------------------------------------- pin sides
proc pin_edge { die bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list \
    left   [expr { [$box xMin] - [$die xMin] }] \
    right  [expr { [$die xMax] - [$box xMax] }] \
    bottom [expr { [$box yMin] - [$die yMin] }] \
    top    [expr { [$die yMax] - [$box yMax] }]]
  set edge ""
  set nearest ""
  foreach {side distance} $distances {
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
      set edge $side
    }
  }
  return $edge
}

set wrong {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach rule [dict get $target pins] {
    lassign $rule side patterns
    foreach pattern $patterns {
      if { $expected eq "" && [string match $pattern $name] } {
        set expected $side
      }
    }
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend wrong "$name (not placed)"
    continue
  }
  incr placed_pins
  set edge [pin_edge $die $bterm]
  if { $expected eq "" || $edge ne $expected } {
    lappend wrong "$name on $edge, expected [expr { $expected eq "" ? "none" : $expected }]"
  }
}
result [expr { [llength $wrong] == 0 }] pins/sides \
  "$placed_pins pins checked, [llength $wrong] wrong: [lrange $wrong 0 9]"

# Stream inputs in the middle third of the west edge; power control on the
# north edge within the partition's span
proc pin_centre { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [dict exists $target middle] } {
  set outside {}
  foreach bterm [$block getBTerms] {
    if { [string match [dict get $target middle] [$bterm getName]] && [llength [$bterm getBPins]] > 0 } {
      set y [lindex [pin_centre $bterm] 1]
      if { $y < [$die yMin] + [$die dy] / 3 || $y > [$die yMax] - [$die dy] / 3 } {
        lappend outside [$bterm getName]
      }
    }
  }
  result [expr { [llength $outside] == 0 }] pins/middle \
    "[llength $outside] of [dict get $target middle] outside the middle third: [lrange $outside 0 4]"
}
if { [dict exists $target over_partition] && [info exists partition] && $partition ne "" } {
  set box [$partition getBBox]
  set outside {}
  foreach name [dict get $target over_partition] {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
      lappend outside "$name (missing)"
      continue
    }
    set x [lindex [pin_centre $bterm] 0]
    if { $x < [$box xMin] || $x > [$box xMax] } {
      lappend outside $name
    }
  }
  result [expr { [llength $outside] == 0 }] pins/over_partition \
    "[llength $outside] power-control pins outside the partition's span: $outside"
}

# ---------------------------------------------------------------- chains
# Each chain is traced from its scan_in port through SI and QN, across any
# buffers or inverters that repair put in, to its scan_out port.
proc next_scan_flop { net } {
  set pending [list $net]
  set visited {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [lsearch -exact $visited $net] >= 0 } {
      continue
    }
    lappend visited $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI" } {
        return $inst
      }
      if { [is_buffer_or_inverter $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

proc reaches_port { net port } {
  set pending [list $net]
  for { set depth 0 } { $depth < 16 && [llength $pending] > 0 } { incr depth } {
    set next {}
    foreach net $pending {
      if { $net eq "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] eq $port } {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [is_buffer_or_inverter [$inst getMaster]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

set expected_chains [dict get $target chains]
set chain_count 0
foreach {clock count} $expected_chains {
  incr chain_count $count
}
set sync_paths {}
if { [file exists $::env(RESULTS_DIR)/1_2_yosys.v] } {
  set sync_paths [module_instance_paths $::env(RESULTS_DIR)/1_2_yosys.v $level $::env(SCAN_SYNC_MODULES)]
}
set on_chain [dict create]
set chains_by_clock [dict create]
for { set number 0 } { $number < $chain_count } { incr number } {
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  if { $scan_in eq "NULL" } {
    result 0 chain/$number "no port scan_in\[$number\]"
    continue
  }
  set flops {}
  set clocks {}
  set inst [next_scan_flop [$scan_in getNet]]
  while { $inst ne "NULL" && [llength $flops] <= 10000 } {
    if { [dict exists $on_chain [$inst getName]] } {
      break
    }
    dict set on_chain [$inst getName] $number
    lappend flops $inst
    set clock [clock_source_port [$inst findITerm CLK]]
    if { [lsearch -exact $clocks $clock] < 0 } {
      lappend clocks $clock
    }
    set last $inst
    set inst [next_scan_flop [[$inst findITerm QN] getNet]]
  }
  set length [llength $flops]
  set closed [expr { $length > 0 && [reaches_port [[$last findITerm QN] getNet] "scan_out\[$number\]"] }]
  set ends_on_sync [expr { $length > 0 && [sync_first_stage $last $sync_paths] }]
  set passed [expr { $length > 0 && $length <= 600 && [llength $clocks] == 1 && $closed && !$ends_on_sync }]
  result $passed chain/$number \
    "$length flops, clocks '$clocks', reaches scan_out [expr { $closed ? "yes" : "no" }], ends on a synchronizer's first stage [expr { $ends_on_sync ? "yes" : "no" }]"
  if { [llength $clocks] == 1 } {
    dict incr chains_by_clock [lindex $clocks 0]
  }
}

dict for {clock count} $expected_chains {
  set found [expr { [dict exists $chains_by_clock $clock] ? [dict get $chains_by_clock $clock] : 0 }]
  result [expr { $found == $count }] chains/$clock "$found chains, expected $count"
}

set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if { [is_scan_flop [$inst getMaster]] } {
    incr scan_flops
    if { ![dict exists $on_chain [$inst getName]] } {
      lappend unchained [$inst getName]
    }
  }
}
set plain_flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFF[HL]QN} [[$inst getMaster] getName]] } {
    lappend plain_flops [$inst getName]
  }
}
result [expr { [llength $unchained] == 0 && $scan_flops > 0 }] chains/coverage \
  "$scan_flops scan flops, [llength $unchained] on no chain: [lrange $unchained 0 4]"
result [expr { [llength $plain_flops] == 0 }] chains/plain_flops \
  "[llength $plain_flops] flops without scan: [lrange $plain_flops 0 4]"

# ---------------------------------------------------------- routing layers
# Signals stay on M7 and below: pins, and wires once routed. M8 and M9 carry
# supply only.
set top_routing [[[$block getTech] findLayer M7] getRoutingLevel]
result [expr { [$block getMaxRoutingLayer] <= $top_routing }] layers/router_limit \
  "routing layers up to level [$block getMaxRoutingLayer], M7 is $top_routing"

# Layers of a routed wire, read op by op until END_DECODE (12)
proc wire_layers { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  for { set op [$decoder next] } { $op != 12 } { set op [$decoder next] } {
    set layer [$decoder getLayer]
    if { $layer ne "NULL" && [lsearch -exact $layers $layer] < 0 } {
      lappend layers $layer
    }
  }
  return $layers
}

set high {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_routing } {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach layer [wire_layers $wire] {
      if { [$layer getRoutingLevel] > $top_routing } {
        lappend high "net [$net getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_routing } {
        lappend high "special net [$net getName]"
        break
      }
    }
  }
}
result [expr { [llength $high] == 0 }] layers/signals_to_M7 \
  "[llength $high] signal shapes above M7: [lrange $high 0 4]"

# ------------------------------------------------------------------ verdict
if { $failures > 0 } {
  puts "check_floorplan: FAILED, $failures checks"
  exit 1
}
puts "check_floorplan: PASSED"
