# Etampes-ZTC: every result is rebuilt from the committed files with one make command.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ztc.toml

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

# CI
CI_STEPS ?= model-test unit bench bench-4state coverage mutants synth equiv-synth equiv-fault check-reset-x check-reset-x-selftest flow-ci flow-def equiv-flow flow-early check-scan check-scan-selftest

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
