# ------------------------------------------------------------------------
# eco_repair.tcl
# Slew, setup and hold repair on the routed top
# ------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The extraction of the routed database serves both corners: the kit has
# one set of RC rules.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------- starting point
# Each net's pins and places, and each cell's master, before the repair
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:$x:$y"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------- repair
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/hold_cells.tcl

# Every switching output port gets a buffer of its own: the partition's
# two scan outputs reached their ports straight from the clamp gates
# (first top sign-off run).
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if { [string match BUF* $driver_master] || [string match TIE* $driver_master] } {
    continue
  }
  # The clamps are dont_touch, so the port moves to a new net behind the
  # buffer and the clamp keeps its own
  set outer [odb::dbNet_create $block port_buffer_net_$index]
  $bterm disconnect
  $bterm connect $outer
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "eco_repair: [$bterm getName] buffered from $driver_master"
  incr index
}
global_connect

# ------------------------------------------------------------ clock leaves
# A clock net whose register or macro clock pins see more than
# ECO_CLOCK_SLEW (ps, slow corner, routed wires) has its sinks cut into
# groups of at most ECO_CLOCK_GROUP um, each behind a BUFx12 of its own at
# the group's centre and fed from the net. The limit is 60 ps at the
# typical corner; at global route of the second closure run ten leaves,
# up to 76 um long, still reached 104 to 151 ps at SS.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
# The timer gives slews in the libraries' unit, ps. Compared in seconds
# (second closure run), every clock net counted as slow.
set slew_limit $::env(ECO_CLOCK_SLEW)
set group_span [expr { int($::env(ECO_CLOCK_GROUP) * [$block getDbUnitsPerMicron]) }]

proc sink_place { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm $x $y]
}

# Halves along the longer side until each group spans group_span at most
proc cut_groups { sinks span } {
  if { [llength $sinks] <= 1 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { max($width, $height) <= $span } {
    return [list $sinks]
  }
  set ordered [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set half [expr { [llength $ordered] / 2 }]
  return [concat [cut_groups [lrange $ordered 0 [expr { $half - 1 }]] $span] \
                 [cut_groups [lrange $ordered $half end] $span]]
}

# Farthest Manhattan distance from the net's driver to a sink of a group
proc driver_distance { net group } {
  set far 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    lassign [sink_place $iterm] - dx dy
    foreach sink $group {
      lassign $sink - x y
      set far [expr { max($far, abs($x - $dx) + abs($y - $dy)) }]
    }
  }
  return $far
}

set slow_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $slew_limit } {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slow_nets [$net getName] $net
  }
}
set leaf_buffers 0
set short 0
dict for { name net } $slow_nets {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isSequential]
                                    || [[[$iterm getInst] getMaster] isBlock]) } {
      lappend sinks [sink_place $iterm]
    }
  }
  set groups [cut_groups $sinks $group_span]
  # A single group still gets a buffer of its own when its driver stands
  # farther than group_span from it: in the second closure run a tree
  # buffer drove nine registers 17 um wide from 43 to 60 um away (206.7 ps
  # at TT on their clock pins).
  if { [llength $groups] < 2 && [llength $sinks] > 0
       && [driver_distance $net [lindex $groups 0]] <= $group_span } {
    incr short
    continue
  }
  foreach group $groups {
    set leaf [odb::dbInst_create $block $clock_buffer clkbuf_eco_$leaf_buffers]
    set leaf_net [odb::dbNet_create $block clknet_eco_$leaf_buffers]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    $leaf setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $leaf setPlacementStatus PLACED
    incr leaf_buffers
  }
}
puts "eco_repair: [dict size $slow_nets] clock nets over [set ::env(ECO_CLOCK_SLEW)] ps, $short of them\
  within [set ::env(ECO_CLOCK_GROUP)] um of their driver and left as they are; $leaf_buffers leaf buffers added"
global_connect
# Slew and capacitance with the routed wires, then setup and hold at both
# corners. The margins were set while the router still rewired most of
# the top after this repair (second closure run: setup +5.1 ps here,
# -40.6 ps at sign-off; hold +8.1 and +0.2 ps; data slew 1 pin at SS and
# 25 at FF over 320 ps after a 10 % margin); the threshold round that
# follows (eco_vt.tcl) takes what is left of setup.
repair_design -slew_margin 20 -cap_margin 20
report_worst_slack -max
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
report_worst_slack -max
with_hold_cells { repair_timing -hold -hold_margin 12 -verbose }
report_worst_slack -max
report_worst_slack -min

# Unchanged cells stay where they are; only new and resized ones move
proc legalise_changed { block masters } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalise_changed $block $masters
check_placement -verbose
global_connect

# -------------------------------------------------------------- rerouting
# Nets whose pins changed or moved lose their wires and are routed again.
# The router starts from every other net's wires and rips up only those
# in its violations. Pin access must wait until the incremental global
# route has ended: it rewrites the access points of every pin, the
# global router then counts every net as changed and destroys its wire
# at -end_incremental, and the detailed router starts over on the whole
# die (repair round of the clean run of 6d9a1be: 38,288 violations in
# the first iteration, 106 minutes).
proc destroy_wire { net } {
  if { [$net getSigType] in {POWER GROUND} } {
    return 0
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && $wire ne "" } {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

proc free_changed_nets { block signatures } {
  set changed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    if { [dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net] } {
      continue
    }
    destroy_wire $net
    incr changed
  }
  return $changed
}
puts "eco_repair: [free_changed_nets $block $signatures] nets whose pins changed or moved"
global_route -end_incremental

# ------------------------------------------------------------ pin access
# A new or moved cell beside an old one can leave a pin of either without
# an access point, and the router then stops on that pin (DRT-1231): the
# first ECO of the second closure run stopped so after 35 minutes, on the
# SI and SE pins of two flops. The access points are computed here, and
# each new, resized or moved cell beside a pin without one is padded by
# two sites and placed again, up to three rounds.
proc touched_cells { block masters places } {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
         || [dict get $places $name] ne [$inst getLocation] } {
      lappend touched $inst
    }
  }
  return $touched
}

# Cells within reach (dbu) of any given cell, in the same row
proc row_neighbours { block cells reach } {
  set bin 2000
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for { set x [expr { [$box xMin] / $bin }] } { $x <= [$box xMax] / $bin } { incr x } {
      dict lappend bins [$box yMin],$x $inst
    }
  }
  set found [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $reach }]
    set x1 [expr { [$box xMax] + $reach }]
    for { set x [expr { $x0 / $bin }] } { $x <= $x1 / $bin } { incr x } {
      if { ![dict exists $bins [$box yMin],$x] } {
        continue
      }
      foreach other [dict get $bins [$box yMin],$x] {
        set other_box [$other getBBox]
        if { [$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 } {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}

proc blocked_pins { cells } {
  set blocked {}
  foreach inst $cells {
    if { [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
        continue
      }
      if { [llength [$iterm getPrefAccessPoints]] == 0 } {
        lappend blocked $iterm
      }
    }
  }
  return $blocked
}

set access_args {}
foreach { variable flag } {
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend access_args $flag $::env($variable)
  }
}

# Pads the touched cells beside the given pins and places them again
proc move_touched_beside { block masters places pins } {
  set touched [touched_cells $block $masters $places]
  set names [dict create]
  foreach inst $touched {
    dict set names [$inst getName] 1
  }
  set movers [dict create]
  foreach iterm $pins {
    foreach other [row_neighbours $block [list [$iterm getInst]] 1000] {
      if { [dict exists $names [$other getName]] } {
        dict set movers [$other getName] $other
      }
    }
  }
  if { [dict size $movers] == 0 } {
    return 0
  }
  foreach inst [dict values $movers] {
    dpl::set_padding_inst $inst 2 2
  }
  legalise_changed $block $masters
  foreach inst [dict values $movers] {
    dpl::set_padding_inst $inst $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  return [dict size $movers]
}

for { set round 0 } { 1 } { incr round } {
  pin_access {*}$access_args
  set touched [touched_cells $block $masters $places]
  set blocked [blocked_pins [row_neighbours $block $touched 1000]]
  puts "eco_repair: pin access round $round: [llength $touched] touched cells,\
    [llength $blocked] pins beside them without an access point"
  if { [llength $blocked] == 0 } {
    break
  }
  if { $round == 3 } {
    error "eco_repair: pins without an access point after three rounds:\
      [lmap iterm [lrange $blocked 0 9] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]"
  }
  global_route -start_incremental
  set moved [move_touched_beside $block $masters $places $blocked]
  puts "eco_repair: $moved cells padded and placed again,\
    [free_changed_nets $block $signatures] nets to route again"
  global_route -end_incremental
}
check_placement -verbose
global_connect

# Nets that the router is to route: those without a wire now, and any
# that the repair removed. route_diff.py reads the list as the nets that
# may differ from the round's input.
proc unrouted_nets { block } {
  set names {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND}
         || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    lappend names [$net getName]
  }
  return $names
}
set routed_nets [dict create]
foreach name [dict keys $signatures] {
  if { [$block findNet $name] eq "NULL" } {
    dict set routed_nets $name 1
  }
}

# The flow's own router settings
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach { variable flag } {
  OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer REPAIR_PDN_VIA_LAYER -repair_pdn_vias
  DETAILED_ROUTE_END_ITERATION -droute_end_iter
} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend route_args $flag $::env($variable)
  }
}

# A pin as the router's log names it. The database keeps the brackets of
# a bus bit escaped in instance names (u_ingress/stage4_seq\[2\]$_DFF_P_),
# and the log prints them so; a name without escapes is tried as well.
# The first repair round of 3ae00d1's layout stopped at such a pin, and
# its lookup, which dropped the escapes, found nothing.
proc logged_pin { block name } {
  foreach candidate [list $name [string map {\\ ""} $name]] {
    set slash [string last / $candidate]
    if { $slash < 1 } {
      continue
    }
    set inst [$block findInst [string range $candidate 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" || $inst eq "" } {
      continue
    }
    set iterm [$inst findITerm [string range $candidate [expr { $slash + 1 }] end]]
    if { $iterm ne "NULL" && $iterm ne "" } {
      return $iterm
    }
  }
  return ""
}

# Should the router still stop on a pin without access point, the pins
# that its log names get their touched neighbours moved as above, the
# nets are routed globally again and the router restarts, twice at most.
set log_file $::env(LOG_DIR)/eco_repair.log
for { set attempt 0 } { 1 } { incr attempt } {
  set unrouted [unrouted_nets $block]
  foreach name $unrouted {
    dict set routed_nets $name 1
  }
  puts "eco_repair: router attempt $attempt on [llength $unrouted] nets"
  if { ![catch { detailed_route {*}$route_args } route_error] } {
    break
  }
  if { $attempt == 2 || ![string match *DRT-1231* $route_error] } {
    error "eco_repair: the router stopped: $route_error"
  }
  set pins {}
  if { [file readable $log_file] } {
    set handle [open $log_file]
    foreach line [split [read $handle] \n] {
      if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name] } {
        set iterm [logged_pin $block $name]
        if { $iterm ne "" } {
          lappend pins $iterm
        }
      }
    }
    close $handle
  }
  if { [llength $pins] == 0 } {
    error "eco_repair: the router stopped on $route_error, and its log names no pin that this script finds"
  }
  global_route -start_incremental
  set moved [move_touched_beside $block $masters $places $pins]
  foreach iterm $pins {
    destroy_wire [$iterm getNet]
  }
  puts "eco_repair: router stopped on [llength $pins] pins without access point, $moved cells moved,\
    [free_changed_nets $block $signatures] nets to route again"
  global_route -end_incremental
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "eco_repair: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect

set output $::env(ECO_RESULTS)
file mkdir $output
set handle [open $output/eco_routed_nets.txt w]
puts $handle [join [lsort [dict keys $routed_nets]] \n]
close $handle
write_db $output/6_1_fill.odb
write_sdc -no_timestamp $output/6_1_fill.sdc
puts "eco_repair: $output/6_1_fill.odb"
