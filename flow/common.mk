# ------------------------------------------------------------------------
# common.mk
# Flow settings shared by every level
# ------------------------------------------------------------------------

export PLATFORM      = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts
export RTL_DIR       = $(PROJECT_ROOT)/rtl

# ---------------------------------------------------------------- synthesis
# The slow corner sets the netlist. LVT comes first so that flops and clock
# buffers are LVT; SLVT is kept from ABC (the Makefile's SYNTH_DONT_USE) and
# left to repair. Small modules fold into their parents above the keep size.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_OPT_HIER          = 1
export SYNTH_ARGS              = -noabc -nordff
export ADDER_MAP_FILE          =
export ABC_AREA               ?= 0
export SYNTH_CANONICALIZE_TCL  = $(FLOW_SCRIPTS)/synth_canonicalize.tcl
export SYNTH_SCRIPT            = $(FLOW_SCRIPTS)/synth.tcl

# ------------------------------------------------------------------ corners
# Repair sees both corners. The macros have a typical view only, so the
# same file stands for them at both corners (derated 10 % in the SDC).
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PARTITION_FAST_LIBS)
# The typical view is written for the partition's abstract only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(PARTITION_STUB_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(PARTITION_LEFS)

MACRO_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ------------------------------------------------------------------- layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# --------------------------------------------------------------------- scan
# Plain flops become their scan twins at the end of synthesis; the floorplan
# connects their scan enables and the chains are stitched by location after
# the first placement.
export SCAN_ENABLE_PORT  = scan_en
export SCAN_MAX_LENGTH   = 600
export SCAN_SYNC_MODULES = wme_sync

# ------------------------------------------------------------------- repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15
export TNS_END_PERCENT    = 100

# ---------------------------------------------------------------- placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/supply_connect.tcl

# -------------------------------------------------------------- clock tree
# The tree is built with the clock wire model of M5, the macros' clock
# pins are moved onto the register tree, and the constraints are read
# again with the tree's latencies before timing repair.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_tree_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_L -apply_ndr half

# Leaves over CLOCK_LEAF_SPAN are split after the tree. Macro clock pins
# arrive CLOCK_MACRO_LEAD before the target leaf arrival, a hardened
# block's pin by its own insertion delay; their buffers start from a tree
# net CLOCK_MACRO_HEADROOM early and are delayed up to it. All in um and ps.
export CLOCK_LEAF_SPAN       = 45
export CLOCK_MACRO_LEAD      = 20
export CLOCK_MACRO_HEADROOM  = 60
export CLOCK_BLOCK_INSERTION = 115

# Early leaves and clock gates are delayed towards the CLOCK_BALANCE_PERCENTILE
# leaf arrival of their clock in up to CLOCK_BALANCE_ROUNDS rounds, until
# each is within CLOCK_BALANCE_TOLERANCE (ps); macro feeds follow.
export CLOCK_BALANCE_ROUNDS     = 5
export CLOCK_BALANCE_TOLERANCE  = 8
export CLOCK_BALANCE_PERCENTILE = 98

# ------------------------------------------------------------------ routing
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------- finish
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl

# -------------------------------------------------------------------- bumps
# The package's bump array in top-level coordinates (um): sites at
# OFFSET + PITCH * i, OFFSET + PITCH * j, VDD on even columns and VSS on odd
# ones. PAD is the side of a bump's landing pad on the top metal.
export BUMP_PITCH  = 40
export BUMP_OFFSET = 20
export BUMP_PAD    = 16

# Every outline keeps its pads PAD_MARGIN inside the core, and the core
# CORE_INSET inside the die.
export PAD_MARGIN  = 2
export CORE_INSET  = 1.08
