# GATE-LEVEL CHECKS
# poppy runs the netlists from an unknown start with the kit's cell models read
# in place. The kit ships RVT models only, so each run works on a copy of the
# netlist in which every L and SL cell is named by its RVT twin, whose function
# is the same. A missing netlist, model or verdict line fails the check.
BUILD         ?= build
SIM_EXE       ?= poppy
CHECK_DIR     := $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 600
CELL_VERILOG  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    = $(wildcard $(CELL_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_VERILOG)/empty.v
MACRO_MODELS  := $(addprefix tb/macros/,fakeram7_64x256.sv fakeram_256x64.sv fakeregfile_64x64.sv)

CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) \
  $(addprefix -v ,$(CELL_MODELS)) $(MACRO_MODELS)

.PHONY: check-reset-x check-reset-x-selftest

# $(1) check name, $(2) netlist, $(3) run folder
define check_inputs
	@test -f $(2) || { echo "$(1): FAIL (no netlist $(2))"; exit 1; }
	@test -n "$(wildcard $(CELL_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_*.v)" || { echo "$(1): FAIL (no cell models in $(CELL_VERILOG))"; exit 1; }
	@for model in $(MACRO_MODELS); do test -f $$model || { echo "$(1): FAIL (no model $$model)"; exit 1; }; done
	@rm -rf $(3)
	@mkdir -p $(3)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(2) > $(3)/ztc.v
endef

# RESET
# Both resets from an unknown start, then an ID read and one tile.
RESET_NETLIST ?= $(SYNTH_DIR)/ztc.v
RESET_VERDICT := ^reset X check: (PASS|FAIL)

# $(1) netlist, $(2) run folder
define reset_xcheck
	$(call check_inputs,reset X check,$(1),$(2))
	$(CHECK_SIM) --top reset_xcheck_tb $(2)/ztc.v checks/reset_xcheck_tb.sv > $(2)/sim.log 2>&1; \
	  echo $$? > $(2)/exit
	@grep -E -q '$(RESET_VERDICT)' $(2)/sim.log \
	  || echo "reset X check: FAIL (no verdict, exit $$(cat $(2)/exit), see $(2)/sim.log)" >> $(2)/sim.log
endef

check-reset-x:
	$(call reset_xcheck,$(RESET_NETLIST),$(CHECK_DIR)/reset)
	@grep -E -v 'no time unit|readmem' $(CHECK_DIR)/reset/sim.log | head -24
	@test "$$(cat $(CHECK_DIR)/reset/exit)" = 0 && grep -q '^reset X check: PASS' $(CHECK_DIR)/reset/sim.log

# The same run on a copy whose core reset synchronizer has lost its reset must
# fail on unknown outputs, or the check above proves nothing.
check-reset-x-selftest:
	@test -f $(RESET_NETLIST) || { echo "reset X selftest: FAIL (no netlist $(RESET_NETLIST))"; exit 1; }
	@mkdir -p $(CHECK_DIR)/reset_cut
	perl -0pe 's/(DFFASRHQNx\d_ASAP7_75t_\w+\s+\\u_core_reset_sync\.\S+\s*\([^;]*?\.RESETN\()[^)]*\)/$${1}1\x27b1)/g' \
	  $(RESET_NETLIST) > $(CHECK_DIR)/reset_cut.v
	@test $$(diff $(RESET_NETLIST) $(CHECK_DIR)/reset_cut.v | grep -c "^>.*RESETN(1'b1)") -eq 2 \
	  || { echo "reset X selftest: FAIL (the synchronizer's two reset pins were not found)"; exit 1; }
	$(call reset_xcheck,$(CHECK_DIR)/reset_cut.v,$(CHECK_DIR)/reset_cut)
	@grep -E '$(RESET_VERDICT)' $(CHECK_DIR)/reset_cut/sim.log
	@if test "$$(cat $(CHECK_DIR)/reset_cut/exit)" != 0 \
	    && grep -E -q '^reset X check: FAIL \([0-9]+ errors\)' $(CHECK_DIR)/reset_cut/sim.log \
	    && grep -q 'is unknown' $(CHECK_DIR)/reset_cut/sim.log; then \
	  echo "reset X selftest: PASS (the check fails without the core reset)"; \
	else \
	  echo "reset X selftest: FAIL (the check passed or ended without its verdict)"; exit 1; \
	fi
