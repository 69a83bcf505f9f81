#-------------------------------------------------------------------------------
# config.mk  Engine partition flow settings
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Design
#-------------------------------------------------------------------------------
CLS_ROOT    ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
CLS_SCRIPTS  = $(CLS_ROOT)/flow/scripts

export PLATFORM        = asap7
export DESIGN_NAME     = cls_engine
export DESIGN_NICKNAME = cls_engine
export VERILOG_FILES  := $(addprefix $(CLS_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLS_ROOT)/designs/cls_engine.json))
export SDC_FILE        = $(CLS_ROOT)/constraints/cls_engine.flow.sdc

# LVT gives the flops and the clock tree. SLVT is for repair only, and RVT is
# read for the clock gate that the RTL instantiates and for the SDC's driver.
export ASAP7_USE_VT    = LVT SLVT RVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeram_256x64.lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Scan
export SCAN_ENABLE_PORT     = scan_en
export SCAN_EXCLUDE_MODULES = cls_sync

#-------------------------------------------------------------------------------
# Synthesis
#-------------------------------------------------------------------------------
export SYNTH_CANONICALIZE_TCL = $(CLS_SCRIPTS)/synth_keep.tcl
export ABC_AREA               = 0

#-------------------------------------------------------------------------------
# Floorplan
#-------------------------------------------------------------------------------
# The outline holds 52% standard-cell utilization outside the macros at the
# finished engine's 3,949 um2 of cells (R23), with 10 x 16.72 x 84 +
# 16.72 x 42 = 14,747 um2 of macros:
#   core area = 3949 / 0.52 + 14747 = 22,341 um2
# Three tiers of 84 um macros need 252 um from the first M4 track above the
# core's edge, which gives 935 rows (252.45 um); the 0.45 um left over holds
# the two 0.192 um gaps between the tiers (engine_macros.tcl). The width is
# what is left, 88.506 um (1,639 sites of 0.054 um). Four 16.72 um columns
# then leave two channels of 10.81 um.
export ENGINE_WIDTH    = 88.506
export ENGINE_HEIGHT   = 252.45

# The die adds four rows above and below the core, so that the outer rails keep
# their vias, and is flush with the core at the sides.
ENGINE_MARGIN          = 1.08
export DIE_AREA       := 0 0 $(ENGINE_WIDTH) $(shell awk 'BEGIN { print $(ENGINE_HEIGHT) + 2 * $(ENGINE_MARGIN) }')
export CORE_AREA      := 0 $(ENGINE_MARGIN) $(ENGINE_WIDTH) $(shell awk 'BEGIN { print $(ENGINE_HEIGHT) + $(ENGINE_MARGIN) }')

export MACRO_PLACEMENT_TCL = $(CLS_SCRIPTS)/engine_macros.tcl
# A 0.5 um halo leaves 7,098 um2 of rows outside the macros, where 1 um left
# 6,631 um2 and put the finished cells at 61% of the rows.
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.5
export MACRO_HALO          = 0.5

export PDN_TCL             = $(CLS_SCRIPTS)/engine_pdn.tcl
export POST_FLOORPLAN_TCL  = $(CLS_SCRIPTS)/scan_replace.tcl

export MAX_ROUTING_LAYER   = M6

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(CLS_SCRIPTS)/engine_pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(CLS_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CLS_SCRIPTS)/supply_connect.tcl

export PLACE_DENSITY       = 0.62
export SCAN_BAND           = 10.8
export GPL_TIMING_DRIVEN   = 1

# Scan chains as clock, input and output
export SCAN_CHAINS         = core_clk scan_in[0] scan_out[0] \
                             core_clk scan_in[1] scan_out[1] \
                             core_clk scan_in[2] scan_out[2] \
                             core_clk scan_in[3] scan_out[3]

#-------------------------------------------------------------------------------
# Clocking
#-------------------------------------------------------------------------------
# Each SRAM's clock pin hangs on a buffer of its own from the nearest ungated
# net of the register tree once it is built (cts_prepare.tcl, cts_finish.tcl).
# The port budgets are read again against the built tree before the one timing
# repair of the stage.
#
# Left to itself the tree builder made the whole tree of BUFx24, and the 69 of
# them that are never gated burnt 1.55 of the 1.92 mW that the engine draws at
# idle, 36 of those in the delay chains that balance the ungated registers
# against the gated branches (resized in engine_clock_balance.tcl). Ten clock
# gates share a leaf, where four did, and no dummy loads are added. The clock
# nets get no non-default rule: with one, global routing read a single gated
# clock net as 200 tracks in a gcell of one and kept hundreds of tracks of
# overflow over the flop tables (R29). CTS_ARGS
# replaces the ORFS settings, so the flow's own arguments are repeated.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
                                -sink_clustering_buffer BUFx4f_ASAP7_75t_L \
                                -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
                                -macro_clustering_size 10 -macro_clustering_max_diameter 40 \
                                -dont_use_dummy_load -apply_ndr none
export PRE_CTS_TCL            = $(CLS_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(CLS_SCRIPTS)/cts_finish.tcl
export CLS_SDC                = $(SDC_FILE)
export CLS_CLOCK_BALANCE_TCL  = $(CLS_SCRIPTS)/engine_clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SRAM taps (cts_finish.tcl), in um and ps: the lead holds the tap buffer's
# delay at the fast corner (about 45 ps) and 25 ps of the macros' 50 ps hold.
export SRAM_TAP_REACH         = 50
export SRAM_TAP_LEAD          = 70

# Clock leaves and port register branches (engine_clock_balance.tcl), in um
# and ps
export CLOCK_LEAF_REACH       = 35
export CLOCK_LEAF_CELL        = BUFx4f_ASAP7_75t_L
export CLOCK_CHAIN_CELL       = BUFx2_ASAP7_75t_L
export CLOCK_CHAIN_REACH      = 10
export PORT_SKEW_TARGET       = 20
export PORT_SKEW_ROUNDS       = 8

# Hold is 4 to 6 ps worse in flat timing than in the engine alone.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

#-------------------------------------------------------------------------------
# Routing
#-------------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = M2
export PRE_GLOBAL_ROUTE_TCL   = $(CLS_SCRIPTS)/route_layers.tcl
export CLS_CLOCK_LEAVES_TCL   = $(CLS_SCRIPTS)/clock_leaves.tcl

#-------------------------------------------------------------------------------
# Finishing
#-------------------------------------------------------------------------------
# The fakeram macros have no layout of their own.
export GDS_ALLOW_EMPTY        = fakeram.*

#-------------------------------------------------------------------------------
# Views
#-------------------------------------------------------------------------------
# The typical view is written for sign-off's typical corner only.
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
