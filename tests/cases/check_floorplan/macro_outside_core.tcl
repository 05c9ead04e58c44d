# ------------------------------------------------------------------------
# macro_outside_core.tcl
# Placed partition with the payload RAM past the core
# ------------------------------------------------------------------------

# The payload RAM ends on the core's east edge. It is moved 18 nm east,
# still inside the die and on the manufacturing grid.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set payload ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x32" } {
    set payload $inst
  }
}

lassign [$payload getLocation] x y
$payload setPlacementStatus PLACED
$payload setLocation [expr { $x + round(0.018 * $units) }] $y
$payload setPlacementStatus FIRM

write_db $::env(CASE_ODB)
puts "macro_outside_core: [$payload getName] moved 18 nm east in $::env(CASE_ODB)"
