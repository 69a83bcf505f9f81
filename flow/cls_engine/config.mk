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
# Two facing pairs of 16.72 um macros with 12 um channels and a 1 um gap give
# 91.88 um, rounded up to 1702 sites of 0.054 um. With 9 um channels (85.91 um)
# the placed cells filled 63% of the free area and global routing kept 18,000
# tracks of overflow beside the flop tables (run R10). Three tiers of 84 um
# macros are stacked between four register bands, which need 269.28 um, more
# than the height for 52% standard-cell utilization outside the macros
#   (cell area / 0.52 + macro area) / width = (3259 / 0.52 + 14747) / 91.908
#   = 228.7 um
# with the scan netlist's cell area at the floorplan and 10 x 16.72 x 84 +
# 16.72 x 42 um2 of macros. The macro stack sets the height, rounded up to 998
# rows.
export ENGINE_WIDTH    = 91.908
export ENGINE_HEIGHT   = 269.46

# The die adds four rows above and below the core, so that the outer rails keep
# their vias, and is flush with the core at the sides.
ENGINE_MARGIN          = 1.08
export DIE_AREA       := 0 0 $(ENGINE_WIDTH) $(shell awk 'BEGIN { print $(ENGINE_HEIGHT) + 2 * $(ENGINE_MARGIN) }')
export CORE_AREA      := 0 $(ENGINE_MARGIN) $(ENGINE_WIDTH) $(shell awk 'BEGIN { print $(ENGINE_HEIGHT) + $(ENGINE_MARGIN) }')

export MACRO_PLACEMENT_TCL = $(CLS_SCRIPTS)/engine_macros.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export MACRO_HALO          = 1

export PDN_TCL             = $(CLS_SCRIPTS)/engine_pdn.tcl
export POST_FLOORPLAN_TCL  = $(CLS_SCRIPTS)/scan_replace.tcl

export MAX_ROUTING_LAYER   = M6

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(CLS_SCRIPTS)/engine_pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(CLS_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CLS_SCRIPTS)/supply_connect.tcl

export PLACE_DENSITY       = 0.60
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
export PRE_CTS_TCL            = $(CLS_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(CLS_SCRIPTS)/cts_finish.tcl
export CLS_SDC                = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is 4 to 6 ps worse in flat timing than in the engine alone.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

#-------------------------------------------------------------------------------
# Routing
#-------------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = M2
export PRE_GLOBAL_ROUTE_TCL   = $(CLS_SCRIPTS)/route_layers.tcl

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
