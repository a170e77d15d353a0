# LEVEL ZTC_W
# The upright derivative. Its RTL and bench are revision 0x01's patched copy
# with ztc_w's own ID patch on top, in build/ztc_w. Its layout runs the same
# flow in a work folder of its own, with its own settings and the scripts of
# its own floorplan, pins and placement hook. Any target of this Makefile
# runs for ztc_w as ztc_w-TARGET.
ZTC_W_BUILD = $(BUILD)/ztc_w
ZTC_W_ECO   = $(BUILD)/eco/rev-01
ZTC_W_RTL   = $(addprefix $(ZTC_W_BUILD)/,$(RTL_FILES))
ZTC_W_WORK  = $(FLOW_ROOT)/$(ZTC_W_BUILD)/flow
ZTC_W_FLOW  = $(FLOW_ROOT)/flow/ztc_w

ZTC_W_VARS = BUILD=$(ZTC_W_BUILD) RTL_FILES="$(ZTC_W_RTL)" FLOW_WORK=$(ZTC_W_WORK) \
  FLOW_NETLIST=$(ZTC_W_WORK:/flow=/synth)/ztc.v FLOW_CONFIG=$(ZTC_W_FLOW)/config.mk \
  FLOW_FLOORPLAN_FILES="$(addprefix $(FLOW_ROOT)/flow/,metal_rev.tcl ztc_w/floorplan.tcl scan_swap.tcl pdn.tcl \
    ztc_w/post_pdn.tcl ztc_w/pins.tcl ztc_w/pin_order.csv spares.tcl spares.csv ties.tcl) $(ZTC_W_FLOW)/config.mk" \
  FLOW_PLACE_FILES="$(addprefix $(FLOW_ROOT)/flow/,ztc_w/pre_detail_place.tcl pre_detail_place.tcl \
    release_strips.tcl spare_clocks.tcl post_detail_place.tcl)" \
  FLOW_CTS_FILES="$(addprefix $(FLOW_ROOT)/,flow/config_backend.mk flow/ztc_w/pre_cts.tcl flow/cts.tcl \
    flow/post_cts.tcl tools/backend.mk tools/repair_missed.tcl)" \
  FLOW_GRT_FILES="$(addprefix $(FLOW_ROOT)/flow/,ztc_w/pre_global_route.tcl pre_global_route.tcl)" \
  VIEWS_DB=$(ZTC_W_BUILD)/flow/results/asap7/ztc/hold/6_final.odb VIEWS_PIN_ORDER=flow/ztc_w/pin_order.csv \
  VIEWS_COMMITTED=views/ztc_w ZTC_W_LEVEL=1 \
  RESET_ID=5A7C0200 CONFIG=signoff/ztc_w.toml GRADE_CONFIG=$(if $(filter 1000,$(CORE_PERIOD_PS)),signoff/ztc_w.toml,signoff/ztc_w_1200.toml)

# The patched copy: revision 0x01's, then ztc_w's own patches. A patch that
# no longer applies stops here.
$(ZTC_W_BUILD)/patched: $(ZTC_W_ECO)/patched ztc_w/rtl.patch ztc_w/tb.patch
	rm -rf $(ZTC_W_BUILD)/rtl $(ZTC_W_BUILD)/tb $@
	mkdir -p $(ZTC_W_BUILD)
	cp -r $(ZTC_W_ECO)/rtl $(ZTC_W_ECO)/tb $(ZTC_W_BUILD)/
	patch -p1 --no-backup-if-mismatch -d $(ZTC_W_BUILD) < ztc_w/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ZTC_W_BUILD) < ztc_w/tb.patch
	sed -e 's|$(ZTC_W_ECO)/|$(ZTC_W_BUILD)/|g' -e 's|"flow/config.mk"|"flow/ztc_w/config.mk"|' \
	  $(ZTC_W_ECO)/design.json > $(ZTC_W_BUILD)/design.json
	! grep -q 'eco/rev-01' $(ZTC_W_BUILD)/design.json
	touch $@

.PHONY: ztc_w-rtl
ztc_w-rtl: $(ZTC_W_BUILD)/patched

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

# HOLD REPAIR AFTER ROUTING
# The sign-off's extraction of the routed layout (stage base), then the repair
# of the ends under the hold aim on it, whose database becomes the variant
# hold; its final report and GDS follow there, and the sign-off reads them.
HOLD_EXTRACT = $(BUILD)/signoff/extract
HOLD_RESULTS = $(FLOW_WORK)/results/asap7/ztc/hold
HOLD_REPORTS = $(FLOW_WORK)/reports/asap7/ztc/hold

$(HOLD_EXTRACT)/parasitics/SS.spef $(HOLD_EXTRACT)/parasitics/FF.spef &: $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(dir $(HOLD_EXTRACT))
	$(SIGNOFF) run $(GRADE_CONFIG) -D stage=base --only parasitics -j 4 --out $(HOLD_EXTRACT) \
	  > $(HOLD_EXTRACT).log 2>&1 || { tail -5 $(HOLD_EXTRACT).log; exit 1; }
	test -s $(HOLD_EXTRACT)/parasitics/SS.spef && test -s $(HOLD_EXTRACT)/parasitics/FF.spef

$(HOLD_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(HOLD_EXTRACT)/parasitics/FF.spef \
    $(FLOW_ROOT)/flow/ztc_w/hold_repair.tcl
	rm -rf $(HOLD_RESULTS) $(HOLD_REPORTS)
	$(FLOW_ORFS) HOLD_REPAIR_SPEF_DIR=$(abspath $(HOLD_EXTRACT))/parasitics HOLD_REPAIR_RESULTS=$(HOLD_RESULTS) \
	  HOLD_REPAIR_REPORTS=$(HOLD_REPORTS) RUN_SCRIPT=$(FLOW_ROOT)/flow/ztc_w/hold_repair.tcl \
	  RUN_LOG_NAME_STEM=7_hold run
	grep -h "^hold repair:" $(FLOW_LOGS)/7_hold.log
	grep -q "^hold repair: database written" $(FLOW_LOGS)/7_hold.log

$(HOLD_RESULTS)/6_final.odb $(HOLD_RESULTS)/6_final.def $(HOLD_RESULTS)/6_final.v $(HOLD_RESULTS)/6_final.gds &: \
    $(HOLD_RESULTS)/6_1_fill.odb
	$(FLOW_ORFS) FLOW_VARIANT=hold do-6_report do-gds

.PHONY: flow-hold
flow-hold: $(HOLD_RESULTS)/6_final.def $(HOLD_RESULTS)/6_final.gds

# OWN CHECKS OF THE LEVEL
# ztc's checks on ztc_w's routed layout after the hold repair: flow and
# floorplan, Vt mix, spares, scan shift through every chain, the placed reset
# check and the equivalence of the routed netlist with ztc_w's RTL.
LEVEL_CHECKS ?= flow-check flow-floorplan-check check-vt-routed check-vt-routed-selftest check-spares \
  check-spares-selftest check-scan check-reset-x-placed equiv-flow
LEVEL_CHECK_ARGS = VT_DEF=$(HOLD_RESULTS)/6_final.def SPARES_DEF=$(HOLD_RESULTS)/6_final.def \
  SCAN_DEF=$(HOLD_RESULTS)/6_final.def SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.txt \
  FLOW_FINAL_NETLIST=$(HOLD_RESULTS)/6_final.v

.PHONY: level-checks
level-checks:
	@failed=""; \
	for check in $(LEVEL_CHECKS); do \
	  echo "=== $$check (ztc_w)"; \
	  $(MAKE) --no-print-directory $$check $(LEVEL_CHECK_ARGS) || failed="$$failed $$check"; \
	done; \
	echo "own checks of ztc_w that failed:$${failed:- none}"; \
	test -z "$$failed"

# SIGN-OFF OF THE LEVEL
# The layout through the hold repair, its views, its own checks, and both
# grades' configurations side by side with --record.
ZTC_W_GRADES ?= ztc_w ztc_w_1200

.PHONY: ztc_w-signoff ztc_w-grades
ztc_w-signoff: $(ZTC_W_BUILD)/patched
	$(MAKE) --no-print-directory ztc_w-flow-hold
	@status=0; \
	$(MAKE) --no-print-directory ztc_w-views || status=1; \
	$(MAKE) --no-print-directory ztc_w-level-checks || status=1; \
	$(MAKE) --no-print-directory ztc_w-grades || status=1; \
	exit $$status

ztc_w-grades: $(ZTC_W_BUILD)/patched
	@mkdir -p $(BUILD)/signoff; status=0; pids=""; \
	for grade in $(ZTC_W_GRADES); do \
	  $(SIGNOFF) run signoff/$$grade.toml --record --out $(BUILD)/signoff/$$grade -j 4 \
	    > $(BUILD)/signoff/$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(ZTC_W_GRADES); do \
	  echo "=== sign-off $$grade"; tail -40 $(BUILD)/signoff/$$grade.log; \
	  grep -q "^$$grade," runs/signoff.csv || { echo "runs/signoff.csv has no row of $$grade"; status=1; }; \
	done; \
	exit $$status

# make views takes in ztc_w's views, unless it was given another folder, as
# a metal change's views are
ifeq ($(ZTC_W_LEVEL)$(filter-out file,$(origin VIEWS_DIR)),)
views: ztc_w-views
endif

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

# FAULT BUILD
# A planted crossing fault needs only a netlist, so the synthesized netlist is
# written as the DEF that ztc_w's sign-off reads, the hold repair's.
.PHONY: level-fault-def
level-fault-def: $(FLOW_RESULTS)/1_synth.odb $(FLOW_ROOT)/flow/netlist_def.tcl
	mkdir -p $(HOLD_RESULTS)
	cp $(FLOW_RESULTS)/1_synth.odb $(HOLD_RESULTS)/1_synth.odb
	cd $(FLOW_WORK) && FLOW_RESULTS=$(HOLD_RESULTS) $(OPENROAD_EXE) -exit -no_init -no_splash $(FLOW_ROOT)/flow/netlist_def.tcl

# PICTURES
# Drawn by OpenROAD's viewer from the hold repair's routed DEF and the placed
# DEF, then cut to 64 colours so that they stay small for the README
ZTC_W_PICTURE_COLOURS = convert $(1) -colors 64 -strip PNG8:$(1)

.PHONY: level-pictures
level-pictures: $(HOLD_RESULTS)/6_final.def $(FLOW_WORK)/ztc_placed.def $(FLOW_ROOT)/flow/picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(HOLD_RESULTS)/6_final.def FLOW_PICTURE=$(FLOW_ROOT)/runs/ztc_w-layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit -gui $(FLOW_ROOT)/flow/picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(FLOW_WORK)/ztc_placed.def FLOW_PICTURE=$(FLOW_ROOT)/runs/ztc_w-placement.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit -gui $(FLOW_ROOT)/flow/picture.tcl
	$(call ZTC_W_PICTURE_COLOURS,$(FLOW_ROOT)/runs/ztc_w-layout.png)
	$(call ZTC_W_PICTURE_COLOURS,$(FLOW_ROOT)/runs/ztc_w-placement.png)
