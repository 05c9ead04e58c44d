# ------------------------------------------------------------------------
# clock_tree_post.tcl
# Leaf split, macro clock feeds and repair after the tree
# ------------------------------------------------------------------------

set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# ------------------------------------------------------------- leaf split
# The tree builder clusters the sinks of a clock net only above 200
# sinks. Below that, each H-tree leaf takes up to 15 sinks wherever they
# lie, and leaves of the gated counter clocks spread over 72 um with a
# clock-pin slew of 295 ps (first top run). A leaf whose sinks span more
# than CLOCK_LEAF_SPAN is therefore split along its longer side into
# clusters of that span at most, each on a clone of the leaf buffer fed
# from the same net, so that every register keeps its number of levels.
set leaf_span [expr { int($::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron]) }]

proc leaf_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]] } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || [[[$driver getInst] getMaster] getName] ne [$buffer_master getName] } {
    continue
  }
  set sinks [leaf_sinks $net]
  set leaf 1
  foreach sink $sinks {
    set master [[$sink getInst] getMaster]
    if { [$master getName] eq [$buffer_master getName] } {
      set leaf 0
      break
    }
  }
  if { $leaf && [llength $sinks] > 1 } {
    lappend leaves $net $driver $sinks
  }
}

set split 0
set clones 0
foreach { net driver sinks } $leaves {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_xy $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set span [expr { max($width, $height) }]
  if { $span <= $leaf_span } {
    continue
  }

  # Sinks in order along the longer side, cut into equal groups
  set axis [expr { $width >= $height ? 1 : 2 }]
  set ordered {}
  foreach sink $sinks {
    lappend ordered [list $sink {*}[sink_xy $sink]]
  }
  set ordered [lsort -integer -index $axis $ordered]
  set groups [expr { int(ceil(double($span) / $leaf_span)) }]
  set size [expr { int(ceil(double([llength $ordered]) / $groups)) }]

  set input [[[$driver getInst] findITerm A] getNet]
  for { set group 1 } { $group < $groups } { incr group } {
    set members [lrange $ordered [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    if { [llength $members] == 0 } {
      continue
    }
    set name [$net getName]_split$group
    set clone [odb::dbInst_create $block $buffer_master clkbuf_split_${split}_$group]
    set clone_net [odb::dbNet_create $block $name]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member sink x y
      $sink disconnect
      $sink connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $clone setPlacementStatus PLACED
    incr clones
  }

  # The original buffer moves to the centre of the sinks it keeps
  set kept [lrange $ordered 0 [expr { $size - 1 }]]
  set sum_x 0
  set sum_y 0
  foreach member $kept {
    lassign $member sink x y
    incr sum_x $x
    incr sum_y $y
  }
  [$driver getInst] setLocation [expr { $sum_x / [llength $kept] }] [expr { $sum_y / [llength $kept] }]
  incr split
}
puts "clock_tree_post: $split leaves over $::env(CLOCK_LEAF_SPAN) um split with $clones added buffers"
global_connect

# ------------------------------------------------------ macro clock pins
# Each macro clock pin and the partition's clock pin gets a buffer of its
# own beside the pin, fed from the tree net whose arrival makes the pin's
# clock arrive CLOCK_MACRO_LEAD (SRAMs) or the partition's own insertion
# delay (CLOCK_BLOCK_INSERTION) before the mean register arrival. On a
# leaf, a 25 fF SRAM clock pin arrived 40 to 65 ps after the registers
# (partition, first routed run).
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

proc pin_arrival { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || abs($arrival) > 1.0e6 } {
    return ""
  }
  return $arrival
}

# Mean register arrival at the clock of the macro's nearest register
proc mean_register_arrival { clock } {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [string match ICG* [get_property $cell ref_name]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && abs($arrival) < 1.0e6 } {
      lappend arrivals $arrival
    }
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Nets from the register's leaf up to the clock root, with the arrival at
# each net's driver output. Nets below a clock gate are dropped, so that
# a macro never hangs on a gated clock.
proc nets_above { net } {
  set chain {}
  while { $net ne "NULL" && $net ne "" } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set chain {}
      set input [$inst findITerm CLK]
    } else {
      set arrival [pin_arrival [$inst getName]/[[$driver getMTerm] getName]]
      if { $arrival ne "" } {
        lappend chain $net $arrival
      }
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

set buffer_delay $::env(CLOCK_BUFFER_DELAY)
set mean_arrival [mean_register_arrival [get_clocks clk]]
puts "clock_tree_post: mean clk register arrival [format %.1f $mean_arrival] ps"

set index 0
foreach { iterm register } $::macro_clock_pins {
  set is_block [expr { ![string match fake* [[[$iterm getInst] getMaster] getName]] }]
  set lead [expr { $is_block ? $::env(CLOCK_BLOCK_INSERTION) : $::env(CLOCK_MACRO_LEAD) }]
  set target [expr { $mean_arrival - $lead - $buffer_delay }]

  set trunk [$register getNet]
  set best_error ""
  foreach { net arrival } [nets_above $trunk] {
    set error [expr { abs($arrival - $target) }]
    if { $best_error eq "" || $error < $best_error } {
      set best_error $error
      set trunk $net
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, outside the nearest macro edge; legalised below
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set gap 2000
  set edges [list \
    [expr { $x - [$box xMin] }] [list [expr { [$box xMin] - $gap - [$buffer_master getWidth] }] $y] \
    [expr { [$box xMax] - $x }] [list [expr { [$box xMax] + $gap }] $y] \
    [expr { $y - [$box yMin] }] [list $x [expr { [$box yMin] - $gap - [$buffer_master getHeight] }]] \
    [expr { [$box yMax] - $y }] [list $x [expr { [$box yMax] + $gap }]]]
  set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  $buffer setLocation {*}$nearest
  $buffer setPlacementStatus PLACED
  puts "clock_tree_post: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on\
    clkbuf_macro_$index from [$trunk getName], target [format %.1f $target] ps,\
    off by [format %.1f $best_error] ps"
  incr index
}
global_connect

# ------------------------------------------------------------ constraints
# The port delays count from the mean arrival at the registers, which is
# known only now.
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew

# ----------------------------------------------------------------- repair
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
