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
# is timed on the policy engine's views.
$(eval $(call stage_key,cls_top,views,$(TOP_BUILD)/eco.key $(CLS_ROOT)/scripts/view_sdc.py,Views,$(VIEW_CORNERS)))
$(eval $(call stage_key,cls_top,policy_views,$(TOP_BUILD)/policy.key $(CLS_ROOT)/scripts/view_sdc.py,Views,$(VIEW_CORNERS)))

# view_stage(results): 6_views beside 6_final in one results folder. The
# constraints are those that the flow would load with 6_final: 6_final.sdc
# where finishing wrote one, else 6_1_fill.sdc (the policy top is finished by
# the final report alone, which writes none).
view_stage = ln -sfn 6_final.odb $(1)/6_views.odb && ln -sfn 6_final.spef $(1)/6_views.spef && \
             sdc=$(1)/6_final.sdc && { test -f $$sdc || sdc=$(1)/6_1_fill.sdc; } && \
             $(FLOW_PYTHON) $(CLS_ROOT)/scripts/view_sdc.py $$sdc $(1)/6_views.sdc

$(TOP_BUILD)/views.done: $(TOP_BUILD)/views.key $(TOP_BUILD)/eco.done
	@$(call timed,cls_top,views,$(call view_stage,$(TOP_ECO)) && \
	  $(foreach corner,$(VIEW_CORNERS),$(call orfs,cls_top,$(DONT_USE_FLOW),FLOW_VARIANT=eco \
	    ABSTRACT_SOURCE=6_views CORNERS=$(corner)) do-generate_abstract &&) true)
	@touch $@

$(TOP_BUILD)/policy_views.done: $(TOP_BUILD)/policy_views.key $(TOP_BUILD)/policy.done
	@$(call timed,cls_top,policy_views,$(call view_stage,$(TOP_POLICY)) && \
	  $(foreach corner,$(VIEW_CORNERS),$(call orfs,cls_top,$(DONT_USE_FLOW),FLOW_VARIANT=policy \
	    ENGINE_VIEW=$(ENGINE_POLICY) ABSTRACT_SOURCE=6_views CORNERS=$(corner)) do-generate_abstract &&) true)
	@touch $@

.PHONY: top-views top-policy-views
top-views:        $(TOP_BUILD)/views.done
top-policy-views: $(TOP_BUILD)/policy_views.done

#-------------------------------------------------------------------------------
# Hand-off
#-------------------------------------------------------------------------------
# handoff_level(revision, level, results): layout, views, netlist, parasitics,
# constraints and pin plan of one level
handoff_level = folder=$(HANDOFF)/$(1)/$(2) && mkdir -p $$folder && \
                cp $(3)/6_final.gds $$folder/$(2).gds && \
                cp $(3)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(2)_$(corner).lib) $$folder/ && \
                cp $(3)/6_final.v $$folder/$(2).v && \
                cp $(3)/6_final.spef $$folder/$(2).spef && \
                cp $(CLS_ROOT)/constraints/$(2).func.sdc $(CLS_ROOT)/constraints/$(2).shift.sdc $$folder/ && \
                $(if $(filter cls_engine,$(2)),cp $(3)/cls_engine_clock.txt $$folder/ &&) \
                $(FLOW_PYTHON) $(CLS_ROOT)/scripts/pin_plan.py $$folder/$(2).lef $$folder/$(2).pins

# Both levels are compared before the target fails, so that every difference
# is printed.
.PHONY: handoff
handoff: $(ENGINE_BUILD)/views.done $(ENGINE_BUILD)/policy_views.done \
         $(TOP_BUILD)/views.done $(TOP_BUILD)/policy_views.done
	rm -rf $(HANDOFF)
	$(call handoff_level,base,cls_engine,$(ENGINE_ECO))
	$(call handoff_level,policy,cls_engine,$(ENGINE_POLICY))
	$(call handoff_level,base,cls_top,$(TOP_ECO))
	$(call handoff_level,policy,cls_top,$(TOP_POLICY))
	@status=0; for level in cls_engine cls_top; do \
	  $(FLOW_PYTHON) $(CLS_ROOT)/scripts/pin_compare.py --names base policy \
	    --lef $(HANDOFF)/base/$$level/$$level.lef $(HANDOFF)/policy/$$level/$$level.lef \
	    --plan $(HANDOFF)/base/$$level/$$level.pins $(HANDOFF)/policy/$$level/$$level.pins || status=1; \
	done; exit $$status
