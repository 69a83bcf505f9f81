#-------------------------------------------------------------------------------
# handoff.mk  Views for chip integration, both revisions
#-------------------------------------------------------------------------------

HANDOFF        = $(CLS_BUILD)/handoff
ENGINE_POLICY ?= $(ENGINE_BUILD)/results/asap7/cls_engine/policy
TOP_POLICY    ?= $(TOP_BUILD)/results/asap7/cls_top/policy
VIEW_CORNERS   = slow fast typ

# The hand-off takes the finished engine's views, never the early ones that
# CI builds the top on.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(ENGINE_VIEW_SOURCE),6_final)
$(error handoff needs the views of the finished engine, not ENGINE_VIEW_SOURCE=$(ENGINE_VIEW_SOURCE))
endif
endif

#-------------------------------------------------------------------------------
# Top views
#-------------------------------------------------------------------------------
# Each corner's view is written in a session of its own, as the engine's are.
# With several corners loaded, the fast view gets the slow clock-to-output.
# write_timing_model counts a clock port's driving cell into every arc, and
# the top's flow constraints drive every input with a BUFx4: the views are
# written from the stage 6_views, the finished database and parasitics under
# constraints without the clock ports' drive (scripts/view_sdc.py).
# The base top's views come from its closure ECO's variant; the policy top
# is timed on the policy engine's views. write_timing_model leaves the
# derates out of the input checks: top_view_ocv.tcl measures their change and
# engine_view_ocv.py moves the checks of the view as written
# (cls_top_CORNER.model.lib) into cls_top_CORNER.lib.
TOP_VIEW_FILES = $(CLS_ROOT)/scripts/view_sdc.py $(SCRIPTS)/top_view_ocv.tcl $(SCRIPTS)/engine_view_ocv.py
$(eval $(call stage_key,cls_top,views,$(TOP_BUILD)/closure.key $(TOP_VIEW_FILES),Views,$(VIEW_CORNERS)))
$(eval $(call stage_key,cls_top,policy_views,$(TOP_BUILD)/policy.key $(TOP_VIEW_FILES),Views,$(VIEW_CORNERS)))

# top_view_ocv(variant, results, engine views): each corner's view as
# written, then moved by the derates' change
top_view_ocv = $(foreach corner,$(VIEW_CORNERS),$(call orfs,cls_top,$(DONT_USE_FLOW),FLOW_VARIANT=$(1) \
                 ENGINE_VIEW=$(3) ABSTRACT_SOURCE=6_views CORNERS=$(corner)) do-generate_abstract && \
               mv $(2)/cls_top_$(corner).lib $(2)/cls_top_$(corner).model.lib && \
               $(call orfs,cls_top,$(DONT_USE_FLOW),FLOW_VARIANT=$(1) ENGINE_VIEW=$(3) CORNERS=$(corner) \
                 RUN_SCRIPT=$(SCRIPTS)/top_view_ocv.tcl RUN_LOG_NAME_STEM=view_ocv_$(corner) VIEW_STEM=6_views \
                 VIEW_LIB=$(2)/cls_top_$(corner).model.lib VIEW_OCV_OUT=$(2)/cls_top_$(corner).changes.tsv) run && \
               $(FLOW_PYTHON) $(SCRIPTS)/engine_view_ocv.py $(2)/cls_top_$(corner).model.lib \
                 $(2)/cls_top_$(corner).changes.tsv $(2)/cls_top_$(corner).lib &&) true

# view_stage(results): 6_views beside 6_final in one results folder. The
# constraints are those that the flow would load with 6_final: 6_final.sdc
# where finishing wrote one, else 6_1_fill.sdc (the policy top is finished by
# the final report alone, which writes none).
view_stage = ln -sfn 6_final.odb $(1)/6_views.odb && ln -sfn 6_final.spef $(1)/6_views.spef && \
             sdc=$(1)/6_final.sdc && { test -f $$sdc || sdc=$(1)/6_1_fill.sdc; } && \
             $(FLOW_PYTHON) $(CLS_ROOT)/scripts/view_sdc.py $$sdc $(1)/6_views.sdc

$(TOP_BUILD)/views.done: $(TOP_BUILD)/views.key $(TOP_BUILD)/closure.done
	@$(call timed,cls_top,views,$(call view_stage,$(TOP_ECO)) && \
	  $(call top_view_ocv,closure,$(TOP_ECO),$(ENGINE_OCV)))
	@touch $@

$(TOP_BUILD)/policy_views.done: $(TOP_BUILD)/policy_views.key $(TOP_BUILD)/policy.done
	@$(call timed,cls_top,policy_views,$(call view_stage,$(TOP_POLICY)) && \
	  $(call top_view_ocv,policy,$(TOP_POLICY),$(ENGINE_POLICY_OCV)))
	@touch $@

.PHONY: top-views top-policy-views
top-views:        $(TOP_BUILD)/views.done
top-policy-views: $(TOP_BUILD)/policy_views.done

#-------------------------------------------------------------------------------
# Hand-off
#-------------------------------------------------------------------------------
# handoff_level(revision, level, results[, timing views]): layout, views,
# netlist, parasitics, constraints and pin plan of one level. The engine's
# timing views are the corrected ones (view_ocv), timed at the edges that this
# top gives the engine.
handoff_level = folder=$(HANDOFF)/$(1)/$(2) && mkdir -p $$folder && \
                cp $(3)/6_final.gds $$folder/$(2).gds && \
                cp $(3)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(or $(4),$(3))/$(2)_$(corner).lib) $$folder/ && \
                cp $(3)/6_final.v $$folder/$(2).v && \
                cp $(3)/6_final.spef $$folder/$(2).spef && \
                cp $(CLS_ROOT)/constraints/$(2).func.sdc $(CLS_ROOT)/constraints/$(2).shift.sdc $$folder/ && \
                $(if $(filter cls_engine,$(2)),cp $(3)/cls_engine_clock.txt $$folder/ &&) \
                $(FLOW_PYTHON) $(CLS_ROOT)/scripts/pin_plan.py $$folder/$(2).lef $$folder/$(2).pins

# Both levels are compared before the target fails, so that every difference
# is printed.
.PHONY: handoff
handoff: $(ENGINE_BUILD)/view_ocv.done $(ENGINE_BUILD)/policy_view_ocv.done \
         $(TOP_BUILD)/views.done $(TOP_BUILD)/policy_views.done
	rm -rf $(HANDOFF)
	$(call handoff_level,base,cls_engine,$(ENGINE_ECO),$(ENGINE_OCV))
	$(call handoff_level,policy,cls_engine,$(ENGINE_POLICY),$(ENGINE_POLICY_OCV))
	$(call handoff_level,base,cls_top,$(TOP_ECO))
	$(call handoff_level,policy,cls_top,$(TOP_POLICY))
	@status=0; for level in cls_engine cls_top; do \
	  $(FLOW_PYTHON) $(CLS_ROOT)/scripts/pin_compare.py --names base policy \
	    --lef $(HANDOFF)/base/$$level/$$level.lef $(HANDOFF)/policy/$$level/$$level.lef \
	    --plan $(HANDOFF)/base/$$level/$$level.pins $(HANDOFF)/policy/$$level/$$level.pins || status=1; \
	done; exit $$status
