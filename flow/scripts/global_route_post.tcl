# ------------------------------------------------------------------------
# global_route_post.tcl
# Clock balance on the kept global route
# ------------------------------------------------------------------------

# The global router detours a few long clock nets of the lane pool around
# the channels between its macros, and the registers behind them come up
# to 85 ps after their clock's mean (runs/clock_skew_cause.rst). A balance
# made on an earlier route does not carry over, so the tree is corrected
# here on the route that is written, and each change is routed at once.
global dbu fast_delay slow_delay route_delay_index route_leaf_index leaf_of below clock_of \
  macro_pins new_cells route_repeat_index
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fast_delay BUFx4_ASAP7_75t_L
set slow_delay BUFx2_ASAP7_75t_R
set window $::env(CLOCK_ROUTE_WINDOW)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

proc pin_arrival { iterm } {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if { [llength $pin] != 1 } {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || abs($arrival) > 1.0e6 } {
    return ""
  }
  return $arrival
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_tree_cell { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match ICG* $name] }]
}

proc clock_input { inst } {
  if { [is_gate $inst] } {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc percentile { values fraction } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { int(floor(($fraction / 100.0) * ([llength $sorted] - 1))) }]]
}

proc spans { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set half_perimeter [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set routed 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set routed [expr { $routed + max([$box dx], [$box dy]) }]
  }
  return [list $half_perimeter $routed]
}

# ------------------------------------------------------------ tree model
# Every register's clock arrival, gathered by leaf net and summed up for
# each tree cell above it. A tree cell's record holds its clock, the
# earliest and latest register below it, and their count.
proc tree_model { block } {
  set ::leaf_of [dict create]
  set ::below [dict create]
  set ::clock_of [dict create]
  # Clock pins of the SRAMs and of the partition, each with its lead on
  # the registers' mean
  set ::macro_pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set lead $::env(CLOCK_BLOCK_INSERTION)
    if { [string match fake* [[$inst getMaster] getName]] } {
      set lead $::env(CLOCK_MACRO_LEAD)
    }
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if { ![sta::is_clock $pin] || [get_property $pin direction] ne "input" } {
        continue
      }
      set clocks [get_property $pin clocks]
      set arrival [get_property $pin arrival_max_rise]
      if { [llength $clocks] > 0 && $arrival ne "" && abs($arrival) < 1.0e6 } {
        lappend ::macro_pins [list [sta::sta_to_db_pin $pin] $arrival [get_name [lindex $clocks 0]] $lead]
      }
    }
  }

  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] || [is_gate $inst] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if { $arrival eq "" || abs($arrival) > 1.0e6 || [llength $clocks] == 0 } {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict lappend ::leaf_of $net $arrival
    dict set ::clock_of $net $clock

    # Walk up to the clock port, noting the register at every tree cell
    while { 1 } {
      set driver [net_driver $net]
      if { $driver eq "" } {
        break
      }
      set cell [$driver getInst]
      if { ![is_tree_cell $cell] } {
        break
      }
      if { [dict exists $::below $cell] } {
        lassign [dict get $::below $cell] clock earliest latest count
        dict set ::below $cell [list $clock [expr { min($earliest, $arrival) }] \
          [expr { max($latest, $arrival) }] [expr { $count + 1 }]]
      } else {
        dict set ::below $cell [list $clock $arrival $arrival 1]
      }
      set input [clock_input $cell]
      if { $input eq "NULL" || [$input getNet] eq "NULL" } {
        break
      }
      set net [$input getNet]
    }
  }
}

proc tree_depth { inst } {
  set depth 0
  while { 1 } {
    set net [[clock_input $inst] getNet]
    if { $net eq "NULL" } {
      return $depth
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return $depth
    }
    set inst [$driver getInst]
    incr depth
  }
}

proc is_delay { inst } {
  return [expr { [string match *delay* [$inst getName]] \
              && [[$inst getMaster] getName] in [list $::fast_delay $::slow_delay] }]
}

# ------------------------------------------------------------------ moves
# A delay buffer is taken out by handing its loads to its input net.
proc remove_delay { block inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [input_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A delay buffer ahead of a cell's clock input, beside the cell. The
# resizer's insert_buffer starts an incremental route of its own, which
# the router refuses inside the round's, so the buffer is made here.
proc add_delay { block inst master } {
  set input [clock_input $inst]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
    clkbuf_route_delay_$::route_delay_index]
  lappend ::new_cells [$buffer getName]
  set delayed [odb::dbNet_create $block clknet_route_delay_$::route_delay_index]
  incr ::route_delay_index
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $input disconnect
  $input connect $delayed
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# A sink of a detoured net is handed to a tree net of the same clock gate
# whose driver stands near it, at the same level or one above, so that no
# register gets a level more.
proc gate_of { inst } {
  while { 1 } {
    if { [is_gate $inst] } {
      return [$inst getName]
    }
    set net [[clock_input $inst] getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
  }
}

proc is_above { upper inst } {
  while { 1 } {
    if { $inst eq $upper } {
      return 1
    }
    set net [[clock_input $inst] getNet]
    if { $net eq "NULL" } {
      return 0
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return 0
    }
    set inst [$driver getInst]
  }
}

# A detoured leaf net is rebuilt: its registers are cut into groups of at
# most CLOCK_LEAF_SPAN along the longer side, each group gets a copy of the
# leaf buffer at its centre, fed from the leaf buffer's input, and the old
# buffer goes, so that every register keeps its number of levels.
proc rebuild_leaf { block net } {
  set driver [net_driver $net]
  set leaf [$driver getInst]
  set master [$leaf getMaster]
  set input [[clock_input $leaf] getNet]
  set registers {}
  set xs {}
  set ys {}
  foreach iterm [input_loads $net] {
    lassign [$iterm getAvgXY] found x y
    lappend registers [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set span [expr { max($width, $height) }]
  set groups [expr { max(1, int(ceil(double($span) / ($::env(CLOCK_LEAF_SPAN) * $::dbu)))) }]
  set registers [lsort -integer -index $axis $registers]
  set size [expr { int(ceil(double([llength $registers]) / $groups)) }]

  foreach iterm [input_loads $net] {
    $iterm disconnect
  }
  [clock_input $leaf] disconnect
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net

  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $registers [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    if { [llength $members] == 0 } {
      continue
    }
    set buffer [odb::dbInst_create $block $master clkbuf_route_leaf_$::route_leaf_index]
    lappend ::new_cells [$buffer getName]
    set output [odb::dbNet_create $block clknet_route_leaf_$::route_leaf_index]
    incr ::route_leaf_index
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
  }
  return $groups
}

# Every cell on a clock net but the ones named is locked while the
# legaliser runs, so that it moves no register or tree cell and the router
# keeps the clock routes that the rounds were measured on. With every
# other cell locked as well, the new cells were packed into congested rows
# and the incremental route overflowed (GRT-0116).
proc place_only { block names } {
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        break
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------ repeaters
# Clock nets that cross the key RAMs leave drivers that legalisation put
# in the pin channel at a macro's edge, and the router detours them: 38
# tree pins over 60 ps of slew at SS in trial 11, up to 171.9 ps on 198 um
# of guides (runs/clock_skew_cause.rst, section 10). Where
# CLOCK_ROUTE_SLEW is set, a clock net whose loads see more slew than
# that gets a tree buffer halfway to the middle of its loads that stand
# over CLOCK_ROUTE_REPEAT um from the driver, and those loads move to it;
# the legaliser places the buffer, the router routes both nets, and the
# rounds below balance the result. Only nets that drive tree cells alone
# get one: a register moved behind a repeater of a leaf net stayed in the
# late tail that the rounds cannot pull in (trial 14, 97.0 ps of clk
# skew), and nets that feed a macro or the partition keep their feed.
# Far loads on both sides of the driver, along the longer side of their
# box, get a repeater each: one repeater between them left an hclk leaf
# net 150 um wide, with 64.2 ps of slew at its loads (06ba132).
proc repeat_slow_nets { block } {
  set limit $::env(CLOCK_ROUTE_SLEW)
  set reach [expr { $::env(CLOCK_ROUTE_REPEAT) * $::dbu }]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set count 0
  foreach net [sta::find_all_clk_nets] {
    set driver [net_driver $net]
    if { $driver eq "" || [llength [$net getBTerms]] > 0 || ![is_tree_cell [$driver getInst]] } {
      continue
    }
    set worst 0.0
    set feeds_block 0
    foreach iterm [input_loads $net] {
      if { [[[$iterm getInst] getMaster] isBlock] || ![is_tree_cell [$iterm getInst]] } {
        set feeds_block 1
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { [llength $pin] == 1 } {
        set slew [get_property $pin slew_max]
        if { $slew ne "" && $slew > $worst } {
          set worst $slew
        }
      }
    }
    if { $feeds_block || $worst <= $limit } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [input_loads $net] {
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $dx) + abs($y - $dy) > $reach } {
        lappend far $iterm
      }
    }
    if { [llength $far] == 0 } {
      continue
    }

    # Far loads by side of the driver
    set xs {}
    set ys {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set sides [dict create]
    foreach iterm $far x $xs y $ys {
      if { $width >= $height } {
        set side [expr { $x < $dx }]
      } else {
        set side [expr { $y < $dy }]
      }
      dict lappend sides $side [list $iterm $x $y]
    }

    dict for { side loads } $sides {
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr { ($dx + $sum_x / [llength $loads]) / 2 }]
      set y [expr { ($dy + $sum_y / [llength $loads]) / 2 }]
      set buffer [odb::dbInst_create $block $master clkbuf_route_repeat_$::route_repeat_index]
      lappend ::new_cells [$buffer getName]
      set output [odb::dbNet_create $block clknet_route_repeat_$::route_repeat_index]
      incr ::route_repeat_index
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "global_route_post: [$net getName] at [format %.1f $worst] ps, [llength $loads] loads behind      [$buffer getName] at ([format %.1f [expr { $x / double($::dbu) }]], [format %.1f [expr { $y / double($::dbu) }]])"
      incr count
    }
  }
  return $count
}

set ::route_repeat_index 0
if { [info exists ::env(CLOCK_ROUTE_SLEW)] && $::env(CLOCK_ROUTE_SLEW) ne "" } {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set ::new_cells {}
  set repeaters [repeat_slow_nets $block]
  global_connect
  place_only $block $::new_cells
  global_route -end_incremental -allow_congestion
  puts "global_route_post: $repeaters repeaters on clock nets over $::env(CLOCK_ROUTE_SLEW) ps"
}

# ----------------------------------------------------------------- rounds
set ::route_delay_index 0
set delay_of [dict create $fast_delay 15.0 $slow_delay 30.0]
set targets [dict create]
set ::route_leaf_index 0
set removed 0
set moved 0
set rebuilt 0
set handed {}
set added 0
for { set round 0 } { $round <= $::env(CLOCK_ROUTE_ROUNDS) } { incr round } {
  estimate_parasitics -global_routing
  tree_model $block

  # Register arrivals by clock. The first round takes in the registers
  # after a lower percentile, and the target of the rest is then fixed at
  # the top of what is left, so that delays never chase it.
  set by_clock [dict create]
  dict for { net arrivals } $::leaf_of {
    dict lappend by_clock [dict get $::clock_of $net] {*}$arrivals
  }
  set summary {}
  set means [dict create]
  dict for { clock arrivals } $by_clock {
    dict set means $clock [mean $arrivals]
    if { $round == 0 } {
      dict set targets $clock [percentile $arrivals $::env(CLOCK_ROUTE_PERCENTILE)]
    } elseif { $round == 1 } {
      dict set targets $clock [percentile $arrivals $::env(CLOCK_ROUTE_TOP)]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    lappend summary "$clock [llength $arrivals] registers [format %.1f $earliest] to\
      [format %.1f $latest] ps ([format %.1f [expr { $latest - $earliest }]]),\
      target [format %.1f [dict get $targets $clock]]"
  }
  puts "global_route_post: round $round: [join $summary {; }]"
  if { $round == $::env(CLOCK_ROUTE_ROUNDS) } {
    break
  }

  global_route -start_incremental
  set moves 0
  set ::new_cells {}

  # Late subtrees: a delay buffer of the tree stage whose registers all
  # lie after the window's lower edge even without it is taken out. Delays
  # added here stay, or a subtree wider than the window would swing.
  set late {}
  dict for { inst record } $::below {
    lassign $record clock earliest latest count
    set target [dict get $targets $clock]
    if { $latest > $target + $tolerance && [is_delay $inst]
         && ![string match clkbuf_route_delay_* [$inst getName]] } {
      set delay [dict get $delay_of [[$inst getMaster] getName]]
      if { $earliest - $delay > $target - $window } {
        lappend late [list $inst [tree_depth $inst]]
      }
    }
  }
  # The highest buffer of a late chain goes first, once a round
  set taken {}
  foreach entry [lsort -integer -index 1 $late] {
    set inst [lindex $entry 0]
    set skip 0
    foreach upper $taken {
      if { [is_above $upper $inst] || [is_above $inst $upper] } {
        set skip 1
        break
      }
    }
    if { !$skip } {
      lappend taken $inst
    }
  }
  foreach inst $taken {
    remove_delay $block $inst
    incr removed
    incr moves
  }

  # Detoured nets: each late sink is handed to a nearer net of its gate,
  # once at most
  set candidates {}
  set fanout [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [net_driver $net]
    if { $driver eq "" || ![is_tree_cell [$driver getInst]] || [is_delay [$driver getInst]] } {
      continue
    }
    set tree_loads 1
    foreach iterm [input_loads $net] {
      if { ![is_tree_cell [$iterm getInst]] } {
        set tree_loads 0
        break
      }
    }
    if { $tree_loads } {
      lappend candidates $net [$driver getInst] [pin_arrival $driver]
      dict set fanout $net [llength [input_loads $net]]
    }
  }
  foreach { net driver driver_arrival } $candidates {
    lassign [spans $net] half_perimeter routed
    if { $routed < 2.0 * $half_perimeter || $routed - $half_perimeter < 50 * $dbu } {
      continue
    }
    set gate [gate_of $driver]
    foreach sink [input_loads $net] {
      set cell [$sink getInst]
      if { ![dict exists $::below $cell] } {
        continue
      }
      lassign [dict get $::below $cell] clock earliest latest count
      if { $latest < [dict get $targets $clock] + $tolerance || $cell in $handed } {
        continue
      }
      lassign [$sink getAvgXY] found x y
      set best ""
      set best_distance [expr { $::env(CLOCK_ROUTE_REACH) * $dbu }]
      foreach { other other_driver other_arrival } $candidates {
        if { $other eq $net || $other_arrival eq "" || $driver_arrival eq "" } {
          continue
        }
        if { [dict get $fanout $other] >= $::env(CLOCK_TREE_FANOUT) } {
          continue
        }
        if { $other_arrival > $driver_arrival + $tolerance \
             || $other_arrival < $driver_arrival - $::env(CLOCK_ROUTE_LEVEL) } {
          continue
        }
        lassign [[net_driver $other] getAvgXY] found other_x other_y
        set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
        if { $distance >= $best_distance } {
          continue
        }
        if { [gate_of $other_driver] ne $gate || [is_above $cell $other_driver] } {
          continue
        }
        lassign [spans $other] other_half other_routed
        if { $other_routed > 2.0 * $other_half && $other_routed - $other_half > 50 * $dbu } {
          continue
        }
        set best $other
        set best_distance $distance
      }
      if { $best ne "" } {
        puts "global_route_post: [$cell getName] from [$net getName] to [$best getName],\
          [format %.1f [expr { $best_distance / double($dbu) }]] um"
        $sink disconnect
        $sink connect $best
        dict incr fanout $best
        lappend handed $cell
        incr moved
        incr moves
      }
    }
  }

  # Detoured leaf nets with a late register
  set detoured_leaves {}
  dict for { net arrivals } $::leaf_of {
    set driver [net_driver $net]
    if { $driver eq "" || ![is_tree_cell [$driver getInst]] || [is_gate [$driver getInst]]
         || [is_delay [$driver getInst]] || [string match clkbuf_route_leaf_* [[$driver getInst] getName]] } {
      continue
    }
    set target [dict get $targets [dict get $::clock_of $net]]
    if { [tcl::mathfunc::max {*}$arrivals] < $target + $tolerance
         || [llength [input_loads $net]] != [llength $arrivals] } {
      continue
    }
    lassign [spans $net] half_perimeter routed
    if { $routed > 2.0 * $half_perimeter && $routed - $half_perimeter > 50 * $dbu } {
      lappend detoured_leaves $net
    }
  }
  foreach net $detoured_leaves {
    set name [$net getName]
    set groups [rebuild_leaf $block $net]
    puts "global_route_post: $name rebuilt on $groups buffers"
    incr rebuilt
    incr moves
  }

  # Early subtrees get a delay at their highest cell that stays inside the
  # window, so that one buffer serves as many registers as it can. Late
  # moves wait a round before anything is delayed.
  if { $round > 0 } {
    set early {}
    dict for { inst record } $::below {
      lassign $record clock earliest latest count
      set target [dict get $targets $clock]
      if { $earliest < $target - $window } {
        set gap [expr { $target - $latest }]
        set master ""
        if { $gap - [dict get $delay_of $slow_delay] > -$tolerance / 2.0 } {
          set master $slow_delay
        } elseif { $gap - [dict get $delay_of $fast_delay] > -$tolerance / 2.0 } {
          set master $fast_delay
        }
        if { $master ne "" } {
          lappend early [list $inst [tree_depth $inst] $master]
        }
      }
    }
    set taken {}
    foreach entry [lsort -integer -index 1 $early] {
      lassign $entry inst depth master
      set skip 0
      foreach upper $taken {
        if { [is_above $upper $inst] } {
          set skip 1
          break
        }
      }
      if { !$skip } {
        lappend taken $inst
        add_delay $block $inst $master
        incr added
        incr moves
      }
    }
  }

  # SRAM and partition clock pins follow the registers' mean, as at the
  # tree stage, by a delay ahead of their own feed buffer
  if { $round > 0 } {
    foreach entry $::macro_pins {
      lassign $entry iterm arrival clock lead
      set net [$iterm getNet]
      set feed [[net_driver $net] getInst]
      set gap [expr { [dict get $means $clock] - $lead - $arrival }]
      if { $gap < $tolerance || ![is_tree_cell $feed] || [llength [input_loads $net]] != 1 } {
        continue
      }
      set master ""
      if { $gap - [dict get $delay_of $slow_delay] > -$tolerance / 2.0 } {
        set master $slow_delay
      } elseif { $gap - [dict get $delay_of $fast_delay] > -$tolerance / 2.0 } {
        set master $fast_delay
      }
      if { $master ne "" } {
        add_delay $block $feed $master
        incr added
        incr moves
      }
    }
  }

  puts "global_route_post: round $round: $moves moves"
  global_connect
  place_only $block $::new_cells
  global_route -end_incremental -allow_congestion

  # The first round moves late sinks only, so a still first round must not
  # end the balance before the early subtrees are delayed.
  if { $moves == 0 && $round > 0 } {
    set round [expr { $::env(CLOCK_ROUTE_ROUNDS) - 1 }]
  }
}
puts "global_route_post: $removed delay buffers removed, $moved sinks moved, $rebuilt leaves rebuilt,\
  $added delay buffers added"

# Latest leaves and the wire delay of each net above them
set latest_leaves {}
dict for { net arrivals } $::leaf_of {
  lappend latest_leaves [list $net [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $latest_leaves] 0 11] {
  lassign $entry net arrival count
  set path {}
  while { [set driver [net_driver $net]] ne "" } {
    set cell [$driver getInst]
    set wire 0
    foreach iterm [input_loads $net] {
      set load_arrival [pin_arrival $iterm]
      if { $load_arrival ne "" && [pin_arrival $driver] ne "" } {
        set wire [expr { max($wire, $load_arrival - [pin_arrival $driver]) }]
      }
    }
    lappend path "[$net getName] [format %.0f $wire]"
    if { ![is_tree_cell $cell] } {
      break
    }
    set net [[clock_input $cell] getNet]
  }
  puts "global_route_post: late leaf [format %.1f $arrival] ps, $count registers: [join [lrange $path 0 5] {, }]"
}

# ------------------------------------------------------------ constraints
# The port delays count from the mean register arrival, which has moved.
# The edits above leave nets marked for the estimator, and only the
# placement estimate clears those marks; the resizer stops on them
# (EST-0104) unless it runs first.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------- repair
# Setup and hold are repaired again with the stage's margins, since paths
# into the registers that came in lost the skew they were repaired with.
# Only new and resized cells are legalised after it.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing_helper

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $name
  }
}
global_route -start_incremental
global_connect
place_only $block $changed
global_route -end_incremental -allow_congestion
puts "global_route_post: [llength $changed] cells added or resized by the repair"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
