# Etampes-ZTC: every result is rebuilt from the committed files with one make command.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ztc.toml

# GRADE
# core_clk's period in ps. Synthesis, the layout, CI's flow and the early check
# read it, and so do the constraints, which take 833 when it is unset, so every
# build is timed at the 1.2 GHz grade. The 1.0 GHz configuration signs off the
# same layout at 1000. A stamp under the build folder changes only with the
# value, so synthesis reruns when the grade changes.
export CORE_PERIOD_PS ?= 833
GRADE_STAMP := $(BUILD)/grade/core_period_ps
$(shell mkdir -p $(BUILD)/grade && { echo $(CORE_PERIOD_PS) | cmp -s - $(GRADE_STAMP) || echo $(CORE_PERIOD_PS) > $(GRADE_STAMP); })
# The sign-off configuration of the grade that the build is timed at
GRADE_CONFIG := $(if $(filter 1000,$(CORE_PERIOD_PS)),signoff/ztc.toml,signoff/ztc_1200.toml)

.PHONY: all ci model-test cases unit bench coverage mutants clean

all: ci

# MODEL
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# UNIT BENCHES
unit:
	bash tb/unit/run.sh

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j 8 --out $(BUILD)/signoff/mutants

# TOOLS AND FLOW
include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include flow/backend.mk
include flow/views.mk
include checks/spares.mk
include flow/ztc_w.mk

# CI
CI_STEPS ?= model-test unit bench bench-4state eco-bench eco-bench-4state coverage mutants synth equiv-synth equiv-fault check-reset-x check-reset-x-selftest flow-ci flow-def equiv-flow flow-early check-scan check-scan-selftest

ci:
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); failed="$$failed $$step"; fi; \
	done; \
	echo "ci steps that failed:$${failed:- none}"; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

clean:
	rm -rf $(BUILD)/*
