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
include flow/handoff.mk

#------------------------------------------------------------------------------
# Test (CI)
#------------------------------------------------------------------------------
# The bench and mutants run beside the engine flow, and each sign-off run has
# its own output folder.
.PHONY: test model-check cases cases-check function-top function-engine \
        early-engine early-top pin-compare-test view-sdc-test view-ocv-test

test: model-check cases-check eco-check reset-check slave-check pin-compare-test view-sdc-test view-ocv-test function-top early-engine early-top

model-check:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/make_cases.py

# The committed cases must be what the generator writes.
cases-check:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r build/cases tests/cases

# The hand-off's pin check on LEFs that the test writes, in about a second
pin-compare-test:
	$(PYTHON) scripts/pin_compare_test.py

view-sdc-test:
	$(PYTHON) scripts/view_sdc_test.py

# The engine views' check correction on a small view, with its bad inputs
view-ocv-test:
	$(PYTHON) scripts/view_ocv_test.py

function-top:
	$(SIGNOFF) run signoff/cls_top.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/cls_top.function

function-engine:
	$(SIGNOFF) run signoff/cls_engine.toml -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/cls_engine.function

early-engine: engine-place
	$(SIGNOFF) run signoff/cls_engine.toml -j $(JOBS) --early $(ENGINE_RESULT)/3_place.odb --out build/signoff/cls_engine.early

early-top: top-synth
	$(SIGNOFF) run signoff/cls_top.toml -j $(JOBS) --early $(TOP_RESULT)/1_synth.v --out build/signoff/cls_top.early

#------------------------------------------------------------------------------
# Parity policy revision
#------------------------------------------------------------------------------
# The policy revision is a functional ECO on the routed base engine. Its RTL
# and bench changes are kept as a patch and applied to a copy of rtl/ and tb/,
# so that the base's own files build the base. eco-patch writes the patch back
# from an edited copy.
ECO_SRC   = build/eco/src
ECO_PATCH = eco/policy.patch

.PHONY: eco-src eco-patch eco-check policy-cases policy-cases-check function-engine-eco function-top-eco eco-cells \
        policy-changes scan-engine-policy

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(ECO_PATCH) || \
	  { echo "eco-src: $(ECO_PATCH) does not apply cleanly to rtl/ and tb/ of this revision." >&2; \
	    echo "eco-src: apply it by hand in $(ECO_SRC), mend the rejected hunks and run make eco-patch." >&2; exit 1; }

eco-patch:
	@test -d $(ECO_SRC)/rtl -a -d $(ECO_SRC)/tb || { echo "eco-patch: no edited copy in $(ECO_SRC)" >&2; exit 1; }
	set -o pipefail; \
	{ printf '%s\n' '#------------------------------------------------------------------------------' \
	    '# policy.patch  Parity policy RTL and bench change (make eco-patch)' \
	    '#------------------------------------------------------------------------------'; \
	  for folder in rtl tb; do diff -rN -U2 $$folder $(ECO_SRC)/$$folder; test $$? -le 1 || exit 1; done \
	    | sed -E -e '/^diff /d' -e 's|^--- ([^\t]*)\t.*|--- a/\1|' -e 's|^\+\+\+ $(ECO_SRC)/([^\t]*)\t.*|+++ b/\1|'; \
	} > $(ECO_PATCH).new
	mv $(ECO_PATCH).new $(ECO_PATCH)

# The patch still applies and the policy cases are what the model writes. CI
# runs this, as it takes seconds.
eco-check: eco-src policy-cases-check

policy-cases:
	$(PYTHON) model/make_policy_cases.py

policy-cases-check:
	rm -rf build/policy_cases
	$(PYTHON) model/make_policy_cases.py --out build/policy_cases
	diff -r build/policy_cases tests/policy

# Cells of the change, from a synthesis of both engines to the flow's LVT cells
eco-cells: eco-src
	mkdir -p build/eco/cells
	FLOW_HOME=$(FLOW_HOME) CELLS_RTL=rtl CELLS_JSON=build/eco/cells/base.json \
	  yosys -q -l build/eco/cells/base.log -c eco/policy_cells.tcl
	FLOW_HOME=$(FLOW_HOME) CELLS_RTL=$(ECO_SRC)/rtl CELLS_JSON=build/eco/cells/policy.json \
	  yosys -q -l build/eco/cells/policy.log -c eco/policy_cells.tcl
	$(PYTHON) eco/policy_cells.py build/eco/cells/base.json build/eco/cells/policy.json

# Cells that the policy ECO moved, resized, added and removed against the
# routed base, each listed; the target fails above the specification's limits.
POLICY_START ?= $(ENGINE_ECO)/6_final.odb
POLICY_FINAL ?= $(ENGINE_POLICY)/6_final.odb

policy-changes:
	openroad -no_init -no_splash -threads 1 -exit -python scripts/eco_changes.py \
	  --start $(POLICY_START) --final $(POLICY_FINAL)

function-engine-eco: eco-src
	$(SIGNOFF) run signoff/cls_engine_eco.toml -j $(JOBS) --only lock,design,bench,mutants,coverage,faults --out build/signoff/cls_engine_eco.function

function-top-eco: eco-src
	$(SIGNOFF) run signoff/cls_top_eco.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/cls_top_eco.function

#------------------------------------------------------------------------------
# Reset and scan simulations
#------------------------------------------------------------------------------
.PHONY: reset-check slave-check scan-engine scan-top

reset-check:
	scripts/reset_check.sh build/sims/reset

# Core-reset entry at the AHB-Lite slave, with the idle level's change one
# fabric cycle behind the reset level's
slave-check:
	scripts/slave_check.sh build/sims/slave

scan-engine:
	$(PYTHON) scripts/scan_shift.py --work build/sims/scan_engine \
	  --engine $(ENGINE_ECO)/6_final.v $(ENGINE_RESULT)/scan_chains.txt

scan-engine-policy:
	$(PYTHON) scripts/scan_shift.py --work build/sims/scan_engine_policy \
	  --engine $(ENGINE_POLICY)/6_final.v $(ENGINE_POLICY)/scan_chains.txt

scan-top:
	$(PYTHON) scripts/scan_shift.py --work build/sims/scan_top \
	  --engine $(ENGINE_ECO)/6_final.v $(ENGINE_RESULT)/scan_chains.txt \
	  --top $(TOP_ECO)/6_final.v $(TOP_RESULT)/scan_chains.txt

#------------------------------------------------------------------------------
# Own checks on the finished levels
#------------------------------------------------------------------------------
# Targets that the sign-off command doesn't measure. They read the sign-off
# runs' outputs and the final databases, and start no flow run.
.PHONY: own-checks floorplan-final cell-share idle-power flat-timing clock-skew flat-checks

floorplan-final:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --odb $(ENGINE_ECO)/6_final.odb --synth $(ENGINE_RESULT)/1_2_yosys.v --config flow/cls_engine/config.mk --level cls_engine \
	  --finished
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --odb $(TOP_ECO)/6_final.odb --synth $(TOP_RESULT)/1_2_yosys.v --config flow/cls_top/config.mk --level cls_top --finished

cell-share:
	scripts/cell_share.py --engine $(ENGINE_ECO)/6_final.odb --top $(TOP_ECO)/6_final.odb

idle-power:
	mkdir -p build/idle
	$(PYTHON) scripts/idle_config.py signoff/cls_engine.toml build/idle/cls_engine.idle.toml
	$(PYTHON) scripts/idle_config.py signoff/cls_top.toml build/idle/cls_top.idle.toml
	$(SIGNOFF) run build/idle/cls_engine.idle.toml -j $(JOBS) --only power --out build/idle/cls_engine
	$(SIGNOFF) run build/idle/cls_top.idle.toml -j $(JOBS) --only power --out build/idle/cls_top
	scripts/idle_power.py --engine build/signoff/cls_engine build/idle/cls_engine \
	  --top build/signoff/cls_top build/idle/cls_top

# Flat timing of both revisions: each top's final netlist with its engine's,
# from their sign-off runs, in both modes at SS, TT and FF.
flat-timing:
	@status=0; $(PYTHON) scripts/flat_timing.py --out build/flat || status=1; \
	$(PYTHON) scripts/flat_timing.py --top build/signoff/cls_top_eco --engine build/signoff/cls_engine_eco \
	  --out build/flat_policy || status=1; exit $$status

clock-skew:
	$(PYTHON) scripts/clock_skew.py --out build/flat --reuse

# The boundary skew reads flat timing's output, also when flat timing misses.
flat-checks:
	@status=0; $(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory clock-skew || status=1; exit $$status

own-checks: reset-check scan-engine scan-top floorplan-final cell-share idle-power flat-checks \
            policy-changes scan-engine-policy

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
# Both levels to GDS, then each level's sign-off run, the engine's ahead of
# the top's, since the top's levels check reads the engine's verdict. The
# policy revision of each level follows its base. Run with -j3, the engine's
# sign-off runs and the policy engine is built while the top is laid out, and
# the top's two revisions are signed off side by side. Each sign-off step
# keeps its exit status in build/signoff_status and lets the next steps run;
# the target then fails when any step failed or did not run.
.PHONY: signoff signoff-engine signoff-top signoff-engine-eco signoff-top-eco

signoff-engine: engine-place engine-eco
	$(SIGNOFF) run signoff/cls_engine.toml -j $(JOBS) --record

# The top's supply feed points at its bump sites are generated from its final
# database and committed, and must match the database that is signed off.
.PHONY: bumps bumps-check
BUMPS_CHECK = openroad -no_init -no_splash -exit -python scripts/bump_sources.py $(TOP_ECO)/6_final.odb build/cls_top.bumps.toml && \
              diff build/cls_top.bumps.toml signoff/cls_top.bumps.toml

bumps:
	openroad -no_init -no_splash -exit -python scripts/bump_sources.py $(TOP_ECO)/6_final.odb signoff/cls_top.bumps.toml

bumps-check: top-eco
	$(BUMPS_CHECK)

signoff-top: top-place top-eco bumps-check
	$(SIGNOFF) run signoff/cls_top.toml -j $(JOBS) --record

# Policy revision
signoff-engine-eco: engine-policy
	$(SIGNOFF) run signoff/cls_engine_eco.toml -j $(JOBS) --record

signoff-top-eco: top-policy
	$(SIGNOFF) run signoff/cls_top_eco.toml -j $(JOBS) --record

# signoff_step(name, command): run one step, keep its exit status and succeed
SIGNOFF_STATUS = $(CLS_BUILD)/signoff_status
SIGNOFF_STEPS  = cls_engine cls_engine_eco bumps cls_top cls_top_eco own_checks
signoff_step   = mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/$(1) && \
                 { $(2); echo $$? > $(SIGNOFF_STATUS)/$(1); }

.PHONY: signoff-step-engine signoff-step-engine-eco signoff-step-top signoff-step-top-eco signoff-step-own \
        signoff-status-clear
signoff-status-clear:
	rm -rf $(SIGNOFF_STATUS)

signoff-step-engine: engine-place engine-eco | signoff-status-clear
	@$(call signoff_step,cls_engine,$(SIGNOFF) run signoff/cls_engine.toml -j $(JOBS) --record)

signoff-step-engine-eco: engine-policy | signoff-status-clear
	@$(call signoff_step,cls_engine_eco,$(SIGNOFF) run signoff/cls_engine_eco.toml -j $(JOBS) --record)

signoff-step-top: signoff-step-engine top-place top-eco
	@$(call signoff_step,bumps,$(BUMPS_CHECK))
	@$(call signoff_step,cls_top,$(SIGNOFF) run signoff/cls_top.toml -j $(JOBS) --record)

signoff-step-top-eco: signoff-step-engine-eco top-policy
	@$(call signoff_step,cls_top_eco,$(SIGNOFF) run signoff/cls_top_eco.toml -j $(JOBS) --record)

# The own checks read the sign-off runs' outputs and start no flow stage.
signoff-step-own: signoff-step-engine signoff-step-top signoff-step-engine-eco
	@$(call signoff_step,own_checks,$(MAKE) --no-print-directory -k own-checks)

signoff: signoff-step-engine signoff-step-engine-eco signoff-step-top signoff-step-top-eco signoff-step-own
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  if test -f $(SIGNOFF_STATUS)/$$step; then rc=$$(cat $(SIGNOFF_STATUS)/$$step); else rc="did not run"; fi; \
	  echo "signoff step $$step: $$rc"; test "$$rc" = 0 || status=1; \
	done; exit $$status
