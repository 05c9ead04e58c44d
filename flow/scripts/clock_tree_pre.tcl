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
