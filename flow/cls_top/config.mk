#-------------------------------------------------------------------------------
# config.mk  Top-level flow settings
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Design
#-------------------------------------------------------------------------------
CLS_ROOT    ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
CLS_BUILD   ?= $(CLS_ROOT)/build
CLS_SCRIPTS  = $(CLS_ROOT)/flow/scripts
ENGINE_VIEW  = $(CLS_BUILD)/cls_engine/results/asap7/cls_engine/base

export PLATFORM        = asap7
export DESIGN_NAME     = cls_top
export DESIGN_NICKNAME = cls_top
export VERILOG_FILES  := $(addprefix $(CLS_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLS_ROOT)/designs/cls_top.json))
export SDC_FILE        = $(CLS_ROOT)/constraints/cls_top.flow.sdc

# LVT gives the flops and the clock tree. SLVT is for repair only, and RVT is
# read for the clock gates that the RTL instantiates and for the SDC's driver.
export ASAP7_USE_VT    = LVT SLVT RVT

# The engines are hard macros on the views of the placed engine, one corner a
# file. Their Liberty cell takes the place of the engine's RTL in synthesis.
export ADDITIONAL_LEFS = $(ENGINE_VIEW)/cls_engine.lef
export ADDITIONAL_LIBS = $(ENGINE_VIEW)/cls_engine_slow.lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEW)/cls_engine_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEW)/cls_engine_fast.lib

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
# Eight engines in one row with 10 um channels, a 25 um south strip for the key
# lanes and a 35 um north strip for the AHB slave, the table sequencer and the
# result gather. The outline follows the engine's abstract, with 20 um at the
# west and east ends and a die margin of four rows.
TOP_ENGINE_SIZE := $(shell awk '/^ *SIZE / { print $$2, $$4; exit }' $(ENGINE_VIEW)/cls_engine.lef)
export TOP_CHANNEL = 10
export TOP_SIDE    = 20
export TOP_SOUTH   = 25
export TOP_NORTH   = 35
TOP_MARGIN       = 1.08
TOP_CORE_WIDTH  := $(shell awk 'BEGIN { print 2 * $(TOP_SIDE) + 8 * $(word 1,$(TOP_ENGINE_SIZE)) + 7 * ($(TOP_CHANNEL) + 0.5) }')
TOP_CORE_HEIGHT := $(shell awk 'BEGIN { print $(TOP_SOUTH) + $(word 2,$(TOP_ENGINE_SIZE)) + $(TOP_NORTH) }')
export DIE_AREA  := 0 0 $(shell awk 'BEGIN { print $(TOP_CORE_WIDTH) + 2 * $(TOP_MARGIN), $(TOP_CORE_HEIGHT) + 2 * $(TOP_MARGIN) }')
export CORE_AREA := $(TOP_MARGIN) $(TOP_MARGIN) $(shell awk 'BEGIN { print $(TOP_CORE_WIDTH) + $(TOP_MARGIN), $(TOP_CORE_HEIGHT) + $(TOP_MARGIN) }')

export MACRO_PLACEMENT_TCL = $(CLS_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export MACRO_HALO          = 1

export PDN_TCL             = $(CLS_SCRIPTS)/top_pdn.tcl
export POST_FLOORPLAN_TCL  = $(CLS_SCRIPTS)/scan_replace.tcl

export MAX_ROUTING_LAYER   = M7

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(CLS_SCRIPTS)/top_pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(CLS_SCRIPTS)/top_key_place.tcl
export POST_GLOBAL_PLACE_TCL = $(CLS_SCRIPTS)/top_key_place.tcl
export POST_DETAIL_PLACE_TCL = $(CLS_SCRIPTS)/supply_connect.tcl

export PLACE_DENSITY       = 0.60
export GPL_TIMING_DRIVEN   = 1
export SCAN_BAND           = 10.8
# Clock gates that go to the median of their registers after global
# placement, with the registers farther than TOP_RESULT_REACH um from it
# (top_gate_place.tcl)
export TOP_GATE_PLACE      = u_result_output.u_gate_lane* u_table_sequencer.g_capture*
export TOP_GATE_COUNT      = 10
export TOP_RESULT_REACH    = 40

# Scan chains as clock, input and output. The engine chains on bits 31 to 0
# pass through the engines' own ports.
export SCAN_CHAINS         = core_clk   scan_in[32] scan_out[32] \
                             fabric_clk scan_in[33] scan_out[33]

#-------------------------------------------------------------------------------
# Clocking
#-------------------------------------------------------------------------------
# The engines' clock pins get a trunk of their own once the flops' tree is
# built, and the flops' tree is delayed at the clock port until their mean
# arrival meets that of the engines' registers (top_clock_prepare.tcl,
# top_clock_balance.tcl). The port budgets are read again against the built
# tree before the one timing repair of the stage.
#
# The tree builder takes the 40 clock gates for macros and the 78 ungated
# registers for a tree of their own. Without a buffer distance it left wires
# of about 300 um unbuffered: at global routing one such wire (63.5 fF) took
# 224 ps at the slow corner, and the tree's balance padded every other branch
# with delay buffers up to a mean register clock of 913 ps (R17). With a
# buffer every 60 um, the gates were still clustered in fours across up to
# 547 um, and the registers' tree hung on a wire of 70.9 fF that took 337 ps
# at global routing (R18). The gates are now clustered within 60 um.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -distance_between_buffers 60 \
                                -macro_clustering_size 4 -macro_clustering_max_diameter 60
export PRE_CTS_TCL            = $(CLS_SCRIPTS)/top_clock_prepare.tcl
export POST_CTS_TCL           = $(CLS_SCRIPTS)/cts_finish.tcl
export CLS_CLOCK_BALANCE_TCL  = $(CLS_SCRIPTS)/top_clock_balance.tcl
# Leaf nets with registers farther than this from their buffer are cut
# (top_clock_leaves.tcl).
export TOP_LEAF_REACH         = 20
export CLS_SDC                = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

#-------------------------------------------------------------------------------
# Routing
#-------------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = M2

export PRE_GLOBAL_ROUTE_TCL   = $(CLS_SCRIPTS)/top_route.tcl

#-------------------------------------------------------------------------------
# Views
#-------------------------------------------------------------------------------
# The typical view is written for the hand-off only. This section stands ahead
# of Finishing, so that the finishing stage's inputs keep their hash.
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ENGINE_VIEW)/cls_engine_typ.lib

#-------------------------------------------------------------------------------
# Finishing
#-------------------------------------------------------------------------------
export ADDITIONAL_GDS         = $(ENGINE_VIEW)/cls_engine.gds
export PRE_FINAL_REPORT_TCL   = $(CLS_SCRIPTS)/final_layers.tcl
