# ------------------------------------------------------------------------
# key_wall_direction.tcl
# Placed top with the eastern key RAM's wall facing east
# ------------------------------------------------------------------------

# The eastern fakeram7_64x256 faces west (R0). It is mirrored to MY on its
# own outline, so that both key walls face east.
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]

set keys {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" } {
    lappend keys [list [[$inst getBBox] xMin] $inst]
  }
}
set east_key [lindex [lsort -integer -index 0 $keys] end 1]

set box [$east_key getBBox]
set x [$box xMin]
set y [$box yMin]
$east_key setPlacementStatus PLACED
$east_key setLocationOrient MY
$east_key setLocation $x $y
$east_key setPlacementStatus FIRM

write_db $::env(CASE_ODB)
puts "key_wall_direction: [$east_key getName] set to [$east_key getOrient] in $::env(CASE_ODB)"
