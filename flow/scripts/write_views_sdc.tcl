# ------------------------------------------------------------------------
# write_views_sdc.tcl
# One mode's constraints, resolved by the timer
# ------------------------------------------------------------------------

# One mode a session: constraints read into a session that already holds
# another mode are merged with it, not replaced.
set mode   $::env(VIEWS_MODE)
set output [file normalize $::env(VIEWS_SDC)]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The database has its clock tree, so the clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)/$mode.sdc
write_sdc -no_timestamp $output
puts "views: $output"
