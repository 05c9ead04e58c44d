# ------------------------------------------------------------------------
# stages.mk
# Stage reruns when its own hooks or constraints change
# ------------------------------------------------------------------------

# Included at the end of each level's config.mk, once the hooks are set.
# The flow itself tracks only its netlists and databases.
CONSTRAINT_FILES = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL)
$(RESULTS_DIR)/1_2_yosys.v:            $(SYNTH_SCRIPT)
$(RESULTS_DIR)/1_synth.odb:             $(CONSTRAINT_FILES)
$(RESULTS_DIR)/2_1_floorplan.odb:       $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) \
                                        $(FLOW_SCRIPTS)/outline_util.tcl $(FLOW_SCRIPTS)/scan_util.tcl \
                                        $(FLOW_SCRIPTS)/bumps.tcl
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL) $(FLOW_SCRIPTS)/macro_util.tcl
$(RESULTS_DIR)/2_4_floorplan_pdn.odb:   $(PDN_TCL) $(POST_PDN_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(RESULTS_DIR)/3_2_place_iop.odb:       $(PRE_IO_PLACEMENT_TCL) $(FLOW_SCRIPTS)/pin_util.tcl
$(RESULTS_DIR)/3_3_place_gp.odb:        $(POST_GLOBAL_PLACE_TCL)
$(RESULTS_DIR)/3_4_place_resized.odb:   $(POST_RESIZE_TCL)
$(RESULTS_DIR)/3_5_place_dp.odb:        $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb:             $(PRE_CTS_TCL) $(POST_CTS_TCL)
$(RESULTS_DIR)/5_1_grt.odb:             $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)

# The partition's views are inputs of every stage of the top that times
# or places it. make abstract copies a view into place only when its
# content changes, so the top is redone from synthesis (pin stub) or from
# the floorplan (timing views and LEF) exactly then. Empty for the
# partition itself.
$(RESULTS_DIR)/1_2_yosys.v:       $(PARTITION_STUB_LIBS)
$(RESULTS_DIR)/2_1_floorplan.odb: $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS)

