# ------------------------------------------------------------------------
# eco_apply.tcl
# Threshold swaps made on a fresh copy of the routed top
# ------------------------------------------------------------------------

# Only the database is read here: no timer, resizer or global router, so
# a swap touches nothing but the instance's master.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set output $::env(ECO_RESULTS)

proc wire_count { block } {
  set count 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      incr count
    }
  }
  return $count
}
set wires_before [wire_count $block]

# The list's name: swaps (the threshold round, with prune.txt) or skew
# (eco_skew.tcl), one swap a line
set list swaps
if { [info exists ::env(ECO_LIST)] && $::env(ECO_LIST) ne "" } {
  set list $::env(ECO_LIST)
}
set swaps [open $output/$list.txt]
set count 0
while { [gets $swaps line] >= 0 } {
  # Split on the space, not as a Tcl list: names carry escaped brackets
  lassign [split [string trim $line] " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    error "eco_apply: no instance $name or master $master_name"
  }
  set old [$inst getMaster]
  if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
    error "eco_apply: $name would change its footprint ([$old getName] to $master_name)"
  }
  $inst swapMaster $master
  incr count
}
close $swaps

# Dummy loads that the threshold round named lose their pin and the wire
# branch that served it (eco_prune.tcl), from a list of names one a line
source $::env(FLOW_SCRIPTS)/eco_prune.tcl
set pruned 0
if { $list eq "swaps" && [file exists $output/prune.txt] } {
  set handle [open $output/prune.txt]
  while { [gets $handle name] >= 0 } {
    set name [string trim $name]
    if { $name ne "" } {
      prune_load $block $name $::env(RESULTS_DIR)/6_final.def
      incr pruned
    }
  }
  close $handle
}

# ------------------------------------------------------------------ check
set wires_after [wire_count $block]
if { $wires_after != $wires_before } {
  error "eco_apply: $wires_before wired nets before the swaps, $wires_after after"
}
puts "eco_apply: $count swaps made, $pruned dummy loads removed, $wires_after wired nets kept"

write_db $output/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $output/6_1_fill.sdc
