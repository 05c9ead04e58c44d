# ------------------------------------------------------------------------
# synth.tcl
# Flow synthesis with scan flops in the netlist
# ------------------------------------------------------------------------

# ---------------------------------------------------------- register names
# The stock script maps the flops itself, so its dfflibmap is wrapped for
# the length of the script. Every net is split to bits first and each flop
# without a name of its own is named after its Q wire, so that the netlist
# keeps the RTL register name of every bit. The pass rename is called
# through yosys because Tcl's own rename shadows it.
proc dfflibmap {args} {
  yosys splitnets
  yosys rename -wire t:*DFF*
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl

rename dfflibmap {}

# ------------------------------------------------------------ scan flops
# Every plain flop becomes its scan twin here, before the constraints are
# first read, so that constraints naming registers keep their objects.
# The twins drive QN as the plain flops do; SE and SI stay open until the
# floorplan connects scan_en and the chains are stitched.
foreach vt {L R SL} {
  foreach drive {1 2 3} {
    chtype -map DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
    chtype -map DFFLQNx${drive}_ASAP7_75t_$vt SDFLx${drive}_ASAP7_75t_$vt
  }
}
tee -o $::env(REPORTS_DIR)/synth_scan_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
