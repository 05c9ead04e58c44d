# ------------------------------------------------------------------------
# eco_prune.tcl
# Removes a clock tree's dummy load and the wire branch that served it
# ------------------------------------------------------------------------

# The tree builder hangs dummy loads (clkload*) on its nets to even out
# their delays. On the third closure run one of them stood 37 um from its
# net's driver, the router reached it through about 150 um of wire, and a
# register on the way saw 62.1 ps at TT against the limit of 60. Without
# its load the branch serves nothing, so it goes with it: the net's wire
# is decoded, every piece that ends in neither a pin nor another piece is
# dropped until none is left, and the rest is written back as it was.
# The load's place is taken by filler cells of its width.

# One piece of wire: seg LAYER X1 Y1 X2 Y2, via LAYER X Y VIA (its bottom
# layer), or rect LAYER X Y DX1 DY1 DX2 DY2 (a patch at a point)
proc prune_decode { wire } {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set points {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT } {
      set layer [$decoder getLayer]
      set points {}
    } elseif { $op == $odb::dbWireDecoder_POINT } {
      set point [$decoder getPoint]
      if { [llength $points] > 0 } {
        lassign [lindex $points end] x1 y1
        lassign $point x2 y2
        if { $x1 != $x2 || $y1 != $y2 } {
          lappend pieces [list seg $layer $x1 $y1 $x2 $y2]
        }
      }
      lappend points $point
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      set via [$decoder getTechVia]
      lassign [lindex $points end] x y
      lappend pieces [list via $layer $x $y $via]
      set layer [$via getTopLayer]
      set points [list [list $x $y]]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      # The decoder returns a patch's size through references, which the
      # Tcl binding does not take; the size is read from the DEF instead
      lassign [lindex $points end] x y
      set node [prune_node $layer $x $y]
      if { ![dict exists $::prune_rects $node] || [llength [dict get $::prune_rects $node]] == 0 } {
        error "eco_prune: no patch at $node in the DEF"
      }
      set rects [dict get $::prune_rects $node]
      lappend pieces [list rect $layer $x $y {*}[lindex $rects 0]]
      dict set ::prune_rects $node [lrange $rects 1 end]
    } elseif { $op in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE] } {
      continue
    } else {
      error "eco_prune: wire opcode $op is not handled"
    }
  }
  return $pieces
}

proc prune_node { layer x y } {
  return "[$layer getName]:$x:$y"
}

# The patches (RECT) of one net in a DEF of the same database, per point
proc prune_def_rects { def name } {
  set ::prune_rects [dict create]
  set start [lindex [split [exec grep -n -m 1 -F -- "    - $name " $def] :] 0]
  if { $start eq "" } {
    error "eco_prune: $name is not in $def"
  }
  set text [exec sed -n "$start,[expr { $start + 2000 }]p" $def]
  foreach line [split $text \n] {
    if { [regexp {NEW (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y a b c d] } {
      dict lappend ::prune_rects "$layer:$x:$y" [list $a $b $c $d]
    }
    if { [string match "*;" [string trim $line]] } {
      break
    }
  }
}

# Drops the pieces that lead to no pin. Terminals are the points of the
# lowest via of each pin that stays on the net.
proc prune_wire { net def } {
  prune_def_rects $def [$net getName]
  set pieces [prune_decode [$net getWire]]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  # Every point of every piece, per layer, so that a segment is split
  # where another piece meets it
  set points [dict create]
  foreach piece $pieces {
    switch [lindex $piece 0] {
      seg {
        lassign $piece - layer x1 y1 x2 y2
        dict lappend points [$layer getName] [list $x1 $y1] [list $x2 $y2]
      }
      via {
        lassign $piece - layer x y via
        dict lappend points [$layer getName] [list $x $y]
        dict lappend points [[$via getTopLayer] getName] [list $x $y]
      }
      rect {
        lassign $piece - layer x y
        dict lappend points [$layer getName] [list $x $y]
      }
    }
  }
  # Edges: part segments and vias, each with the piece it came from
  set edges {}
  set index 0
  foreach piece $pieces {
    switch [lindex $piece 0] {
      seg {
        lassign $piece - layer x1 y1 x2 y2
        set cuts [list [list $x1 $y1] [list $x2 $y2]]
        foreach point [dict get $points [$layer getName]] {
          lassign $point x y
          if { ($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
               || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)) } {
            lappend cuts $point
          }
        }
        set cuts [lsort -unique [lsort -integer -index [expr { $x1 == $x2 ? 1 : 0 }] $cuts]]
        set cuts [lsort -integer -index [expr { $x1 == $x2 ? 1 : 0 }] $cuts]
        for { set i 1 } { $i < [llength $cuts] } { incr i } {
          lassign [lindex $cuts [expr { $i - 1 }]] ax ay
          lassign [lindex $cuts $i] bx by
          lappend edges [list [prune_node $layer $ax $ay] [prune_node $layer $bx $by] $index]
        }
      }
      via {
        lassign $piece - layer x y via
        lappend edges [list [prune_node $layer $x $y] [prune_node [$via getTopLayer] $x $y] $index]
      }
    }
    incr index
  }
  # Terminals: via points on the lowest layer within a remaining pin
  set terminals [dict create]
  foreach piece $pieces {
    if { [lindex $piece 0] ne "via" } {
      continue
    }
    lassign $piece - layer x y
    foreach box $boxes {
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        dict set terminals [prune_node $layer $x $y] 1
      }
    }
  }
  # Leaves that are no terminal lose their edge until none is left
  set alive [lrepeat [llength $edges] 1]
  while { 1 } {
    set degree [dict create]
    set i 0
    foreach edge $edges {
      if { [lindex $alive $i] } {
        dict incr degree [lindex $edge 0]
        dict incr degree [lindex $edge 1]
      }
      incr i
    }
    set dropped 0
    set i 0
    foreach edge $edges {
      if { [lindex $alive $i] } {
        foreach end [lrange $edge 0 1] {
          if { [dict get $degree $end] == 1 && ![dict exists $terminals $end] } {
            lset alive $i 0
            incr dropped
            break
          }
        }
      }
      incr i
    }
    if { $dropped == 0 } {
      break
    }
  }
  set kept_nodes [dict create]
  set i 0
  foreach edge $edges {
    if { [lindex $alive $i] } {
      dict set kept_nodes [lindex $edge 0] 1
      dict set kept_nodes [lindex $edge 1] 1
    }
    incr i
  }
  # Every terminal must still be reached
  dict for { node - } $terminals {
    if { ![dict exists $kept_nodes $node] && [dict size $terminals] > 1 } {
      error "eco_prune: [$net getName] lost the pin at $node"
    }
  }
  # Written back: kept part segments, kept vias, patches at kept points
  set wire [$net getWire]
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set i 0
  set written 0
  foreach edge $edges {
    if { [lindex $alive $i] } {
      set piece [lindex $pieces [lindex $edge 2]]
      if { [lindex $piece 0] eq "seg" } {
        lassign [split [lindex $edge 0] :] - ax ay
        lassign [split [lindex $edge 1] :] - bx by
        $encoder newPath [lindex $piece 1] ROUTED
        $encoder addPoint $ax $ay
        $encoder addPoint $bx $by
      } else {
        lassign $piece - layer x y via
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      incr written
    }
    incr i
  }
  foreach piece $pieces {
    if { [lindex $piece 0] eq "rect" } {
      lassign $piece - layer x y dx1 dy1 dx2 dy2
      if { [dict exists $kept_nodes [prune_node $layer $x $y]] } {
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
  return [list [llength $edges] $written]
}

# Removes a dummy load: its pin leaves the net, the net's wire is pruned,
# and filler cells of the same width take its place
proc prune_load { block name def } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || $inst eq "" } {
    error "eco_prune: no instance $name"
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne "" } {
      error "eco_prune: $name drives a net and is no dummy load"
    }
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne "" } {
      set net [$iterm getNet]
      $iterm disconnect
    }
  }
  if { $net eq "" } {
    error "eco_prune: $name is on no net"
  }
  lassign [prune_wire $net $def] before after
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set width [[$inst getMaster] getWidth]
  odb::dbInst_destroy $inst
  # Widest filler first, from the platform's list of fill cells
  set fillers {}
  foreach cell $::env(FILL_CELLS) {
    set master [[ord::get_db] findMaster $cell]
    if { $master ne "NULL" && $master ne "" } {
      lappend fillers [list [$master getWidth] $master]
    }
  }
  set fillers [lsort -integer -decreasing -index 0 $fillers]
  set count 0
  while { $width > 0 } {
    set placed 0
    foreach filler $fillers {
      lassign $filler size master
      if { $size <= $width } {
        set cell [odb::dbInst_create $block $master ${name}_fill_$count]
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        incr x $size
        incr width -$size
        incr count
        set placed 1
        break
      }
    }
    if { !$placed } {
      error "eco_prune: no filler fits the $width dbu left by $name"
    }
  }
  puts "eco_prune: $name removed from [$net getName], $after of $before wire pieces kept, $count fillers"
}
