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
# The ID that the read after reset must return, when not release 1.3's
RESET_ID ?=
RESET_VERDICT := ^reset X check: (PASS|FAIL)

# $(1) netlist, $(2) run folder
define reset_xcheck
	$(call check_inputs,reset X check,$(1),$(2))
	$(CHECK_SIM) --top reset_xcheck_tb $(2)/ztc.v checks/reset_xcheck_tb.sv $(if $(RESET_ID),+id=$(RESET_ID)) > $(2)/sim.log 2>&1; \
	  echo $$? > $(2)/exit
	@grep -E -q '$(RESET_VERDICT)' $(2)/sim.log \
	  || echo "reset X check: FAIL (no verdict, exit $$(cat $(2)/exit), see $(2)/sim.log)" >> $(2)/sim.log
endef

check-reset-x:
	$(call reset_xcheck,$(RESET_NETLIST),$(CHECK_DIR)/reset)
	@grep -E -v 'readmem' $(CHECK_DIR)/reset/sim.log | head -24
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

# SCAN
# The chains are stitched after global placement, so the placed DEF is the
# first view that holds them. laypnr writes its netlist, scan_chains.py traces
# every chain from scan_out back to scan_in and writes each one's length and
# inversion parity, and the shift bench runs a random pattern through all 17.
PYTHON      ?= python3
OPENROAD_EXE ?= laypnr
ASAP7_LEF   ?= $(FLOW_HOME)/platforms/asap7/lef
SCAN_LEFS    = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_64x64,$(ASAP7_LEF)/$(macro).lef)
SCAN_DEF    ?= $(BUILD)/flow/ztc_placed.def
SCAN_REPORT ?= $(BUILD)/flow/reports/asap7/ztc/base/scan_chains.txt
SCAN_FROM_DEF := $(CHECK_DIR)/scan_netlist/ztc.v
SCAN_NETLIST ?= $(SCAN_FROM_DEF)
SCAN_SEED   ?= 1
SCAN_VERDICT := ^scan (chain trace|shift check): (PASS|FAIL)

.PHONY: scan-netlist check-scan check-scan-selftest check-reset-x-placed

# A netlist given on the command line is taken as it is.
scan-netlist:
	@if test "$(SCAN_NETLIST)" = "$(SCAN_FROM_DEF)"; then \
	  test -f $(SCAN_DEF) || { echo "scan shift check: FAIL (no placed DEF $(SCAN_DEF))"; exit 1; }; \
	  mkdir -p $(dir $(SCAN_FROM_DEF)); \
	  echo "writing $(SCAN_FROM_DEF) from $(SCAN_DEF)"; \
	  SCAN_LEFS="$(SCAN_LEFS)" SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$(SCAN_FROM_DEF) \
	    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(CHECK_THREADS) \
	    checks/scan_netlist.tcl > $(dir $(SCAN_FROM_DEF))write.log 2>&1 \
	    || { tail -5 $(dir $(SCAN_FROM_DEF))write.log; echo "scan shift check: FAIL (no netlist from $(SCAN_DEF))"; exit 1; }; \
	fi

# $(1) netlist, $(2) run folder, $(3) stitch report or empty
define scan_check
	$(call check_inputs,scan shift check,$(1),$(2))
	$(PYTHON) checks/scan_chains.py $(2)/ztc.v --models $(CELL_MODELS) $(MACRO_MODELS) \
	  $(if $(3),--report $(3)) --out $(2)/chains.hex > $(2)/trace.log 2>&1; echo $$? > $(2)/trace_exit
	@echo "shift simulation in $(2)"
	@if test "$$(cat $(2)/trace_exit)" = 0; then \
	  $(CHECK_SIM) --top scan_shift_tb $(2)/ztc.v checks/scan_shift_tb.sv +chains=$(2)/chains.hex +seed=$(SCAN_SEED) \
	    > $(2)/sim.log 2>&1; echo $$? > $(2)/exit; \
	else \
	  echo "scan shift check: FAIL (not run, the chain trace failed)" > $(2)/sim.log; echo 1 > $(2)/exit; \
	fi
	@grep -E -q '^scan chain trace: (PASS|FAIL)' $(2)/trace.log \
	  || echo "scan chain trace: FAIL (no verdict, exit $$(cat $(2)/trace_exit), see $(2)/trace.log)" >> $(2)/trace.log
	@grep -E -q '^scan shift check: (PASS|FAIL)' $(2)/sim.log \
	  || echo "scan shift check: FAIL (no verdict, exit $$(cat $(2)/exit), see $(2)/sim.log)" >> $(2)/sim.log
endef

# The stitch's chain list is compared when the netlist comes from the flow's DEF.
check-scan: scan-netlist
	@test "$(SCAN_NETLIST)" != "$(SCAN_FROM_DEF)" || test -f $(SCAN_REPORT) \
	  || { echo "scan chain trace: FAIL (no stitch list $(SCAN_REPORT))"; exit 1; }
	$(call scan_check,$(SCAN_NETLIST),$(CHECK_DIR)/scan,$(if $(filter $(SCAN_FROM_DEF),$(SCAN_NETLIST)),$(SCAN_REPORT)))
	@cat $(CHECK_DIR)/scan/trace.log
	@grep -E -v 'readmem' $(CHECK_DIR)/scan/sim.log | head -40
	@test "$$(cat $(CHECK_DIR)/scan/trace_exit)" = 0 && test "$$(cat $(CHECK_DIR)/scan/exit)" = 0 \
	  && grep -q '^scan shift check: PASS' $(CHECK_DIR)/scan/sim.log

# Two broken copies must each fail: one flop's scan input tied low, which the
# trace must find, and one clock gate's test enable tied low, which only the
# shift can show.
check-scan-selftest: scan-netlist
	@test -f $(SCAN_NETLIST) || { echo "scan selftest: FAIL (no netlist $(SCAN_NETLIST))"; exit 1; }
	perl -pe 'if (/^\s*\.SI\(/ && ++$$count == 1000) { s/\.SI\([^)]*\)/.SI(1\x27b0)/ }' \
	  $(SCAN_NETLIST) > $(CHECK_DIR)/scan_cut.v
	perl -0pe 's/(ICGx\d\w*_ASAP7_75t_\w+\s+\S+\s*\([^;]*?\.SE\()[^)]*\)/$${1}1\x27b0)/' \
	  $(SCAN_NETLIST) > $(CHECK_DIR)/scan_gate.v
	@for fault in cut gate; do \
	  test $$(diff $(SCAN_NETLIST) $(CHECK_DIR)/scan_$$fault.v | grep -c "^>.*1'b0") -eq 1 \
	    || { echo "scan selftest: FAIL (the $$fault fault was not made)"; exit 1; }; \
	done
	$(call scan_check,$(CHECK_DIR)/scan_cut.v,$(CHECK_DIR)/scan_cut,)
	$(call scan_check,$(CHECK_DIR)/scan_gate.v,$(CHECK_DIR)/scan_gate,)
	@grep -h -E '$(SCAN_VERDICT)' $(CHECK_DIR)/scan_cut/trace.log $(CHECK_DIR)/scan_cut/sim.log \
	  $(CHECK_DIR)/scan_gate/trace.log $(CHECK_DIR)/scan_gate/sim.log
	@if grep -q '^scan chain trace: FAIL ([0-9]* errors)' $(CHECK_DIR)/scan_cut/trace.log \
	    && grep -q '^scan chain trace: PASS' $(CHECK_DIR)/scan_gate/trace.log \
	    && test "$$(cat $(CHECK_DIR)/scan_gate/exit)" != 0 \
	    && grep -q '^scan shift check: FAIL ([0-9]* errors)' $(CHECK_DIR)/scan_gate/sim.log; then \
	  echo "scan selftest: PASS (a cut scan input fails the trace, a gated clock in shift fails the shift)"; \
	else \
	  echo "scan selftest: FAIL (a broken copy passed or ended without its verdict)"; exit 1; \
	fi

# The reset check on the placed netlist, whose scan flops must hold still with scan_en low
check-reset-x-placed: scan-netlist
	$(call reset_xcheck,$(SCAN_NETLIST),$(CHECK_DIR)/reset_placed)
	@grep -E -v 'readmem' $(CHECK_DIR)/reset_placed/sim.log | head -24
	@test "$$(cat $(CHECK_DIR)/reset_placed/exit)" = 0 && grep -q '^reset X check: PASS' $(CHECK_DIR)/reset_placed/sim.log

# TOP-LEVEL BENCH IN FOUR STATES
# Every run of design.json's bench in poppy, from X, with the macro models that read X
# after a cycle without a read, so lost hold registers (R7) show as unknown sectors.
# A metal revision's patched copy runs through the same rule with its own RTL,
# bench, design.json and output folder.
BENCH_RTL    ?= rtl/*.sv
BENCH_TB     ?= tb/ztc_tb.sv
BENCH_DESIGN ?= design.json
BENCH_OUT    ?= $(CHECK_DIR)/bench
BENCH_RUNS   ?= $(shell python3 -c 'import json, sys; print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN))

.PHONY: bench-4state
bench-4state:
	@test -n "$(BENCH_RUNS)" || { echo "four-state bench: FAIL (no runs in $(BENCH_DESIGN))"; exit 1; }
	@mkdir -p $(BENCH_OUT)
	@fail=0; for run in $(BENCH_RUNS); do \
	  timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top ztc_tb \
	    $(BENCH_RTL) tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv \
	    tb/macros/ICGx1_ASAP7_75t_L.sv tb/cells/TIEHIx1_ASAP7_75t_L.sv tb/cells/TIELOx1_ASAP7_75t_L.sv \
	    $(BENCH_TB) +test=$$run +period_ns=1 > $(BENCH_OUT)/$$run.log 2>&1; \
	  if [ "$$(tail -1 $(BENCH_OUT)/$$run.log)" = "BENCH PASS" ]; then echo "four-state bench test=$$run: PASS"; \
	  else echo "four-state bench test=$$run: FAIL (see $(BENCH_OUT)/$$run.log)"; fail=1; fi; \
	done; test $$fail -eq 0
