# ------------------------------------------------------------------------
# config.mk
# Babol-WME top level on VDD
# ------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = babol_wme
export DESIGN_NICKNAME = babol_wme
LEVEL_DIR              = $(PROJECT_ROOT)/flow/babol_wme
PARTITION_VIEWS        = $(PROJECT_ROOT)/build/flow/wme_edit/abstract

# ---------------------------------------------------------------- synthesis
# Every module but the partition's own: wme_edit is the hardened partition,
# and its views stand for it here.
PARTITION_RTL        = wme_edit.sv wme_sram_record.sv wme_sram_payload.sv
export VERILOG_FILES = $(filter-out $(addprefix $(RTL_DIR)/,$(PARTITION_RTL)), \
                         $(sort $(wildcard $(RTL_DIR)/*.sv)))
export FLOW_SDC      = $(PROJECT_ROOT)/constraints/babol_wme/flow.sdc
export SDC_FILE      = $(FLOW_SCRIPTS)/flow_sdc.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000

export MACRO_MASTERS       = fakeram7_64x256 fakeram_256x64 fakeregfile_64x64
export PARTITION_LEFS      = $(PARTITION_VIEWS)/wme_edit.lef
export PARTITION_SLOW_LIBS = $(PARTITION_VIEWS)/wme_edit_slow.lib
export PARTITION_FAST_LIBS = $(PARTITION_VIEWS)/wme_edit_fast.lib
export PARTITION_STUB_LIBS = $(LEVEL_DIR)/wme_edit_pins.lib
export GDS_ALLOW_EMPTY     = fake.*
export ADDITIONAL_GDS      = $(PROJECT_ROOT)/build/flow/wme_edit/results/6_final.gds

# ---------------------------------------------------------------- floorplan
# The outline is sized from this level's cells, its macros and the whole
# partition outline at 54 %, 1.6 times as wide as high.
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/pdn_partition.tcl

export TOP_UTILIZATION  = 54
export TOP_ASPECT       = 1.6
export KEY_WALL_CHANNEL = 40
export MACRO_CHANNEL    = 12
export HEAD_CHANNEL     = 24
export MACRO_GAP        = 4
export INPUT_WINDOW     = 24
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# --------------------------------------------------------------------- scan
# clk chains on scan_in[15:0], hclk chains on scan_in[17:16]; the
# partition's own chains come through scan_in[19:18] in the RTL.
export SCAN_CHAINS = clk:16 hclk:2
# Flops along a chain are grouped by clock gate in windows of this many
# um, so that fewer shift links cross between gated subtrees
# (scan_stitch.tcl); 0 keeps the plain order.
export SCAN_GATE_WINDOW ?= 0
# With SCAN_RESTITCH = leaf the chains are stitched again after the clock
# tree, a leaf net at a time (scan_stitch.tcl, clock_tree_post.tcl).
export SCAN_RESTITCH ?= leaf

# ---------------------------------------------------------------- placement
export PLACE_DENSITY                 = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(LEVEL_DIR)/clamps.tcl
export PRE_IO_PLACEMENT_TCL          = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ------------------------------------------------------------- clock tree
# With the builder's own clusters (up to 30 sinks over 50 um) the free
# registers of the first run spread over 62 ps and hclk over 100 ps at SS,
# much of it in the leaf wires on the lower layers, so clusters are kept
# small. The leaves are balanced by delay after the tree. A leaf over
# CLOCK_LEAF_SPAN is split onto clones below its own buffer
# (CLOCK_SPLIT_FEED = leaf): clones fed from the net above took 200 ps
# on that net's routed wire (closure run).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 20 \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
                  -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr half
export CLOCK_LEAF_SPAN  = 30
export CLOCK_SPLIT_FEED = leaf

# The builder's H-tree ended at 15 clusters a branch, and a branch of a
# gated lane pool clock drove 17 leaf buffers over 86 um. Its clock gates
# were fed in groups of four over up to 125 um, above. Both limits are
# lowered, the clock ports drive the root buffers through a buffer every
# CLOCK_ROOT_STEP um, and each macro feed hangs on a tap buffer of its
# own (runs/clock_skew_cause.rst).
export CLOCK_TREE_FANOUT = 8
export CLOCK_ROOT_STEP   = 60
export CLOCK_MACRO_TAP   = 1

# With CLOCK_RECENTRE set, a tree buffer farther than that many um from
# the centre of its loads moves there after the tree, from the leaves up
# (clock_tree_post.tcl), up to CLOCK_RECENTRE_LEVELS levels above the
# registers: the builder left lane counter leaf buffers 23 to 80 um from
# their registers. 0 leaves the builder's places. Leaves only: with every
# level moved, the tree stage's clk leaves spread from 492.7 to 546.7 ps
# against 416.3 to 452.1 (runs/clock_skew_cause.rst, trial 8).
export CLOCK_RECENTRE        ?= 15
export CLOCK_RECENTRE_LEVELS ?= 1

# The feeds of the macro clock pins took 76 to 111 ps from their tree net
# to the pin at this level (tree stage, slow corner, placement wires), and
# the tap buffer adds one stage, so they start 150 ps early and are
# delayed up to their target.
export CLOCK_MACRO_HEADROOM = 150

# Port budgets follow the register nearest the mean clock arrival; it is
# picked again with the global router's wires before that stage's repair.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl

# With CLOCK_ROUTE_BALANCE = 1 the tree is balanced again on the kept
# global route, where the detoured lane pool nets first show
# (runs/clock_skew_cause.rst, trial 6). The registers after the
# CLOCK_ROUTE_PERCENTILE arrival of their clock are brought in first: a
# late sink of a detoured net may move to a net of its gate up to
# CLOCK_ROUTE_LEVEL ps earlier, whose driver is within CLOCK_ROUTE_REACH
# um. The rest are then delayed into CLOCK_ROUTE_WINDOW ps below the
# CLOCK_ROUTE_TOP arrival, in up to CLOCK_ROUTE_ROUNDS rounds. It is on
# in the recipe from the fifth tree on; the fourth tree (the clean run of
# runs/clean_signoff.rst) ran without it.
CLOCK_ROUTE_BALANCE ?= 1
ifeq ($(CLOCK_ROUTE_BALANCE),1)
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route_post.tcl
endif
export CLOCK_ROUTE_ROUNDS     = 8
export CLOCK_ROUTE_WINDOW     = 36
export CLOCK_ROUTE_PERCENTILE = 97
export CLOCK_ROUTE_TOP        = 99.5
export CLOCK_ROUTE_LEVEL      = 40
export CLOCK_ROUTE_REACH      = 40
# Before the rounds, a clock net over CLOCK_ROUTE_SLEW ps of slew on the
# kept route gets a tree buffer halfway to its loads beyond
# CLOCK_ROUTE_REPEAT um (global_route_post.tcl).
export CLOCK_ROUTE_SLEW      ?= 50
export CLOCK_ROUTE_REPEAT    ?= 20

# --------------------------------------------------------------------- hold
# Hold repair may use the kit's RVT delay cells (hold_cells.tcl): with
# BUFx2 alone, 3,578 of trial 8's 4,730 hold buffers at global route stood
# on shift links (runs/clock_balance.rst).
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                           HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ------------------------------------------------------------------- repair
# Setup lost 35 ps from the tree's repair to the routed database in the
# first run, so repair works to a margin. Slew and capacitance are
# repaired with margins for the wires that placement underestimates.
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# ------------------------------------------------------------------ ECO
# After routing, a clock net whose register clock pins see over
# ECO_CLOCK_SLEW ps at the slow corner is cut into groups of at most
# ECO_CLOCK_GROUP um, each behind a buffer of its own (eco_repair.tcl).
# The sign-off limit is 60 ps at the typical corner, which is faster.
export ECO_CLOCK_SLEW  = 60
export ECO_CLOCK_GROUP = 20
# Setup margin (ps) of the threshold round that follows on the rerouted
# result (eco_vt.tcl), against the flow's extraction of its wires.
export ECO_VT_MARGIN   = 10
# Hold margin (ps) of that round, with both corners loaded in one session,
# which reads hold more pessimistically than sign-off does corner by corner
export ECO_VT_HOLD_MARGIN = 3
# Register clock skew (ps, slow corner) that the balance swaps aim at
# (eco_balance.tcl). The clock report's budget is 50 ps; it reads each
# mode and corner in a session of its own, with the mode's case analysis,
# so the aim leaves 5 ps.
export ECO_BALANCE_SKEW = 45

include $(PROJECT_ROOT)/flow/stages.mk

# The partition's timing views are first used by the clock tree's repair
$(RESULTS_DIR)/4_1_cts.odb: $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS)
