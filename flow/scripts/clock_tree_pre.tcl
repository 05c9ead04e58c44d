# ------------------------------------------------------------------------
# clock_tree_pre.tcl
# Clock wire model and macro clock pins before the tree
# ------------------------------------------------------------------------

# Clock wires run on M5 and above. The platform's clock wire model
# (51 ohm/mm) is set for M2 and would size the tree for twice the real
# resistance.
set_wire_rc -clock -layer M5

# ------------------------------------------------------- macro clock pins
# The tree builder puts macros and hardened blocks on a tree of their
# own, balanced only coarsely against the registers. Each macro clock pin
# is taken off the clock net here and hung on the leaf that clocks its
# nearest register once the tree is built (clock_tree_post.tcl).
# All pins are found before the first is disconnected, since the timer's
# view of the netlist is stale after a change.
set clock_iterms {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if { [llength $pin] == 1 && [get_property $pin is_clock] } {
      lappend clock_iterms $iterm
    }
  }
}

set ::macro_clock_pins {}
foreach iterm $clock_iterms {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach sink [$net getITerms] {
    set sink_inst [$sink getInst]
    set sink_master [$sink_inst getMaster]
    if { [$sink_master isBlock] || ![$sink isInputSignal] } {
      continue
    }
    if { [string match ICG* [$sink_master getName]] || ![$sink_master isSequential] } {
      continue
    }
    lassign [$sink getAvgXY] found x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $sink
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    continue
  }

  lappend ::macro_clock_pins $iterm $nearest
  $iterm disconnect
  puts "clock_tree_pre: [$inst getName]/[[$iterm getMTerm] getName] from [$net getName],\
    register [[$nearest getInst] getName] at\
    [format %.1f [expr { $nearest_distance / 1000.0 }]] um"
}

# ----------------------------------------------------------- tree fanout
# The builder ends its H-tree once a branch serves at most 15 clusters,
# so a branch net of a gated counter clock drove 17 leaf buffers over
# 86 um (closure runs). Its branch limit follows the fanout limit of the
# tree buffer, so CLOCK_TREE_FANOUT is set on the design for the tree
# alone; clock_tree_post.tcl lifts it before repair.
if { [info exists ::env(CLOCK_TREE_FANOUT)] } {
  set_max_fanout $::env(CLOCK_TREE_FANOUT) [current_design]
}

# ------------------------------------------------------------ gate split
# The builder roots the tree of a clock gate at the centre of its
# registers. The registers of the load key gate centre on key RAM 1, so
# its root stood south-west of the macro, and the branch to the registers
# east of it went through the 12 um channel below the macro, which the
# global router detoured (runs/clock_skew_cause.rst). With
# CLOCK_GATE_SPLIT_MATCH set, the registers of each matching gate whose
# centre falls on a macro are parted at the macro's middle, and each part
# again until no centre does. Every part but the largest gets a copy of
# the gate at its centre, on the same clock, enable and test enable.
proc register_centre { registers } {
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    incr sum_x [lindex $register 1]
    incr sum_y [lindex $register 2]
  }
  return [list [expr { $sum_x / [llength $registers] }] [expr { $sum_y / [llength $registers] }]]
}

proc macro_under { boxes x y } {
  foreach box $boxes {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return $box
    }
  }
  return ""
}

if { [info exists ::env(CLOCK_GATE_SPLIT_MATCH)] } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set macro_boxes {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      lappend macro_boxes [$inst getBBox]
    } elseif { [string match ICG* [$master getName]] && [string match $::env(CLOCK_GATE_SPLIT_MATCH) [$inst getName]] } {
      lappend gates $inst
    }
  }

  set copies 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] } {
        lassign [$iterm getAvgXY] found x y
        lappend registers [list $iterm $x $y]
      }
    }
    if { [llength $registers] < 2 } {
      continue
    }

    # Halve each part that centres on a macro
    set open [list $registers]
    set parts {}
    while { [llength $open] > 0 } {
      set part [lindex $open 0]
      set open [lrange $open 1 end]
      set box [macro_under $macro_boxes {*}[register_centre $part]]
      if { $box eq "" } {
        lappend parts $part
        continue
      }
      set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set west {}
      set east {}
      foreach register $part {
        if { [lindex $register 1] > $middle } {
          lappend east $register
        } else {
          lappend west $register
        }
      }
      if { [llength $west] == 0 || [llength $east] == 0 } {
        lappend parts $part
        continue
      }
      lappend open $west $east
    }
    if { [llength $parts] < 2 } {
      continue
    }

    set parts [lsort -decreasing -command { apply { { a b } { expr { [llength $a] - [llength $b] } } } } $parts]
    $gate setLocation {*}[register_centre [lindex $parts 0]]
    foreach part [lrange $parts 1 end] {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$copies]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$net getName]_part$copies]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach register $part {
        set iterm [lindex $register 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [register_centre $part] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      puts "clock_tree_pre: [$copy getName] takes [llength $part] registers of [$net getName] at\
        [format "%.1f %.1f" [expr { double($x) / $units }] [expr { double($y) / $units }]] um"
      incr copies
    }
  }
  detailed_placement
  puts "clock_tree_pre: $copies clock gate copies for registers centred on a macro"
}
