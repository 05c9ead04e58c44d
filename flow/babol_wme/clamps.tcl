# ------------------------------------------------------------------------
# clamps.tcl
# Isolation clamps placed at the partition's output pins
# ------------------------------------------------------------------------

# Each partition output drives exactly one clamp gate. The gate is placed
# in the row beside its pin, just outside the partition, and the gate and
# the pin-to-gate net are kept from repair, so that no buffer on VDD ever
# sits on a net that floats while VDD_WM is off.
set block [ord::get_db_block]
set partition [$block findInst u_edit]
set box [$partition getBBox]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_at { block x y } {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { $y >= [$row_box yMin] && $y < [$row_box yMax]
         && $x >= [$row_box xMin] && $x < [$row_box xMax] } {
      return $row
    }
  }
  return NULL
}

# Nearest row segment west of the partition at a height, or north of it
# at an x; rows stop short of the partition's halo
proc row_beside { block box side position } {
  set best NULL
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { $side eq "west" } {
      set fits [expr { [$row_box xMax] <= [$box xMin] && $position >= [$row_box yMin] && $position < [$row_box yMax] }]
      set better [expr { $best eq "NULL" || [$row_box xMax] > [[$best getBBox] xMax] }]
    } else {
      set fits [expr { [$row_box yMin] >= [$box yMax] && $position >= [$row_box xMin] && $position < [$row_box xMax] }]
      set better [expr { $best eq "NULL" || [$row_box yMin] < [[$best getBBox] yMin] }]
    }
    if { $fits && $better } {
      set best $row
    }
  }
  return $best
}

proc snap { value grid } {
  return [expr { ($value / $grid) * $grid }]
}

# First free slot in a row from x, stepping by one cell and a site
proc free_x { row x width step } {
  global clamp_slots
  set key [$row getName]
  set taken [expr { [dict exists $clamp_slots $key] ? [dict get $clamp_slots $key] : {} }]
  while { 1 } {
    set clear 1
    foreach span $taken {
      lassign $span low high
      if { $x < $high && $low < $x + $width } {
        set clear 0
        break
      }
    }
    if { $clear } {
      dict lappend clamp_slots $key [list $x [expr { $x + $width }]]
      return $x
    }
    set x [expr { $x + $step }]
  }
}

# Taps and end caps already hold their sites
set ::clamp_slots [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK" } {
    lassign [$inst getLocation] x y
    set row [row_at $block $x $y]
    if { $row ne "NULL" } {
      dict lappend ::clamp_slots [$row getName] [list $x [expr { $x + [[$inst getMaster] getWidth] }]]
    }
  }
}
set placed 0
foreach iterm [$partition getITerms] {
  if { ![$iterm isOutputSignal] } {
    continue
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      lappend loads $load
    }
  }
  if { [llength $loads] != 1 || [llength [$net getBTerms]] != 0 } {
    error "partition output [[$iterm getMTerm] getName] has [llength $loads] loads, expected its clamp alone"
  }
  set clamp [[lindex $loads 0] getInst]

  # Pin centre on the partition's outline
  lassign [$iterm getAvgXY] found pin_x pin_y
  if { !$found } {
    error "no pin shape for [[$iterm getMTerm] getName]"
  }
  set width [[$clamp getMaster] getWidth]
  if { $pin_x - [$box xMin] < [$box yMax] - $pin_y } {
    # West edge: the end of the row at the pin's height, stepping west
    set row [row_beside $block $box west $pin_y]
    if { $row eq "NULL" } {
      error "no row beside the pin of [[$iterm getMTerm] getName]"
    }
    set x [snap [expr { [[$row getBBox] xMax] - $width }] $site_width]
    set step [expr { -$site_width }]
  } else {
    # North edge: the first row above the partition, at the pin's x
    set row [row_beside $block $box north $pin_x]
    if { $row eq "NULL" } {
      error "no row beside the pin of [[$iterm getMTerm] getName]"
    }
    set x [snap [expr { $pin_x - $width / 2 }] $site_width]
    set step $site_width
  }
  set x [free_x $row $x $width $step]

  $clamp setOrient [$row getOrient]
  $clamp setLocation $x [[$row getBBox] yMin]
  $clamp setPlacementStatus FIRM
  $clamp setDoNotTouch 1
  $net setDoNotTouch 1
  incr placed
}
puts "clamps: $placed clamp gates placed at the partition's output pins"

# ------------------------------------------------------------ port buffers
# The flow's port buffering skips a port whose driver is kept from repair,
# so a clamp that drives a top-level output (scan_out[18], scan_out[19])
# gets its port buffer here, beside the clamp.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach iterm [$partition getITerms] {
  if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
    continue
  }
  foreach load [[$iterm getNet] getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set clamp [$load getInst]
    foreach output [$clamp getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      set port_net [$output getNet]
      if { [llength [$port_net getBTerms]] == 0 } {
        continue
      }
      set inner [odb::dbNet_create $block [$port_net getName]_clamp]
      set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$port_buffers]
      $clamp setDoNotTouch 0
      $output disconnect
      $output connect $inner
      $clamp setDoNotTouch 1
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $port_net
      $inner setDoNotTouch 1
      lassign [$clamp getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "clamps: [$clamp getName] drives port net [$port_net getName] through [$buffer getName]"
      incr port_buffers
    }
  }
}
global_connect
