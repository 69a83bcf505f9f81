#------------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Menaggio-CLS
#------------------------------------------------------------------------------
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 6
export TMPDIR := /tmp

# CI builds the top's synthesis on the views of the engine's floorplan.
ifneq ($(filter test early-top,$(MAKECMDGOALS)),)
ENGINE_VIEW_SOURCE ?= 2_floorplan
endif

include flow/flow.mk

#------------------------------------------------------------------------------
# Test (CI)
#------------------------------------------------------------------------------
# The bench and mutants run beside the engine flow, and each sign-off run has
# its own output folder.
.PHONY: test model-check cases cases-check function-top function-engine \
        early-engine early-top

test: model-check cases-check reset-check function-top early-engine early-top

model-check:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/make_cases.py

# The committed cases must be what the generator writes.
cases-check:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r build/cases tests/cases

function-top:
	$(SIGNOFF) run signoff/cls_top.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/cls_top.function

function-engine:
	$(SIGNOFF) run signoff/cls_engine.toml -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/cls_engine.function

early-engine: engine-place
	$(SIGNOFF) run signoff/cls_engine.toml -j $(JOBS) --early $(ENGINE_RESULT)/3_place.odb --out build/signoff/cls_engine.early

early-top: top-synth
	$(SIGNOFF) run signoff/cls_top.toml -j $(JOBS) --early $(TOP_RESULT)/1_synth.v --out build/signoff/cls_top.early

#------------------------------------------------------------------------------
# Reset and scan simulations
#------------------------------------------------------------------------------
.PHONY: reset-check scan-engine scan-top

reset-check:
	scripts/reset_check.sh build/sims/reset

scan-engine:
	$(PYTHON) scripts/scan_shift.py --work build/sims/scan_engine \
	  --engine $(ENGINE_ECO)/6_final.v $(ENGINE_RESULT)/scan_chains.txt

scan-top:
	$(PYTHON) scripts/scan_shift.py --work build/sims/scan_top \
	  --engine $(ENGINE_ECO)/6_final.v $(ENGINE_RESULT)/scan_chains.txt \
	  --top $(TOP_RESULT)/6_final.v $(TOP_RESULT)/scan_chains.txt

#------------------------------------------------------------------------------
# Own checks on the finished levels
#------------------------------------------------------------------------------
# Targets that the sign-off command doesn't measure. They read the sign-off
# runs' outputs and the final databases, and start no flow run.
.PHONY: own-checks floorplan-final cell-share idle-power flat-timing clock-skew

floorplan-final:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --odb $(ENGINE_ECO)/6_final.odb --synth $(ENGINE_RESULT)/1_2_yosys.v --config flow/cls_engine/config.mk --level cls_engine
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --odb $(TOP_RESULT)/6_final.odb --config flow/cls_top/config.mk --level cls_top

cell-share:
	scripts/cell_share.py --engine $(ENGINE_ECO)/6_final.odb --top $(TOP_RESULT)/6_final.odb

idle-power:
	mkdir -p build/idle
	$(PYTHON) scripts/idle_config.py signoff/cls_engine.toml build/idle/cls_engine.idle.toml
	$(PYTHON) scripts/idle_config.py signoff/cls_top.toml build/idle/cls_top.idle.toml
	$(SIGNOFF) run build/idle/cls_engine.idle.toml -j $(JOBS) --only power --out build/idle/cls_engine
	$(SIGNOFF) run build/idle/cls_top.idle.toml -j $(JOBS) --only power --out build/idle/cls_top
	scripts/idle_power.py --engine build/signoff/cls_engine build/idle/cls_engine \
	  --top build/signoff/cls_top build/idle/cls_top

flat-timing:
	$(PYTHON) scripts/flat_timing.py --out build/flat

clock-skew: flat-timing
	$(PYTHON) scripts/clock_skew.py --out build/flat --reuse

own-checks: reset-check scan-engine scan-top floorplan-final cell-share idle-power clock-skew

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
# Both levels to GDS, then the engine's whole run ahead of the top's, since
# the top's levels check reads the engine's verdict. Every step runs, and the
# target fails when any of them failed.
.PHONY: signoff signoff-engine signoff-top

signoff-engine: engine-place engine-eco
	$(SIGNOFF) run signoff/cls_engine.toml -j $(JOBS) --record

# The top's supply feed points at its bump sites are generated from its final
# database and committed, and must match the database that is signed off.
.PHONY: bumps bumps-check
bumps:
	openroad -no_init -no_splash -exit -python scripts/bump_sources.py $(TOP_RESULT)/6_final.odb signoff/cls_top.bumps.toml

bumps-check: top-final
	openroad -no_init -no_splash -exit -python scripts/bump_sources.py $(TOP_RESULT)/6_final.odb build/cls_top.bumps.toml
	diff build/cls_top.bumps.toml signoff/cls_top.bumps.toml

signoff-top: top-place top-final bumps-check
	$(SIGNOFF) run signoff/cls_top.toml -j $(JOBS) --record

signoff: engine-place engine-views top-place top-final
	@status=0; \
	$(MAKE) --no-print-directory signoff-engine || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status
