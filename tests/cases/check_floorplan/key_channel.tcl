# ------------------------------------------------------------------------
# key_channel.tcl
# Placed top with the key RAM walls 20 um apart
# ------------------------------------------------------------------------

# The eastern key RAM keeps its wall facing west and is moved west until
# the channel between the two walls is 20 um, one wall's width.
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set keys {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" } {
    lappend keys [list [[$inst getBBox] xMin] $inst]
  }
}
set keys [lsort -integer -index 0 $keys]
set west_key [lindex $keys 0 1]
set east_key [lindex $keys end 1]

set x [expr { [[$west_key getBBox] xMax] + 20 * $units }]
set y [[$east_key getBBox] yMin]
$east_key setPlacementStatus PLACED
$east_key setLocation $x $y
$east_key setPlacementStatus FIRM

write_db $::env(CASE_ODB)
puts "key_channel: [$east_key getName] moved to x [expr { $x / double($units) }] in $::env(CASE_ODB)"
