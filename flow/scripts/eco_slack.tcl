# ------------------------------------------------------------------------
# eco_slack.tcl
# Setup, hold and clock pin slew of a written ECO result, fresh session
# ------------------------------------------------------------------------

# make eco decides from this file whether the repair round follows the
# threshold round. The threshold round's own closing figures come from
# the session that made the swaps, and after flops change flavor they do
# not hold: on the run of 99dd128 that session closed at -357.56 ps of
# setup where sign-off gave +1.2 ps (runs/clean_signoff.rst). This
# session reads the database and extraction that the final report wrote
# and nothing else.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  error "eco_slack: $spef is missing"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Worst slew at a register or macro clock pin, over the corners loaded
set clock_slew 0.0
set clock_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  incr clock_pins
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $clock_slew } {
    set clock_slew $slew
  }
}
if { $clock_pins == 0 } {
  error "eco_slack: no clock pin found"
}
# Data and clock pins over their slew limit (the libraries' and the
# SDC's), over the corners loaded: on the clean run of 6d9a1be the repair
# round's router left one net's loads at 348.7 ps against 320 ps, which no
# figure above showed.
set slew_violations [sta::max_slew_violation_count]
set slew_slack [sta::max_slew_check_slack]
if { ![string is integer -strict $slew_violations] || ![string is double -strict $slew_slack] } {
  error "eco_slack: no slew check ($slew_violations, $slew_slack)"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach { name value } [list setup $setup hold $hold] {
  if { ![string is double -strict $value] } {
    error "eco_slack: no $name slack ($value)"
  }
}

set output $::env(ECO_RESULTS)
file mkdir $output
set handle [open $output/slack.txt w]
puts $handle "setup [format %.2f $setup] hold [format %.2f $hold]\
 clock_slew [format %.2f $clock_slew] clock_limit $::env(ECO_CLOCK_SLEW)\
 slew_violations $slew_violations"
close $handle
puts "eco_slack: setup [format %.2f $setup] ps, hold [format %.2f $hold] ps,\
 worst clock pin slew [format %.2f $clock_slew] ps of $clock_pins pins (limit $::env(ECO_CLOCK_SLEW) ps),\
 $slew_violations pins over their slew limit (worst slack [format %.2f $slew_slack] ps)"
