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
# Two facing pairs of 16.72 um macros with 9 um channels and a 1 um gap give
# 85.88 um, rounded up to 1591 sites of 0.054 um. Three tiers of 84 um macros
# are stacked between four register bands. The height for 52% standard-cell
# utilization outside the macros is
#   (cell area / 0.52 + macro area) / width = (3259 / 0.52 + 14747) / 85.914
#   = 244.6 um
# with the scan netlist's cell area at the floorplan (the floorplan log prints
# it) and 10 x 16.72 x 84 + 16.72 x 42 um2 of macros. That is less than the
# tiers and four bands of 4.32 um need, 269.28 um, so the macro stack sets the
# height, rounded up to 998 rows, and the utilization is 39%.
export ENGINE_WIDTH    = 85.914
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
# Views
#-------------------------------------------------------------------------------
# The typical view is written for sign-off's typical corner only.
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
