# ------------------------------------------------------------------------
# eco_flavor.tcl
# Threshold flavors of a master with the same size, for the ECO scripts
# ------------------------------------------------------------------------

# The scan flops stand in DONT_USE_CELLS only to keep synthesis and repair
# from placing new ones; a flop already there may change its flavor.
proc allowed { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { $pattern ne "SDF*" && [string match $pattern $name] } {
      return 0
    }
  }
  return 1
}

# The next faster flavor of a master with its size, or "" where none is
proc faster_twin { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavor] } {
    return ""
  }
  set next [dict get {R L L SL} $flavor]
  set twin [[ord::get_db] findMaster $base$next]
  if { $twin eq "NULL" || $twin eq "" || ![allowed [$twin getName]]
       || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    return ""
  }
  return $twin
}

# The next slower flavor of a master with its size, or "" where none is
proc slower_twin { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> base flavor] } {
    return ""
  }
  set next [dict get {SL L L R} $flavor]
  set twin [[ord::get_db] findMaster $base$next]
  if { $twin eq "NULL" || $twin eq "" || ![allowed [$twin getName]]
       || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    return ""
  }
  return $twin
}
