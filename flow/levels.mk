# LEVELS
# A delivered level is a patched copy of main's RTL and bench in a build folder
# of its own, laid out by the shared flow with the level's own settings. Each
# level's make include names its copy and passes its variables, so that
# LEVEL-TARGET runs any target for it. The targets below serve every level.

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
    $(FLOW_ROOT)/flow/hold_repair.tcl
	rm -rf $(HOLD_RESULTS) $(HOLD_REPORTS)
	$(FLOW_ORFS) HOLD_REPAIR_SPEF_DIR=$(abspath $(HOLD_EXTRACT))/parasitics HOLD_REPAIR_RESULTS=$(HOLD_RESULTS) \
	  HOLD_REPAIR_REPORTS=$(HOLD_REPORTS) RUN_SCRIPT=$(FLOW_ROOT)/flow/hold_repair.tcl \
	  RUN_LOG_NAME_STEM=7_hold run
	grep -h "^hold repair:" $(FLOW_LOGS)/7_hold.log
	grep -q "^hold repair: database written" $(FLOW_LOGS)/7_hold.log

$(HOLD_RESULTS)/6_final.odb $(HOLD_RESULTS)/6_final.def $(HOLD_RESULTS)/6_final.v $(HOLD_RESULTS)/6_final.gds &: \
    $(HOLD_RESULTS)/6_1_fill.odb
	$(FLOW_ORFS) FLOW_VARIANT=hold do-6_report do-gds

.PHONY: flow-hold
flow-hold: $(HOLD_RESULTS)/6_final.def $(HOLD_RESULTS)/6_final.gds

# OWN CHECKS OF A LEVEL
# The project's checks on the level's routed layout after the hold repair:
# flow and floorplan, Vt mix, spares, scan shift through every chain, the
# placed reset check and the equivalence of the routed netlist with the
# level's RTL.
LEVEL_CHECKS ?= flow-check flow-floorplan-check check-vt-routed check-vt-routed-selftest check-spares \
  check-spares-selftest check-scan check-reset-x-placed equiv-flow
LEVEL_CHECK_ARGS = VT_DEF=$(HOLD_RESULTS)/6_final.def SPARES_DEF=$(HOLD_RESULTS)/6_final.def \
  SCAN_DEF=$(HOLD_RESULTS)/6_final.def SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.txt \
  FLOW_FINAL_NETLIST=$(HOLD_RESULTS)/6_final.v

.PHONY: level-checks
level-checks:
	@failed=""; \
	for check in $(LEVEL_CHECKS); do \
	  echo "=== $$check ($(LEVEL))"; \
	  $(MAKE) --no-print-directory $$check $(LEVEL_CHECK_ARGS) || failed="$$failed $$check"; \
	done; \
	echo "own checks of $(LEVEL) that failed:$${failed:- none}"; \
	test -z "$$failed"

# SIGN-OFF OF A LEVEL
# The layout through the hold repair, its views, its own checks, and both
# grades' configurations side by side with --record. LEVEL_GRADES names the
# configurations without their .toml; each records under its own name. The
# sign-off runs without this make's flags and without the level's variables,
# which would otherwise reach the builds of its planted faults (make
# LEVEL-rtl) through the environment.
LEVEL_VARIABLES = $(sort $(foreach word,$(REV_02_VARS) $(ZTC_W_VARS),$(if $(findstring =,$(word)),$(firstword $(subst =, ,$(word))))))
.PHONY: level-signoff level-grades
level-signoff:
	$(MAKE) --no-print-directory flow-hold
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory level-checks || status=1; \
	$(MAKE) --no-print-directory level-grades || status=1; \
	exit $$status

level-grades:
	@mkdir -p $(BUILD)/signoff; status=0; pids=""; \
	for config in $(LEVEL_GRADES); do \
	  grade=$$(basename $$config); \
	  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(addprefix -u ,$(LEVEL_VARIABLES)) $(SIGNOFF) run $$config.toml --record --out $(BUILD)/signoff/$$grade -j 4 \
	    > $(BUILD)/signoff/$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(LEVEL_GRADES); do \
	  grade=$$(basename $$config); \
	  echo "=== sign-off $$grade ($(LEVEL))"; tail -40 $(BUILD)/signoff/$$grade.log; \
	  grep -q "^$$grade," runs/signoff.csv || { echo "runs/signoff.csv has no row of $$grade"; status=1; }; \
	done; \
	exit $$status

# FAULT BUILD
# A planted crossing fault needs only a netlist, so the synthesized netlist is
# written as the DEF that the level's sign-off reads, the hold repair's.
.PHONY: level-fault-def
level-fault-def: $(FLOW_RESULTS)/1_synth.odb $(FLOW_ROOT)/flow/netlist_def.tcl
	mkdir -p $(HOLD_RESULTS)
	cp $(FLOW_RESULTS)/1_synth.odb $(HOLD_RESULTS)/1_synth.odb
	cd $(FLOW_WORK) && FLOW_RESULTS=$(HOLD_RESULTS) $(OPENROAD_EXE) -exit -no_init -no_splash $(FLOW_ROOT)/flow/netlist_def.tcl

# PICTURES
# Drawn by OpenROAD's viewer from the hold repair's routed DEF and the placed
# DEF, then cut to 64 colours so that they stay small for the README
LEVEL_PICTURE_COLOURS = convert $(1) -colors 64 -strip PNG8:$(1)

.PHONY: level-pictures
level-pictures: $(HOLD_RESULTS)/6_final.def $(FLOW_WORK)/ztc_placed.def $(FLOW_ROOT)/flow/picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(HOLD_RESULTS)/6_final.def FLOW_PICTURE=$(FLOW_ROOT)/runs/$(LEVEL)-layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit -gui $(FLOW_ROOT)/flow/picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(FLOW_WORK)/ztc_placed.def FLOW_PICTURE=$(FLOW_ROOT)/runs/$(LEVEL)-placement.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit -gui $(FLOW_ROOT)/flow/picture.tcl
	$(call LEVEL_PICTURE_COLOURS,$(FLOW_ROOT)/runs/$(LEVEL)-layout.png)
	$(call LEVEL_PICTURE_COLOURS,$(FLOW_ROOT)/runs/$(LEVEL)-placement.png)
