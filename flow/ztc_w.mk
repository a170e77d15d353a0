# LEVEL ZTC_W
# The upright derivative. Its RTL and bench are revision 0x02's patched copy
# with ztc_w's own ID patch on top, in build/ztc_w. Its layout runs the same
# flow in a work folder of its own, with its own settings and the scripts of
# its own floorplan, pins and placement hook. Any target of this Makefile
# runs for ztc_w as ztc_w-TARGET.
ZTC_W_BUILD = $(BUILD)/ztc_w
ZTC_W_BASE  = $(REV_02_BUILD)
ZTC_W_RTL   = $(addprefix $(ZTC_W_BUILD)/,$(RTL_FILES))
ZTC_W_WORK  = $(FLOW_ROOT)/$(ZTC_W_BUILD)/flow
ZTC_W_FLOW  = $(FLOW_ROOT)/flow/ztc_w

ZTC_W_VARS = LEVEL=ztc_w BUILD=$(ZTC_W_BUILD) RTL_FILES="$(ZTC_W_RTL)" FLOW_WORK=$(ZTC_W_WORK) \
  FLOW_NETLIST=$(ZTC_W_WORK:/flow=/synth)/ztc.v FLOW_CONFIG=$(ZTC_W_FLOW)/config.mk \
  FLOW_FLOORPLAN_FILES="$(addprefix $(FLOW_ROOT)/flow/,metal_rev.tcl ztc_w/floorplan.tcl scan_swap.tcl pdn.tcl \
    ztc_w/post_pdn.tcl ztc_w/pins.tcl ztc_w/pin_order.csv spares.tcl spares.csv ties.tcl) $(ZTC_W_FLOW)/config.mk" \
  FLOW_PLACE_FILES="$(addprefix $(FLOW_ROOT)/flow/,ztc_w/pre_detail_place.tcl pre_detail_place.tcl \
    release_strips.tcl spare_clocks.tcl post_detail_place.tcl)" \
  FLOW_CTS_FILES="$(addprefix $(FLOW_ROOT)/,flow/config_backend.mk flow/ztc_w/pre_cts.tcl flow/cts.tcl \
    flow/post_cts.tcl tools/backend.mk tools/repair_missed.tcl)" \
  FLOW_GRT_FILES="$(addprefix $(FLOW_ROOT)/flow/,ztc_w/pre_global_route.tcl pre_global_route.tcl)" \
  VIEWS_DB=$(ZTC_W_BUILD)/flow/results/asap7/ztc/hold/6_final.odb VIEWS_PIN_ORDER=flow/ztc_w/pin_order.csv \
  VIEWS_COMMITTED=views/ztc_w LEVEL_GRADES="signoff/ztc_w signoff/ztc_w_1200" \
  RESET_ID=5A7C0201 CONFIG=signoff/ztc_w.toml GRADE_CONFIG=$(if $(filter 1000,$(CORE_PERIOD_PS)),signoff/ztc_w.toml,signoff/ztc_w_1200.toml)

# The patched copy: revision 0x02's, then ztc_w's own patches. A patch that
# no longer applies stops here.
$(ZTC_W_BUILD)/patched: $(ZTC_W_BASE)/patched ztc_w/rtl.patch ztc_w/tb.patch
	rm -rf $(ZTC_W_BUILD)/rtl $(ZTC_W_BUILD)/tb $@
	mkdir -p $(ZTC_W_BUILD)
	cp -r $(ZTC_W_BASE)/rtl $(ZTC_W_BASE)/tb $(ZTC_W_BUILD)/
	patch -p1 --no-backup-if-mismatch -d $(ZTC_W_BUILD) < ztc_w/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ZTC_W_BUILD) < ztc_w/tb.patch
	sed -e 's|$(ZTC_W_BASE)/|$(ZTC_W_BUILD)/|g' -e 's|"flow/config.mk"|"flow/ztc_w/config.mk"|' \
	  $(ZTC_W_BASE)/design.json > $(ZTC_W_BUILD)/design.json
	! grep -q 'rev-02' $(ZTC_W_BUILD)/design.json
	touch $@

.PHONY: ztc_w-rtl ztc_w-signoff
ztc_w-rtl: $(ZTC_W_BUILD)/patched

ztc_w-signoff:
	$(MAKE) --no-print-directory ztc_w-level-signoff

# The patched bench in the sign-off's two-state simulator and in four states
.PHONY: ztc_w-bench ztc_w-bench-4state
ztc_w-bench: $(ZTC_W_BUILD)/patched
	$(SIGNOFF) run signoff/ztc_w.toml --only design,bench -j 4 --out $(BUILD)/signoff/ztc_w-bench

ztc_w-bench-4state: $(ZTC_W_BUILD)/patched
	$(MAKE) --no-print-directory bench-4state BENCH_RTL='$(ZTC_W_BUILD)/rtl/*.sv' BENCH_TB=$(ZTC_W_BUILD)/tb/ztc_tb.sv \
	  BENCH_DESIGN=$(ZTC_W_BUILD)/design.json BENCH_OUT=$(CHECK_DIR)/ztc_w-bench

ztc_w-%: $(ZTC_W_BUILD)/patched FORCE
	$(MAKE) --no-print-directory $* $(ZTC_W_VARS)

# RAW-READ REPORT
# The raw row register's place against the raw banks' read pins, and the
# worst paths through it, on a placed or globally routed database:
# make ztc_w-flow-raw-read REPORT_STAGE=3_place
REPORT_STAGE ?= 3_place
.PHONY: flow-raw-read
flow-raw-read: $(FLOW_RESULTS)/$(REPORT_STAGE).odb $(FLOW_ROOT)/flow/ztc_w/report_raw_read.tcl
	$(FLOW_ORFS) REPORT_DB=$(REPORT_STAGE).odb REPORT_SDC=$(REPORT_STAGE).sdc REPORT_STAGE=$(REPORT_STAGE) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/ztc_w/report_raw_read.tcl RUN_LOG_NAME_STEM=raw_read_$(REPORT_STAGE) run
	cat $(FLOW_REPORTS)/raw_read_$(REPORT_STAGE).txt

# CELL BUDGET
# Routed cells by part, as the specification's budget counts them, on the
# hold repair's variant (BUDGET_DB names another database)
BUDGET_DB ?= $(HOLD_RESULTS)/6_final.odb
.PHONY: flow-budget
flow-budget: $(FLOW_ROOT)/flow/ztc_w/report_budget.tcl
	test -f $(BUDGET_DB)
	BUDGET_DB=$(BUDGET_DB) $(OPENROAD_EXE) -exit -no_init -no_splash $< > $(FLOW_REPORTS)/budget.log 2>&1 \
	  || { tail -5 $(FLOW_REPORTS)/budget.log; exit 1; }
	grep '^budget' $(FLOW_REPORTS)/budget.log

