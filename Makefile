#------------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Menaggio-CLS
#------------------------------------------------------------------------------
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 6
export TMPDIR := /tmp

include flow/flow.mk

#------------------------------------------------------------------------------
# Test (CI)
#------------------------------------------------------------------------------
# The bench and mutants run beside the engine flow, and each sign-off run has
# its own output folder.
.PHONY: test model-check cases cases-check function-top function-engine \
        early-engine early-top

test: model-check cases-check function-top early-engine early-top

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
	$(SIGNOFF) run signoff/cls_top.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/cls_top.function

function-engine:
	$(SIGNOFF) run signoff/cls_engine.toml -j $(JOBS) --only lock,design,bench --out build/signoff/cls_engine.function

early-engine: engine-place
	$(SIGNOFF) run signoff/cls_engine.toml -j $(JOBS) --early $(ENGINE_RESULT)/3_place.odb --out build/signoff/cls_engine.early

early-top: top-synth
	$(SIGNOFF) run signoff/cls_top.toml -j $(JOBS) --early $(TOP_RESULT)/1_synth.v --out build/signoff/cls_top.early
