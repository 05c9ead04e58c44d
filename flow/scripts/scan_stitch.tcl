# ------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_util.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------- chain ports
# SCAN_CHAINS lists clock ports with a chain count each (clk:16 hclk:2).
# Chain n runs from scan_in[n] to scan_out[n], in the order listed.
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] port count
  if { $count eq "" } {
    set count 1
  }
  for { set n 0 } { $n < $count } { incr n } {
    lappend chains $port
  }
}

proc chain_port { block name direction } {
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" } {
    return $bterm
  }
  if { ![info exists ::env(SCAN_CREATE_PORTS)] || !$::env(SCAN_CREATE_PORTS) } {
    error "no port $name for a scan chain"
  }
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  return $bterm
}

# ------------------------------------------------------- flops by domain
set flops_by_clock [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop [$inst getMaster]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan flop [$inst getName] is not placed"
  }
  set port [clock_source_port [$inst findITerm CLK]]
  if { $port eq "" } {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend flops_by_clock $port $inst
}
if { [llength $unclocked] > 0 } {
  error "scan flops without a clock port: [lrange $unclocked 0 9]"
}
foreach port [dict keys $flops_by_clock] {
  if { [lsearch -exact $chains $port] < 0 } {
    error "[llength [dict get $flops_by_clock $port]] scan flops on $port, which has no chain"
  }
}

# ------------------------------------------------------- synchronizers
# A synchronizer's first stage is moved to sit right before its second
# stage, so that its output feeds nothing outside the synchronizer and no
# chain ends on it.
set sync_paths [module_instance_paths $::env(RESULTS_DIR)/1_2_yosys.v \
                  $::env(DESIGN_NAME) $::env(SCAN_SYNC_MODULES)]
set sync_flops {}
foreach inst [$block getInsts] {
  if { [is_scan_flop [$inst getMaster]] && [inside_paths $inst $sync_paths] ne "" } {
    lappend sync_flops $inst
  }
}
set first_stages {}
foreach inst $sync_flops {
  if { [sync_first_stage $inst $sync_paths] } {
    lappend first_stages [$inst getName]
  }
}

# The second stage is the flop of the same instance that the first feeds
set first_stage_of [dict create]
foreach inst $sync_flops {
  set path [inside_paths $inst $sync_paths]
  foreach register [cone_registers [[$inst findITerm D] getNet] $path] {
    if { [lsearch -exact $first_stages [$register getName]] >= 0 } {
      dict set first_stage_of [$inst getName] $register
    }
  }
}
set unpaired [expr { [llength $first_stages] - [dict size $first_stage_of] }]
puts "scan_stitch: [llength $first_stages] synchronizer first stages kept in front of their second stages"
if { $unpaired != 0 } {
  error "$unpaired synchronizer first stages have no second stage to stand before"
}

# ------------------------------------------------------------- ordering
# Each domain's flops are cut into vertical stripes of equal count, one a
# chain. A chain runs north through the west half of its stripe and back
# south through the east half, so both ends sit at the south edge with the
# scan ports.
proc inst_x { inst } { return [lindex [$inst getLocation] 0] }
proc inst_y { inst } { return [lindex [$inst getLocation] 1] }
proc by_x { a b } { expr { [inst_x $a] - [inst_x $b] } }
proc by_y { a b } { expr { [inst_y $a] - [inst_y $b] } }

proc split_even { items parts } {
  set groups {}
  set total [llength $items]
  for { set n 0 } { $n < $parts } { incr n } {
    set first [expr { $n * $total / $parts }]
    set last  [expr { ($n + 1) * $total / $parts - 1 }]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

# Along each half stripe the flops are taken in windows of SCAN_GATE_WINDOW
# um, and inside a window grouped by their nearest clock gate, the gate
# that ended the last window first. A link between two gates crosses two
# subtrees of the clock, whose skew the shift path must cover with hold
# buffers: in the route stage of trial 8 (runs/clock_skew_cause.rst),
# 1,139 of 7,729 shift links joined two gates and carried 1,725 hold
# buffers, against 1,853 on the other 6,590. In those places, windows of
# 10 um cut such links from 1,431 to 443 for 4 % more shift wire. 0 keeps
# the plain order.
proc group_by_gate { ordered window } {
  if { $window <= 0 } {
    return $ordered
  }
  set result {}
  set last ""
  set count [llength $ordered]
  set index 0
  while { $index < $count } {
    set key [expr { [inst_y [lindex $ordered $index]] / $window }]
    set gates {}
    set members [dict create]
    while { $index < $count && [inst_y [lindex $ordered $index]] / $window == $key } {
      set inst [lindex $ordered $index]
      set gate [nearest_clock_gate [$inst findITerm CLK]]
      if { ![dict exists $members $gate] } {
        lappend gates $gate
      }
      dict lappend members $gate $inst
      incr index
    }
    set first [lsearch -exact $gates $last]
    if { $first > 0 } {
      set gates [linsert [lreplace $gates $first $first] 0 $last]
    }
    foreach gate $gates {
      set result [concat $result [dict get $members $gate]]
    }
    set last [lindex $gates end]
  }
  return $result
}
set gate_window 0
if { [info exists ::env(SCAN_GATE_WINDOW)] } {
  set gate_window [expr { int($::env(SCAN_GATE_WINDOW) * [$block getDbUnitsPerMicron]) }]
}

set order_of_chain [dict create]
foreach port [lsort -unique $chains] {
  set chain_numbers [lsearch -all -exact $chains $port]
  set flops {}
  foreach inst [dict get $flops_by_clock $port] {
    if { [lsearch -exact $first_stages [$inst getName]] < 0 } {
      lappend flops $inst
    }
  }
  set stripes [split_even [lsort -command by_x $flops] [llength $chain_numbers]]
  foreach number $chain_numbers stripe $stripes {
    lassign [split_even $stripe 2] west east
    dict set order_of_chain $number [concat \
      [group_by_gate [lsort -command by_y $west] $gate_window] \
      [group_by_gate [lsort -decreasing -command by_y $east] $gate_window]]
  }
}

foreach follower [dict keys $first_stage_of] {
  set first [dict get $first_stage_of $follower]
  dict for {number order} $order_of_chain {
    set index [lsearch -exact $order [$block findInst $follower]]
    if { $index >= 0 } {
      dict set order_of_chain $number [linsert $order $index $first]
    }
  }
}

# ------------------------------------------------------------ stitching
proc output_net { block inst } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

# A scan output that the RTL ties low loses its tie cell.
proc drive_output_port { bterm net } {
  set old [$bterm getNet]
  if { $old ne "NULL" && $old ne $net } {
    $bterm disconnect
    set driver [net_driver $old]
    if { $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]
         && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach number [lsort -integer [dict keys $order_of_chain]] {
  set order [dict get $order_of_chain $number]
  set length [llength $order]
  if { $length == 0 } {
    error "scan chain $number on [lindex $chains $number] has no flops"
  }
  if { $length > $::env(SCAN_MAX_LENGTH) } {
    error "scan chain $number holds $length flops, over $::env(SCAN_MAX_LENGTH)"
  }

  set scan_in  [chain_port $block "scan_in\[$number\]" INPUT]
  set scan_out [chain_port $block "scan_out\[$number\]" OUTPUT]
  set previous [$scan_in getNet]
  set previous_gate ""
  set gate_changes 0
  foreach inst $order {
    set gate [nearest_clock_gate [$inst findITerm CLK]]
    if { $previous_gate ne "" && $gate ne [lindex $previous_gate 0] } {
      incr gate_changes
    }
    set previous_gate [list $gate]
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst]
  }
  drive_output_port $scan_out $previous

  puts $report "chain $number clock [lindex $chains $number] length $length inversions $length"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan_stitch: chain $number on [lindex $chains $number], $length flops, $gate_changes links between clock gates"
}
close $report
