#-------------------------------------------------------------------------------
# flow.mk  Physical-design stages of the engine and the top
#-------------------------------------------------------------------------------

CLS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CLS_BUILD   ?= $(CLS_ROOT)/build
FLOW_HOME   ?= /opt/orfs/flow
FLOW_CORES  ?= 6
FLOW_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

ENGINE_BUILD  = $(CLS_BUILD)/cls_engine
TOP_BUILD     = $(CLS_BUILD)/cls_top
ENGINE_RESULT = $(ENGINE_BUILD)/results/asap7/cls_engine/base
ENGINE_ECO    = $(ENGINE_BUILD)/results/asap7/cls_engine/eco
TOP_RESULT    = $(TOP_BUILD)/results/asap7/cls_top/base

# design_files(level): the RTL files of a level's design description
design_files = $(addprefix $(CLS_ROOT)/,$(shell $(FLOW_PYTHON) -c \
               'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(CLS_ROOT)/designs/$(1).json))

ENGINE_RTL = $(call design_files,cls_engine)
TOP_RTL    = $(call design_files,cls_top)
SCRIPTS    = $(CLS_ROOT)/flow/scripts

#-------------------------------------------------------------------------------
# Cell choice
#-------------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line
# with the platform's own entries repeated. DFFHQx4 has no scan twin, so flops
# map to DFFHQN. RVT is never chosen by a tool, and SLVT only by repair.
DONT_USE_FLOW  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
DONT_USE_SYNTH = $(DONT_USE_FLOW) *_ASAP7_75t_SL

#-------------------------------------------------------------------------------
# Helpers
#-------------------------------------------------------------------------------
# orfs(level, dont_use cells, extra settings)
orfs = TMPDIR=/tmp $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CLS_ROOT)/flow/$(1)/config.mk WORK_HOME=$(CLS_BUILD)/$(1) \
       CLS_ROOT=$(CLS_ROOT) CLS_BUILD=$(CLS_BUILD) \
       NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(2)' $(3)

# config_section(level, titles): the named sections of a level's config.mk
config_section = awk -v titles='$(2)' 'BEGIN { n = split(titles, t, " "); for (i = 1; i <= n; i++) want[t[i]] = 1 } \
                 /^\#-+$$/ { if (closing) { section = pending; closing = 0 } else opening = 1; next } \
                 opening && /^\# / { pending = substr($$0, 3); opening = 0; closing = 1; next } \
                 { opening = 0; closing = 0 } section in want' $(CLS_ROOT)/flow/$(1)/config.mk

# stage_key(level, stage, files, config titles, settings)
# A stage runs when the hash of its inputs changes, not when a file is only
# touched. The key holds the hash of the input files, of the named sections of
# the level's config.mk, of the settings and of the previous stage's key, and is
# rewritten only when that hash changes. A stage's done marker is newer than its
# key once the stage has passed, and ORFS keeps the database of every step, so
# a stage restarts from the one before it.
define stage_key
$(CLS_BUILD)/$(1)/$(2).key: $(filter %.key,$(3)) FORCE
	@mkdir -p $$(@D)
	@{ for file in $(3); do test -f $$$$file || { echo "missing input $$$$file" >&2; exit 1; }; \
	     printf '%s %s\n' "$$$$(sha256sum < $$$$file | cut -c1-64)" "$$$$(basename $$$$file)"; done; \
	   $$(call config_section,$(1),$(4)); \
	   echo '$(5)'; } > $$@.text
	@sha256sum < $$@.text > $$@.new && rm -f $$@.text
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

# place_reports(level): slow-corner timing after global and detailed placement
place_reports = for step in 3_3_place_gp 3_5_place_dp; do \
                  $(call orfs,$(1),$(DONT_USE_FLOW),RUN_SCRIPT=$(SCRIPTS)/report_place.tcl \
                    RUN_LOG_NAME_STEM=report_$$step REPORT_STEP=$$step) run >/dev/null || exit 1; \
                  cat $(CLS_BUILD)/$(1)/reports/asap7/$(1)/base/timing_$$step.rpt | sed -n '1,/^Startpoint/p' | head -n -1; \
                done

# checks(level): constraints in every mode, side by side, then the floorplan
# and scan rules
checks = pids=""; for mode in flow func shift; do \
           ( $(call orfs,$(1),$(DONT_USE_FLOW),RUN_SCRIPT=$(SCRIPTS)/check_design.tcl \
               RUN_LOG_NAME_STEM=check_$$mode CHECK_MODE=$$mode \
               CHECK_SDC=$(CLS_ROOT)/constraints/$(1).$$mode.sdc) run >/dev/null || \
             { grep -E 'FAIL|ERROR|Error' $(CLS_BUILD)/$(1)/logs/asap7/$(1)/base/check_$$mode.log; exit 1; } ) & \
           pids="$$pids $$!"; \
         done; \
         failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0 && \
         $(call orfs,$(1),$(DONT_USE_FLOW),RUN_SCRIPT=$(CLS_ROOT)/scripts/check_floorplan.py \
           RUN_LOG_NAME_STEM=check_floorplan CHECK_CONFIG=$(CLS_ROOT)/flow/$(1)/config.mk) run

# timed(level, stage, command)
timed = start=$$(date +%s); $(3) && \
        echo "$(2) $$(( $$(date +%s) - start )) s on $(FLOW_CORES) threads" >> $(CLS_BUILD)/$(1)/stage_times.log

.PHONY: FORCE
FORCE:

#-------------------------------------------------------------------------------
# Engine
#-------------------------------------------------------------------------------
ENGINE_SYNTH_FILES = $(ENGINE_RTL) $(CLS_ROOT)/constraints/cls_engine.flow.sdc $(SCRIPTS)/synth_keep.tcl
ENGINE_PLAN_FILES  = $(ENGINE_BUILD)/synth.key $(SCRIPTS)/engine_macros.tcl \
                     $(SCRIPTS)/engine_pdn.tcl $(SCRIPTS)/scan_replace.tcl
ENGINE_PLACE_FILES = $(ENGINE_BUILD)/floorplan.key $(SCRIPTS)/engine_pins.tcl \
                     $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/supply_connect.tcl \
                     $(SCRIPTS)/report_place.tcl
ENGINE_CHECK_FILES = $(ENGINE_BUILD)/place.key $(SCRIPTS)/check_design.tcl \
                     $(CLS_ROOT)/scripts/check_floorplan.py \
                     $(CLS_ROOT)/constraints/cls_engine.func.sdc \
                     $(CLS_ROOT)/constraints/cls_engine.shift.sdc
# The top is built on the finished engine's views. In CI the views of the
# engine's floorplan, whose Liberty has every port and arc but whose LEF has no
# pin shapes, serve the top's synthesis beside the engine's placement.
ENGINE_VIEW_SOURCE ?= 6_final
ENGINE_VIEW_STAGE   = $(or $(if $(filter 2_floorplan,$(ENGINE_VIEW_SOURCE)),floorplan), \
                           $(if $(filter 3_place,$(ENGINE_VIEW_SOURCE)),place), \
                           $(if $(filter 4_cts,$(ENGINE_VIEW_SOURCE)),cts),eco)
ENGINE_VIEW_VARIANT = $(if $(filter eco,$(ENGINE_VIEW_STAGE)),eco,base)

ENGINE_CTS_FILES   = $(ENGINE_BUILD)/place.key $(SCRIPTS)/cts_prepare.tcl $(SCRIPTS)/cts_finish.tcl \
                     $(SCRIPTS)/engine_clock_balance.tcl
ENGINE_ROUTE_FILES = $(ENGINE_BUILD)/cts.key $(SCRIPTS)/route_layers.tcl $(SCRIPTS)/clock_leaves.tcl
ENGINE_FINAL_FILES = $(ENGINE_BUILD)/route.key
# Routed hold buffers at the end of the closure ECO (flow/scripts/hold_buffers.tcl),
# tried after release 1.0 (R37) and off by default: 1 turns them on.
ENGINE_HOLD_BUFFERS ?= 0
# Clock-tree flavor swaps after the closure ECO's own (flow/scripts/clock_flavor.tcl),
# tried on the routed engine of R39 (R40) and on by default: 0 turns them off,
# and every stage key is then the same as without the step.
ENGINE_CLOCK_FLAVOR ?= 1
ifeq ($(ENGINE_HOLD_BUFFERS)$(ENGINE_CLOCK_FLAVOR),11)
$(error ENGINE_CLOCK_FLAVOR reads the routed engine's parasitics, which routed hold buffers change: set one of the two)
endif
ENGINE_ECO_FILES   = $(ENGINE_BUILD)/final.key $(SCRIPTS)/engine_eco.tcl $(SCRIPTS)/hold_buffers.tcl \
                     $(if $(filter 1,$(ENGINE_CLOCK_FLAVOR)),$(SCRIPTS)/clock_flavor.tcl)
ENGINE_VIEW_FILES  = $(ENGINE_BUILD)/$(ENGINE_VIEW_STAGE).key $(SCRIPTS)/engine_abstract.py \
                     $(SCRIPTS)/engine_clock.tcl

$(eval $(call stage_key,cls_engine,synth,$(ENGINE_SYNTH_FILES),Design Synthesis,$(DONT_USE_SYNTH)))
$(eval $(call stage_key,cls_engine,floorplan,$(ENGINE_PLAN_FILES),Floorplan,$(DONT_USE_FLOW)))
$(eval $(call stage_key,cls_engine,place,$(ENGINE_PLACE_FILES),Placement,$(DONT_USE_FLOW)))
$(eval $(call stage_key,cls_engine,check,$(ENGINE_CHECK_FILES),Floorplan Placement,))
$(eval $(call stage_key,cls_engine,cts,$(ENGINE_CTS_FILES),Clocking,$(DONT_USE_FLOW)))
$(eval $(call stage_key,cls_engine,route,$(ENGINE_ROUTE_FILES),Routing,$(DONT_USE_FLOW)))
$(eval $(call stage_key,cls_engine,final,$(ENGINE_FINAL_FILES),Finishing,$(DONT_USE_FLOW)))
$(eval $(call stage_key,cls_engine,eco,$(ENGINE_ECO_FILES),Finishing,$(DONT_USE_FLOW) hold buffers $(ENGINE_HOLD_BUFFERS)$(if $(filter 1,$(ENGINE_CLOCK_FLAVOR)), clock flavor)))
$(eval $(call stage_key,cls_engine,views,$(ENGINE_VIEW_FILES),Views,slow fast typ $(ENGINE_VIEW_SOURCE)))

$(ENGINE_BUILD)/synth.done: $(ENGINE_BUILD)/synth.key
	@$(call timed,cls_engine,synth,$(call orfs,cls_engine,$(DONT_USE_SYNTH)) do-yosys-canonicalize do-yosys do-1_synth)
	@cp $(ENGINE_RESULT)/1_2_yosys.v $(ENGINE_RESULT)/1_synth.v
	@touch $@

$(ENGINE_BUILD)/floorplan.done: $(ENGINE_BUILD)/floorplan.key $(ENGINE_BUILD)/synth.done
	@$(call timed,cls_engine,floorplan,$(call orfs,cls_engine,$(DONT_USE_FLOW)) do-floorplan)
	@touch $@

$(ENGINE_BUILD)/place.done: $(ENGINE_BUILD)/place.key $(ENGINE_BUILD)/floorplan.done
	@$(call timed,cls_engine,place,$(call orfs,cls_engine,$(DONT_USE_FLOW)) do-place)
	@$(if $(SKIP_PLACE_REPORTS),true,$(call place_reports,cls_engine))
	@touch $@

$(ENGINE_BUILD)/check.done: $(ENGINE_BUILD)/check.key $(ENGINE_BUILD)/place.done
	@$(call timed,cls_engine,check,$(call checks,cls_engine))
	@touch $@

$(ENGINE_BUILD)/cts.done: $(ENGINE_BUILD)/cts.key $(ENGINE_BUILD)/place.done
	@$(call timed,cls_engine,cts,$(call orfs,cls_engine,$(DONT_USE_FLOW)) do-cts)
	@touch $@

$(ENGINE_BUILD)/route.done: $(ENGINE_BUILD)/route.key $(ENGINE_BUILD)/cts.done
	@$(call timed,cls_engine,route,$(call orfs,cls_engine,$(DONT_USE_FLOW)) do-route)
	@touch $@

$(ENGINE_BUILD)/final.done: $(ENGINE_BUILD)/final.key $(ENGINE_BUILD)/route.done
	@$(call timed,cls_engine,final,$(call orfs,cls_engine,$(DONT_USE_FLOW)) do-finish do-gds)
	@touch $@

# The closure ECO repairs the routed engine in a flow variant of its own, which
# is then finished as the base flow is.
$(ENGINE_BUILD)/eco.done: $(ENGINE_BUILD)/eco.key $(ENGINE_BUILD)/final.done
	@$(call timed,cls_engine,eco,\
	  $(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=eco RUN_SCRIPT=$(SCRIPTS)/engine_eco.tcl \
	    RUN_LOG_NAME_STEM=eco ECO_SOURCE=$(ENGINE_RESULT) ENGINE_HOLD_BUFFERS=$(ENGINE_HOLD_BUFFERS)) run && \
	  $(if $(filter 1,$(ENGINE_CLOCK_FLAVOR)),$(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=eco \
	    RUN_SCRIPT=$(SCRIPTS)/clock_flavor.tcl RUN_LOG_NAME_STEM=clock_flavor CLK_DB=$(ENGINE_ECO)/6_1_fill.odb \
	    CLK_SPEF=$(ENGINE_RESULT)/6_final.spef CLK_SDC=$(CLS_ROOT)/constraints/cls_engine.func.sdc) run &&) \
	  cp $(ENGINE_RESULT)/6_final.sdc $(ENGINE_ECO)/6_final.sdc && \
	  $(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=eco) do-6_report do-gds)
	@touch $@

# Each corner's view is written in a session of its own. With several corners
# loaded, the fast view gets the slow clock-to-output. The LEF's blockage is
# then notched over the edge pins. Views of the finished engine come from the
# ECO's variant and are copied, with its GDS and the clock latency of its port
# registers, beside the early views, which the top reads.
ENGINE_VIEW_DIR = $(ENGINE_BUILD)/results/asap7/cls_engine/$(ENGINE_VIEW_VARIANT)
$(ENGINE_BUILD)/views.done: $(ENGINE_BUILD)/views.key $(ENGINE_BUILD)/$(ENGINE_VIEW_STAGE).done
	@$(call timed,cls_engine,views,\
	  $(foreach corner,slow fast typ,$(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=$(ENGINE_VIEW_VARIANT) \
	    ABSTRACT_SOURCE=$(ENGINE_VIEW_SOURCE) CORNERS=$(corner)) do-generate_abstract &&) \
	  $(if $(filter 2_floorplan,$(ENGINE_VIEW_SOURCE)),true,$(FLOW_PYTHON) $(SCRIPTS)/engine_abstract.py $(ENGINE_VIEW_DIR)/cls_engine.lef) \
	  $(if $(filter eco,$(ENGINE_VIEW_VARIANT)),&& $(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=eco CORNERS=slow \
	    RUN_SCRIPT=$(SCRIPTS)/engine_clock.tcl RUN_LOG_NAME_STEM=engine_clock) run \
	    && cp $(addprefix $(ENGINE_ECO)/,cls_engine.lef cls_engine_slow.lib cls_engine_fast.lib cls_engine_typ.lib \
	    cls_engine_clock.txt) $(ENGINE_RESULT)/ && cp $(ENGINE_ECO)/6_final.gds $(ENGINE_RESULT)/cls_engine.gds))
	@touch $@

# Views for the top's closure and sign-off. write_timing_model times the
# engine's input checks without the SDC's derates and with a BUFx4's edge at
# every input, where the routed top brings edges of up to 308 ps (R49, slow
# corner). top_engine_slews.tcl measures the slowest edge at each engine input
# in the routed top, corner by corner; engine_view_ocv.tcl times each check
# again with the derates, and setup also at that edge times VIEW_SLEW_MARGIN;
# engine_view_ocv.py moves the checks by the change and gives each input that
# edge as its max_transition. The views that this writes, with the LEF, GDS
# and clock latency beside them, serve the top's closure ECO, its final
# report and views, its sign-off and the hand-off. The top's stages up to its
# routed layout read the views as written (ENGINE_RESULT), on which the edges
# are measured.
VIEW_SLEW_MARGIN = 1.10
TOP_SLEWS        = $(TOP_RESULT)/engine_slews
ENGINE_OCV       = $(ENGINE_BUILD)/results/asap7/cls_engine/ocv
ENGINE_OCV_FILES = $(ENGINE_BUILD)/views.key $(TOP_BUILD)/engine_slews.key \
                   $(SCRIPTS)/engine_view_ocv.tcl $(SCRIPTS)/engine_view_ocv.py

$(eval $(call stage_key,cls_top,engine_slews,$(TOP_BUILD)/final.key $(SCRIPTS)/top_engine_slews.tcl,Views,slow fast typ func))
$(eval $(call stage_key,cls_engine,view_ocv,$(ENGINE_OCV_FILES),Views,slow fast typ $(VIEW_SLEW_MARGIN)))

$(TOP_BUILD)/engine_slews.done: $(TOP_BUILD)/engine_slews.key $(TOP_BUILD)/final.done
	@$(call timed,cls_top,engine_slews,\
	  $(foreach corner,slow fast typ,$(call orfs,cls_top,$(DONT_USE_FLOW),CORNERS=$(corner) \
	    RUN_SCRIPT=$(SCRIPTS)/top_engine_slews.tcl RUN_LOG_NAME_STEM=engine_slews_$(corner) \
	    SLEWS_OUT=$(TOP_SLEWS)_$(corner).tsv) run &&) true)
	@touch $@

# view_ocv(variant, results, out): corrected views of one engine revision
view_ocv = mkdir -p $(3) && \
           $(foreach corner,slow fast typ,$(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=$(1) CORNERS=$(corner) \
             RUN_SCRIPT=$(SCRIPTS)/engine_view_ocv.tcl RUN_LOG_NAME_STEM=view_ocv_$(corner) \
             VIEW_OCV_OUT=$(3)/cls_engine_$(corner).changes.tsv VIEW_INPUT_SLEWS=$(TOP_SLEWS)_$(corner).tsv \
             VIEW_SLEW_MARGIN=$(VIEW_SLEW_MARGIN)) run && \
             $(FLOW_PYTHON) $(SCRIPTS)/engine_view_ocv.py $(2)/cls_engine_$(corner).lib \
               $(3)/cls_engine_$(corner).changes.tsv $(3)/cls_engine_$(corner).lib &&) \
           cp $(2)/cls_engine.lef $(2)/cls_engine.gds $(2)/cls_engine_clock.txt $(3)/

$(ENGINE_BUILD)/view_ocv.done: $(ENGINE_BUILD)/view_ocv.key $(ENGINE_BUILD)/views.done $(TOP_BUILD)/engine_slews.done
	@$(call timed,cls_engine,view_ocv,$(call view_ocv,eco,$(ENGINE_RESULT),$(ENGINE_OCV)))
	@touch $@

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-route engine-final engine-eco engine-views \
        engine-view-ocv engine
engine-synth:     $(ENGINE_BUILD)/synth.done
engine-floorplan: $(ENGINE_BUILD)/floorplan.done
engine-place:     $(ENGINE_BUILD)/place.done $(ENGINE_BUILD)/check.done
engine-cts:       $(ENGINE_BUILD)/cts.done
engine-route:     $(ENGINE_BUILD)/route.done
engine-final:     $(ENGINE_BUILD)/final.done
engine-eco:       $(ENGINE_BUILD)/eco.done
engine-views:     $(ENGINE_BUILD)/views.done
engine-view-ocv:  $(ENGINE_BUILD)/view_ocv.done
engine:           engine-place engine-views

#-------------------------------------------------------------------------------
# Engine policy revision
#-------------------------------------------------------------------------------
# The policy revision is a functional ECO on the finished engine of the
# closure ECO. Its patched RTL (make eco-src) is synthesized as the base's is,
# in flow variant policy, and the changed cones of that netlist are copied
# into the routed database of variant eco.
#
# The new synthesis groups the wide parity trees anew, which equivalence with
# the routed base cannot decide, so policy_regroup.py gives each tree of 16
# leaves or more the grouping of the base's synthesis before 1_synth.v is
# written.
ENGINE_POLICY     = $(ENGINE_BUILD)/results/asap7/cls_engine/policy
ENGINE_POLICY_RTL = $(call design_files,cls_engine_eco)

ENGINE_POLICY_SYNTH_FILES = $(ENGINE_POLICY_RTL) $(CLS_ROOT)/constraints/cls_engine.flow.sdc \
                            $(SCRIPTS)/synth_keep.tcl $(ENGINE_BUILD)/synth.key \
                            $(SCRIPTS)/policy_patch.py $(SCRIPTS)/policy_regroup.py

$(eval $(call stage_key,cls_engine,policy_synth,$(ENGINE_POLICY_SYNTH_FILES),Design Synthesis,$(DONT_USE_SYNTH)))

# The patched copy is written again before its key is read.
$(ENGINE_BUILD)/policy_synth.key: | eco-src

$(ENGINE_BUILD)/policy_synth.done: $(ENGINE_BUILD)/policy_synth.key $(ENGINE_BUILD)/synth.done
	@$(call timed,cls_engine,policy_synth,$(call orfs,cls_engine,$(DONT_USE_SYNTH),FLOW_VARIANT=policy \
	  VERILOG_FILES='$(ENGINE_POLICY_RTL)') do-yosys-canonicalize do-yosys)
	@$(FLOW_PYTHON) $(SCRIPTS)/policy_regroup.py --synth $(ENGINE_POLICY)/1_2_yosys.v --base $(ENGINE_RESULT)/1_synth.v \
	  --liberty $(POLICY_LIBERTY) --hold scan_en=0 --out $(ENGINE_POLICY)/1_synth.v
	@touch $@

# The ECO reads the routed base of variant eco. policy_patch.py finds the
# endpoints whose function changes and mends each at its cheapest pin,
# policy_eco.tcl places the new cells there, policy_route.tcl routes the
# changed nets in a copy, and policy_splice.py puts their wires back. The
# layers that the sign-off configuration freezes keep every wire, so no net
# with a wire on them may change.
POLICY_FROZEN_LAYERS = M5 V5 M6

# A base net with less setup slack than the margin (ps) takes no new load but
# a buffer, so that the policy logic does not slow the base's tight paths.
POLICY_MARGIN = 100

# The ECO has no hold repair of its own. A new scan connection with less hold
# slack (ps) than the flow's margin gets buffers in front of its pin.
POLICY_HOLD_MARGIN = 10

# Each round of the ECO's detailed route stops after a number of iterations,
# and releases the held nets in its violations for the next round. With
# POLICY_ROUTE_CHECK=1 (the default) each round's route is also spliced into
# the placed database and checked there with every net a plain wire
# (policy_check.tcl), and the places of the new markers are blocked for the
# next round, up to 8 rounds. Without the check the router, with the held nets
# as special wires, left 13 corner-spacing violations that it did not report
# (R36 to R42); with it they went, but for one short at pin C of _24143_
# (R43, R44), which policy_avoid_pins.txt now keeps from the patch, and the
# route then ended with no marker that the base has not after five rounds
# (R47). 0 gives the three unchecked rounds.
POLICY_ROUTE_CHECK     ?= 1
POLICY_ROUTE_ROUNDS     = $(if $(filter 1,$(POLICY_ROUTE_CHECK)),8,3)
POLICY_ROUTE_ITERATIONS = 12

POLICY_LIBERTY       = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib* \
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x*.lib

# Pins of the layout that take no new source, with the reason for each
POLICY_AVOID_PINS = $(CLS_ROOT)/flow/cls_engine/policy_avoid_pins.txt

# Once routed, the patched engine gets a flavor ECO of its logic cells, the
# clock tree kept (flavor_eco.tcl), on the paths under this setup margin (ps)
# and without a hold step. With pin C of _24143_ avoided, the word register of
# CONTROL bit 13 takes its change at its own data pin, on the engine's
# critical path: -53.0 ps at sign-off without it (R47).
POLICY_SETUP_MARGIN = 3

ENGINE_POLICY_FILES      = $(ENGINE_BUILD)/eco.key $(ENGINE_BUILD)/policy_synth.key $(SCRIPTS)/frozen_nets.py \
                           $(POLICY_AVOID_PINS) \
                           $(SCRIPTS)/policy_slack.tcl $(SCRIPTS)/policy_patch.py $(SCRIPTS)/policy_eco.tcl \
                           $(SCRIPTS)/policy_route.tcl $(SCRIPTS)/policy_splice.py $(SCRIPTS)/flavor_eco.tcl \
                           $(if $(filter 1,$(POLICY_ROUTE_CHECK)),$(SCRIPTS)/policy_check.tcl)
ENGINE_POLICY_VIEW_FILES = $(ENGINE_BUILD)/policy.key $(SCRIPTS)/engine_abstract.py $(SCRIPTS)/policy_clock.tcl

$(eval $(call stage_key,cls_engine,policy,$(ENGINE_POLICY_FILES),Finishing,$(DONT_USE_FLOW) $(POLICY_FROZEN_LAYERS) \
  $(POLICY_ROUTE_ROUNDS) $(POLICY_ROUTE_ITERATIONS) $(POLICY_MARGIN) $(POLICY_HOLD_MARGIN) $(POLICY_SETUP_MARGIN)$(if $(filter 1,$(POLICY_ROUTE_CHECK)), route check)))
$(eval $(call stage_key,cls_engine,policy_views,$(ENGINE_POLICY_VIEW_FILES),Views,slow fast typ))

$(ENGINE_BUILD)/policy.done: $(ENGINE_BUILD)/policy.key $(ENGINE_BUILD)/eco.done $(ENGINE_BUILD)/policy_synth.done
	@$(call timed,cls_engine,policy,\
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit -python $(SCRIPTS)/frozen_nets.py \
	    $(ENGINE_ECO)/6_final.odb $(ENGINE_POLICY)/frozen_nets.txt $(POLICY_FROZEN_LAYERS) && \
	  $(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=policy RUN_SCRIPT=$(SCRIPTS)/policy_slack.tcl \
	    RUN_LOG_NAME_STEM=policy_slack ECO_SOURCE=$(ENGINE_ECO)) run && \
	  $(FLOW_PYTHON) $(SCRIPTS)/policy_patch.py --layout $(ENGINE_ECO)/6_final.v --synth $(ENGINE_POLICY)/1_synth.v \
	    --liberty $(POLICY_LIBERTY) --hold scan_en=0 --inserted 'port scan_out*' \
	    --avoid $(ENGINE_POLICY)/frozen_nets.txt --avoid-pins $(POLICY_AVOID_PINS) \
	    --slack $(ENGINE_POLICY)/net_slack.txt --margin $(POLICY_MARGIN) \
	    --out $(ENGINE_POLICY)/policy_patch.txt && \
	  $(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=policy RUN_SCRIPT=$(SCRIPTS)/policy_eco.tcl \
	    RUN_LOG_NAME_STEM=policy ECO_SOURCE=$(ENGINE_ECO) POLICY_PATCH=$(ENGINE_POLICY)/policy_patch.txt \
	    POLICY_AVOID=$(ENGINE_POLICY)/frozen_nets.txt POLICY_CHAINS=$(ENGINE_RESULT)/scan_chains.txt \
	    POLICY_MARGIN=$(POLICY_MARGIN) POLICY_HOLD_MARGIN=$(POLICY_HOLD_MARGIN)) run && \
	  rm -f $(addprefix $(ENGINE_POLICY)/,policy_release.txt policy_blockages.txt policy_route_again) && \
	  $(if $(filter 1,$(POLICY_ROUTE_CHECK)),$(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=policy \
	    RUN_SCRIPT=$(SCRIPTS)/policy_check.tcl RUN_LOG_NAME_STEM=policy_check_base \
	    POLICY_CHECK_DB=$(ENGINE_ECO)/6_final.odb POLICY_CHECK_REPORT=$(ENGINE_POLICY)/policy_base_drc.rpt) run &&) \
	  for round in $$(seq $(POLICY_ROUTE_ROUNDS)); do \
	    $(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=policy RUN_SCRIPT=$(SCRIPTS)/policy_route.tcl \
	      RUN_LOG_NAME_STEM=policy_route_$$round POLICY_ROUND=$$round POLICY_ROUTE_ROUNDS=$(POLICY_ROUTE_ROUNDS) \
	      POLICY_ROUTE_ITERATIONS=$(POLICY_ROUTE_ITERATIONS) POLICY_AVOID=$(ENGINE_POLICY)/frozen_nets.txt) run || exit 1; \
	    $(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=policy RUN_SCRIPT=$(SCRIPTS)/policy_splice.py \
	      RUN_LOG_NAME_STEM=policy_splice_$$round) run || exit 1; \
	    $(if $(filter 1,$(POLICY_ROUTE_CHECK)),$(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=policy \
	      RUN_SCRIPT=$(SCRIPTS)/policy_check.tcl RUN_LOG_NAME_STEM=policy_check_$$round \
	      POLICY_CHECK_DB=$(ENGINE_POLICY)/6_1_fill.odb POLICY_CHECK_REPORT=$(ENGINE_POLICY)/policy_check_$$round.rpt \
	      POLICY_CHECK_BASE=$(ENGINE_POLICY)/policy_base_drc.rpt POLICY_ROUND=$$round \
	      POLICY_ROUTE_ROUNDS=$(POLICY_ROUTE_ROUNDS) POLICY_AVOID=$(ENGINE_POLICY)/frozen_nets.txt) run || exit 1;) \
	    test -f $(ENGINE_POLICY)/policy_route_again || break; \
	  done && \
	  cp $(ENGINE_ECO)/6_final.sdc $(ENGINE_POLICY)/6_final.sdc && \
	  $(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=policy) do-6_report && \
	  $(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=policy RUN_SCRIPT=$(SCRIPTS)/flavor_eco.tcl \
	    RUN_LOG_NAME_STEM=policy_flavor ECO_SOURCE=$(ENGINE_POLICY) ECO_KEEP_CLOCK=1 \
	    ECO_SETUP_MARGIN=$(POLICY_SETUP_MARGIN) ECO_HOLD_STEP=0) run && \
	  cp $(ENGINE_ECO)/6_final.sdc $(ENGINE_POLICY)/6_final.sdc && \
	  $(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=policy) do-6_report do-gds)
	@touch $@

# Views of the policy engine, written as the base's are, one corner a session
$(ENGINE_BUILD)/policy_views.done: $(ENGINE_BUILD)/policy_views.key $(ENGINE_BUILD)/policy.done
	@$(call timed,cls_engine,policy_views,\
	  $(foreach corner,slow fast typ,$(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=policy \
	    ABSTRACT_SOURCE=6_final CORNERS=$(corner)) do-generate_abstract &&) \
	  $(FLOW_PYTHON) $(SCRIPTS)/engine_abstract.py $(ENGINE_POLICY)/cls_engine.lef && \
	  $(call orfs,cls_engine,$(DONT_USE_FLOW),FLOW_VARIANT=policy CORNERS=slow \
	    RUN_SCRIPT=$(SCRIPTS)/policy_clock.tcl RUN_LOG_NAME_STEM=policy_clock) run && \
	  cp $(ENGINE_POLICY)/6_final.gds $(ENGINE_POLICY)/cls_engine.gds)
	@touch $@

# The policy engine's views are corrected as the base's are (view_ocv).
ENGINE_POLICY_OCV       = $(ENGINE_BUILD)/results/asap7/cls_engine/policy_ocv
ENGINE_POLICY_OCV_FILES = $(ENGINE_BUILD)/policy_views.key $(TOP_BUILD)/engine_slews.key \
                          $(SCRIPTS)/engine_view_ocv.tcl $(SCRIPTS)/engine_view_ocv.py
$(eval $(call stage_key,cls_engine,policy_view_ocv,$(ENGINE_POLICY_OCV_FILES),Views,slow fast typ $(VIEW_SLEW_MARGIN)))

$(ENGINE_BUILD)/policy_view_ocv.done: $(ENGINE_BUILD)/policy_view_ocv.key $(ENGINE_BUILD)/policy_views.done \
                                      $(TOP_BUILD)/engine_slews.done
	@$(call timed,cls_engine,policy_view_ocv,$(call view_ocv,policy,$(ENGINE_POLICY),$(ENGINE_POLICY_OCV)))
	@touch $@

.PHONY: engine-policy-synth engine-policy engine-policy-views engine-policy-view-ocv
engine-policy-synth: $(ENGINE_BUILD)/policy_synth.done
engine-policy:       $(ENGINE_BUILD)/policy.done
engine-policy-views: $(ENGINE_BUILD)/policy_views.done
engine-policy-view-ocv: $(ENGINE_BUILD)/policy_view_ocv.done

#-------------------------------------------------------------------------------
# Top
#-------------------------------------------------------------------------------
TOP_SYNTH_FILES = $(TOP_RTL) $(CLS_ROOT)/constraints/cls_top.flow.sdc $(SCRIPTS)/synth_keep.tcl \
                  $(ENGINE_BUILD)/views.key
TOP_PLAN_FILES  = $(TOP_BUILD)/synth.key $(SCRIPTS)/top_macros.tcl \
                  $(SCRIPTS)/top_pdn.tcl $(SCRIPTS)/scan_replace.tcl
TOP_PLACE_FILES = $(TOP_BUILD)/floorplan.key $(SCRIPTS)/top_pins.tcl $(SCRIPTS)/top_key_place.tcl \
                  $(SCRIPTS)/top_gate_place.tcl \
                  $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/supply_connect.tcl \
                  $(SCRIPTS)/report_place.tcl
TOP_CHECK_FILES = $(TOP_BUILD)/place.key $(SCRIPTS)/check_design.tcl \
                  $(CLS_ROOT)/scripts/check_floorplan.py \
                  $(CLS_ROOT)/constraints/cls_top.func.sdc \
                  $(CLS_ROOT)/constraints/cls_top.shift.sdc
TOP_CTS_FILES   = $(TOP_BUILD)/place.key $(SCRIPTS)/cts_prepare.tcl $(SCRIPTS)/cts_finish.tcl \
                  $(SCRIPTS)/top_clock_prepare.tcl $(SCRIPTS)/top_clock_balance.tcl \
                  $(SCRIPTS)/top_clock_leaves.tcl
TOP_ROUTE_FILES = $(TOP_BUILD)/cts.key $(SCRIPTS)/top_route.tcl
TOP_FINAL_FILES = $(TOP_BUILD)/route.key $(SCRIPTS)/final_layers.tcl

$(eval $(call stage_key,cls_top,synth,$(TOP_SYNTH_FILES),Design Synthesis,$(DONT_USE_SYNTH)))
$(eval $(call stage_key,cls_top,floorplan,$(TOP_PLAN_FILES),Floorplan,$(DONT_USE_FLOW)))
$(eval $(call stage_key,cls_top,place,$(TOP_PLACE_FILES),Placement,$(DONT_USE_FLOW)))
$(eval $(call stage_key,cls_top,check,$(TOP_CHECK_FILES),Floorplan Placement,))
$(eval $(call stage_key,cls_top,cts,$(TOP_CTS_FILES),Clocking,$(DONT_USE_FLOW)))
$(eval $(call stage_key,cls_top,route,$(TOP_ROUTE_FILES),Routing,$(DONT_USE_FLOW)))
$(eval $(call stage_key,cls_top,final,$(TOP_FINAL_FILES),Finishing,$(DONT_USE_FLOW)))

$(TOP_BUILD)/synth.done: $(TOP_BUILD)/synth.key $(ENGINE_BUILD)/views.done
	@$(call timed,cls_top,synth,$(call orfs,cls_top,$(DONT_USE_SYNTH)) do-yosys-canonicalize do-yosys do-1_synth)
	@cp $(TOP_RESULT)/1_2_yosys.v $(TOP_RESULT)/1_synth.v
	@touch $@

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.key $(TOP_BUILD)/synth.done
	@$(call timed,cls_top,floorplan,$(call orfs,cls_top,$(DONT_USE_FLOW)) do-floorplan)
	@touch $@

$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.key $(TOP_BUILD)/floorplan.done
	@$(call timed,cls_top,place,$(call orfs,cls_top,$(DONT_USE_FLOW)) do-place)
	@$(if $(SKIP_PLACE_REPORTS),true,$(call place_reports,cls_top))
	@touch $@

$(TOP_BUILD)/check.done: $(TOP_BUILD)/check.key $(TOP_BUILD)/place.done
	@$(call timed,cls_top,check,$(call checks,cls_top))
	@touch $@

# The clock balance reads the engine's port-register latency by the views'
# source (top_clock_balance.tcl).
$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.key $(TOP_BUILD)/place.done
	@$(call timed,cls_top,cts,$(call orfs,cls_top,$(DONT_USE_FLOW),ENGINE_VIEW_SOURCE=$(ENGINE_VIEW_SOURCE)) do-cts)
	@touch $@

$(TOP_BUILD)/route.done: $(TOP_BUILD)/route.key $(TOP_BUILD)/cts.done
	@$(call timed,cls_top,route,$(call orfs,cls_top,$(DONT_USE_FLOW)) do-route)
	@touch $@

$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.key $(TOP_BUILD)/route.done
	@$(call timed,cls_top,final,$(call orfs,cls_top,$(DONT_USE_FLOW)) do-finish do-gds)
	@touch $@

# The closure ECO swaps flavors on the routed top in a flow variant of its
# own (flavor_eco.tcl, TOP_FLAVOR). The timing ECO (top_timing_eco.tcl) then
# sizes cells and buffers ports on that database with routing, in variant
# closure (TOP_ECO), which is finished as the base flow is: its results are
# the top's final layout. Both read the engine's corrected views.
TOP_FLAVOR    = $(TOP_BUILD)/results/asap7/cls_top/eco
TOP_ECO       = $(TOP_BUILD)/results/asap7/cls_top/closure
# Clock-tree flavor swaps after the ECO's own (flow/scripts/clock_flavor.tcl),
# tried on the top of R39 (R41) and on by default: 0 turns them off, and every
# stage key is then the same as without the step.
TOP_CLOCK_FLAVOR ?= 1
TOP_ECO_FILES = $(TOP_BUILD)/final.key $(SCRIPTS)/flavor_eco.tcl $(SCRIPTS)/engine_eco.tcl \
                $(ENGINE_BUILD)/view_ocv.key \
                $(if $(filter 1,$(TOP_CLOCK_FLAVOR)),$(SCRIPTS)/clock_flavor.tcl)

$(eval $(call stage_key,cls_top,eco,$(TOP_ECO_FILES),Finishing,$(DONT_USE_FLOW)$(if $(filter 1,$(TOP_CLOCK_FLAVOR)), clock flavor budgets refreshed)))

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/eco.key $(TOP_BUILD)/final.done $(ENGINE_BUILD)/view_ocv.done
	@$(call timed,cls_top,eco,\
	  $(call orfs,cls_top,$(DONT_USE_FLOW),FLOW_VARIANT=eco ENGINE_VIEW=$(ENGINE_OCV) RUN_SCRIPT=$(SCRIPTS)/flavor_eco.tcl \
	    RUN_LOG_NAME_STEM=eco ECO_SOURCE=$(TOP_RESULT)) run && \
	  $(if $(filter 1,$(TOP_CLOCK_FLAVOR)),$(call orfs,cls_top,$(DONT_USE_FLOW),FLOW_VARIANT=eco ENGINE_VIEW=$(ENGINE_OCV) \
	    RUN_SCRIPT=$(SCRIPTS)/clock_flavor.tcl RUN_LOG_NAME_STEM=clock_flavor CLK_DB=$(TOP_FLAVOR)/6_1_fill.odb \
	    CLK_SPEF=$(TOP_RESULT)/6_final.spef CLK_SDC=$(CLS_ROOT)/constraints/cls_top.func.sdc CLK_SDC_REFRESH=1) run && \
	  $(call orfs,cls_top,$(DONT_USE_FLOW),FLOW_VARIANT=eco ENGINE_VIEW=$(ENGINE_OCV) RUN_SCRIPT=$(SCRIPTS)/flavor_eco.tcl \
	    RUN_LOG_NAME_STEM=eco_after_flavor ECO_SOURCE=$(TOP_RESULT) ECO_DB=$(TOP_FLAVOR)/6_1_fill.odb ECO_KEEP_CLOCK=1) run &&) \
	  true)
	@touch $@

# The timing ECO on the flavor ECO's database, with its own margins (ps)
TOP_ECO_SETUP_MARGIN     = 10
TOP_ECO_PORT_HOLD_MARGIN = 15
TOP_ECO_HOLD_MARGIN      = 4
TOP_CLOSURE_FILES = $(TOP_BUILD)/eco.key $(SCRIPTS)/top_timing_eco.tcl
$(eval $(call stage_key,cls_top,closure,$(TOP_CLOSURE_FILES),Finishing,$(DONT_USE_FLOW) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_PORT_HOLD_MARGIN) $(TOP_ECO_HOLD_MARGIN)))

$(TOP_BUILD)/closure.done: $(TOP_BUILD)/closure.key $(TOP_BUILD)/eco.done
	@$(call timed,cls_top,closure,mkdir -p $(TOP_ECO) && \
	  $(call orfs,cls_top,$(DONT_USE_FLOW),FLOW_VARIANT=closure ENGINE_VIEW=$(ENGINE_OCV) \
	    RUN_SCRIPT=$(SCRIPTS)/top_timing_eco.tcl RUN_LOG_NAME_STEM=timing_eco ECO_DB=$(TOP_FLAVOR)/6_1_fill.odb \
	    ECO_SPEF=$(TOP_RESULT)/6_final.spef ECO_SDC_SOURCE=$(TOP_RESULT)/6_final.sdc \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_PORT_HOLD_MARGIN=$(TOP_ECO_PORT_HOLD_MARGIN) \
	    ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)) run && \
	  cp $(TOP_RESULT)/6_final.sdc $(TOP_ECO)/6_final.sdc && \
	  $(call orfs,cls_top,$(DONT_USE_FLOW),FLOW_VARIANT=closure ENGINE_VIEW=$(ENGINE_OCV)) do-6_report do-gds)
	@touch $@

# The top of the policy revision is the base's final layout, that of the
# closure ECO, with a flavor ECO of its own on the policy engine's views
# (flavor_eco.tcl with ECO_KEEP_CLOCK = 1: logic cells only, the clock tree as
# the base's), finished in flow variant policy: the final report times it on
# the policy engine's Liberty and the GDS merges the policy engine's GDS. The
# policy engine's result outputs pass the policy logic after the result
# register, and the base's swaps, chosen on the base engine's views, left
# -28.6 ps at the gathers' registers on them (R42). The ECO keeps the engine's
# pins and outline, so its abstract must equal the base's, or the top would
# need a placement ECO. The base's routed top is taken as it stands, keyed on
# its database, and is not built again here.
TOP_POLICY       = $(TOP_BUILD)/results/asap7/cls_top/policy
TOP_POLICY_FILES = $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/6_1_fill.sdc $(ENGINE_BUILD)/policy_view_ocv.key \
                   $(SCRIPTS)/flavor_eco.tcl

$(eval $(call stage_key,cls_top,policy,$(TOP_POLICY_FILES),Finishing,$(DONT_USE_FLOW)))

# Its key reads the base's finished database, so it waits for it under make -j.
$(TOP_BUILD)/policy.key: | $(TOP_BUILD)/closure.done

$(TOP_BUILD)/policy.done: $(TOP_BUILD)/policy.key $(ENGINE_BUILD)/policy_view_ocv.done
	@$(call timed,cls_top,policy,\
	  diff $(ENGINE_RESULT)/cls_engine.lef $(ENGINE_POLICY)/cls_engine.lef && mkdir -p $(TOP_POLICY) && \
	  $(call orfs,cls_top,$(DONT_USE_FLOW),FLOW_VARIANT=policy ENGINE_VIEW=$(ENGINE_POLICY_OCV) \
	    RUN_SCRIPT=$(SCRIPTS)/flavor_eco.tcl RUN_LOG_NAME_STEM=eco ECO_SOURCE=$(TOP_ECO) ECO_KEEP_CLOCK=1) run && \
	  cp $(TOP_ECO)/6_final.sdc $(TOP_POLICY)/6_final.sdc && \
	  $(call orfs,cls_top,$(DONT_USE_FLOW),FLOW_VARIANT=policy ENGINE_VIEW=$(ENGINE_POLICY_OCV)) do-6_report do-gds)
	@touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top top-policy
top-policy:    $(TOP_BUILD)/policy.done
top-synth:     $(TOP_BUILD)/synth.done
top-floorplan: $(TOP_BUILD)/floorplan.done
top-place:     $(TOP_BUILD)/place.done $(TOP_BUILD)/check.done
top-cts:       $(TOP_BUILD)/cts.done
top-route:     $(TOP_BUILD)/route.done
top-final:     $(TOP_BUILD)/final.done
top-eco:       $(TOP_BUILD)/eco.done $(TOP_BUILD)/closure.done
top:           top-place top-final top-eco
