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
# On main's RTL, or as LEVEL-unit on a level's patched copy with its ID
UNIT_RTL = $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))
unit:
	UNIT_RTL=$(UNIT_RTL) UNIT_BUILD=$(BUILD)/unit UNIT_ID=$(RESET_ID) bash tb/unit/run.sh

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
include flow/levels.mk
include flow/rev-02.mk
include flow/ztc_w.mk

# CI
# The steps of ztc_w run in a second line beside ztc's, once revision 0x02's
# patched copy, which both read, is made, so that the two flows share the
# cores. Each line counts its own steps, and every step of both counts.
CI_STEPS ?= model-test unit rev-02-rtl rev-02-unit bench bench-4state rev-02-bench rev-02-bench-4state coverage mutants synth equiv-synth \
  equiv-fault check-reset-x check-reset-x-selftest flow-ci flow-def equiv-flow flow-early check-scan check-scan-selftest
CI_ZTC_W_STEPS ?= ztc_w-unit ztc_w-bench ztc_w-bench-4state ztc_w-synth ztc_w-check-reset-x ztc_w-flow-ci ztc_w-flow-def \
  ztc_w-equiv-flow ztc_w-flow-early
CI_ZTC_W_AFTER ?= rev-02-rtl
CI_LOG = $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOG); rm -f $(CI_LOG)/*.status; start=$$(date +%s); \
	run_steps() { \
	  for step in "$$@"; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo "$$step 0" >> $(CI_LOG)/$$line.status; \
	    else echo "$$step 1" >> $(CI_LOG)/$$line.status; fi; \
	  done; \
	}; \
	line=ztc; side=""; \
	for step in $(CI_STEPS); do \
	  run_steps $$step; \
	  if [ "$$step" = "$(CI_ZTC_W_AFTER)" ] && [ -n "$(CI_ZTC_W_STEPS)" ]; then \
	    (line=ztc_w; run_steps $(CI_ZTC_W_STEPS) > $(CI_LOG)/ztc_w.log 2>&1) & side=$$!; \
	  fi; \
	done; \
	if [ -n "$$side" ]; then wait $$side; echo "=== steps of ztc_w, run beside ztc's"; cat $(CI_LOG)/ztc_w.log; fi; \
	cat $(CI_LOG)/*.status > $(CI_LOG)/all.status; \
	expected=$$(echo $(CI_STEPS) $(if $(CI_ZTC_W_STEPS),$(CI_ZTC_W_STEPS)) | wc -w); \
	test "$$(wc -l < $(CI_LOG)/all.status)" -eq "$$expected" \
	  || { echo "ci: $$(wc -l < $(CI_LOG)/all.status) of $$expected steps gave a status"; echo "missing 1" >> $(CI_LOG)/all.status; }; \
	pass=$$(grep -c ' 0$$' $(CI_LOG)/all.status); fail=$$(grep -c ' 1$$' $(CI_LOG)/all.status); \
	awk '$$2 == 1 { failed = failed " " $$1 } END { print "ci steps that failed:" (failed == "" ? " none" : failed) }' \
	  $(CI_LOG)/all.status; \
	echo "ci time: $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

clean:
	rm -rf $(BUILD)/*
