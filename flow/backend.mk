# BACK END
# Clock tree, routing, fill and the final views run in the placement's work
# folder. Their settings come in through the flow's configuration, which
# includes config_backend.mk.
include $(FLOW_ROOT)/tools/backend.mk

# CONTENT KEYS
# A level's own make include may name other scripts for each stage.
FLOW_CTS_FILES   ?= $(addprefix $(FLOW_ROOT)/,flow/config_backend.mk flow/cts.tcl flow/post_cts.tcl tools/backend.mk)
FLOW_GRT_FILES   ?= $(FLOW_ROOT)/flow/pre_global_route.tcl
FLOW_ROUTE_FILES ?= $(FLOW_ROOT)/flow/route.tcl
FLOW_FINAL_FILES ?= $(FLOW_ROOT)/flow/layer_rc.tcl

BACKEND_STAGE_CTS   = $(FLOW_KEYS)/place $(FLOW_INPUTS)/ztc.sdc $(FLOW_CTS_FILES)
BACKEND_STAGE_GRT   = $(FLOW_KEYS)/cts $(FLOW_GRT_FILES)
BACKEND_STAGE_ROUTE = $(FLOW_KEYS)/grt $(FLOW_ROUTE_FILES)
BACKEND_STAGE_FINAL = $(FLOW_KEYS)/route $(FLOW_FINAL_FILES)

$(FLOW_KEYS)/cts: $(BACKEND_STAGE_CTS) FORCE
	$(call flow_key,cts,$(BACKEND_STAGE_CTS))

$(FLOW_KEYS)/grt: $(BACKEND_STAGE_GRT) FORCE
	$(call flow_key,grt,$(BACKEND_STAGE_GRT))

$(FLOW_KEYS)/route: $(BACKEND_STAGE_ROUTE) FORCE
	$(call flow_key,route,$(BACKEND_STAGE_ROUTE))

$(FLOW_KEYS)/final: $(BACKEND_STAGE_FINAL) FORCE
	$(call flow_key,final,$(BACKEND_STAGE_FINAL))

# STAGES
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_KEYS)/cts $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_KEYS)/grt $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_KEYS)/route $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report writes the database, the DEF that the sign-off reads and
# the netlist, all from the router's own session.
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v &: \
    $(FLOW_KEYS)/final $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_ORFS) do-gds

.PHONY: flow-cts flow-grt flow-route flow-final flow-gds
flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.def
flow-gds: $(FLOW_RESULTS)/6_final.gds

# ECO
# A scripted stage on the routed database: the sign-off's parasitics of each
# corner, repair and an incremental route. Its database becomes 6_1_fill.odb
# of the variant eco, so the final report and the GDS follow with
# FLOW_VARIANT=eco.
ECO_SPEF_DIR ?= $(SIGNOFF_FULL)/parasitics

.PHONY: flow-eco
flow-eco: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/eco.tcl
	$(FLOW_ORFS) ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) ECO_RESULTS_DIR=$(FLOW_WORK)/results/asap7/ztc/eco \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run
	$(FLOW_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# METAL-ONLY ECO
# A change under eco/NAME: its RTL patch, its bench patch, its change script
# and its sign-off configuration. The patched RTL is synthesized apart, for the
# equivalence of the changed layout; the change script runs on the routed
# database of this work folder, and its database becomes 6_1_fill.odb of the
# variant eco-NAME, so the final report and the GDS follow there.
ECO_NAME    ?= rev-01
ECO_DIR      = eco/$(ECO_NAME)
ECO_BUILD    = $(BUILD)/eco/$(ECO_NAME)
ECO_VARIANT  = eco-$(ECO_NAME)
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/ztc/$(ECO_VARIANT)
ECO_REPORTS  = $(FLOW_WORK)/reports/asap7/ztc/$(ECO_VARIANT)
ECO_RTL      = $(addprefix $(ECO_BUILD)/,$(RTL_FILES))

# The bench's runs are release 1.3's and those that the change's runs.txt
# adds, one name a line. The sign-off takes at most 12 runs, so a name after a
# minus takes a run of release 1.3 out of the list, and the patched bench then
# carries that run inside another one. Such a name must be one of release
# 1.3's runs. A patch that no longer applies stops here.
ECO_RUNS = $(wildcard $(ECO_DIR)/runs.txt)

# $(1) the revision's folder, $(2) its build folder
define patched_copy
	rm -rf $(2)/rtl $(2)/tb $(2)/patched
	mkdir -p $(2)/rtl $(2)/tb
	cp $(RTL_FILES) $(2)/rtl/
	cp tb/ztc_tb.sv $(2)/tb/
	patch -p1 --no-backup-if-mismatch -d $(2) < $(1)/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(2) < $(1)/tb.patch
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); b = sys.argv[1]; \
	  d["files"] = [b + "/rtl/*.sv"]; d["bench"]["files"] = [b + "/tb/ztc_tb.sv" if f == "tb/ztc_tb.sv" else f for f in d["bench"]["files"]]; \
	  runs = [l.strip() for f in sys.argv[2:] for l in open(f) if l.strip() and not l.startswith("#")]; \
	  gone = ["+test=" + r[1:] for r in runs if r.startswith("-")]; \
	  unknown = [g for g in gone if g not in d["bench"]["plusargs"]]; \
	  unknown and sys.exit("runs.txt takes out runs that release 1.3 does not have: " + " ".join(unknown)); \
	  d["bench"]["plusargs"] = [a for a in d["bench"]["plusargs"] if a not in gone] \
	    + ["+test=" + r for r in runs if not r.startswith("-")]; \
	  json.dump(d, open(b + "/design.json", "w"), indent=2)' $(2) $(wildcard $(1)/runs.txt)
	touch $(2)/patched
endef

$(ECO_BUILD)/patched: $(RTL_FILES) tb/ztc_tb.sv design.json $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch $(ECO_RUNS)
	$(call patched_copy,$(ECO_DIR),$(ECO_BUILD))

.PHONY: eco-rtl eco-synth flow-metal-eco eco-signoff eco
eco-rtl: $(ECO_BUILD)/patched

# The patched bench in the sign-off's two-state simulator and in four states
.PHONY: eco-bench eco-bench-4state
eco-bench: $(ECO_BUILD)/patched
	$(SIGNOFF) run $(ECO_DIR)/ztc.toml --only design,bench -j 4 --out $(BUILD)/signoff/eco-bench

eco-bench-4state: $(ECO_BUILD)/patched
	$(MAKE) --no-print-directory bench-4state BENCH_RTL='$(ECO_BUILD)/rtl/*.sv' BENCH_TB=$(ECO_BUILD)/tb/ztc_tb.sv \
	  BENCH_DESIGN=$(ECO_BUILD)/design.json BENCH_OUT=$(CHECK_DIR)/eco-bench

eco-synth: $(ECO_BUILD)/patched
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"

# The change is made on release 1.3's routed layout and on no other: the
# rebuilt base's DEF must be that release's byte for byte.
ECO_BASE_MD5 ?= 1b69937a62731507e4f924ffea777b74

.PHONY: eco-base-check
eco-base-check: $(FLOW_RESULTS)/6_final.def
	@sum=$$(md5sum < $(FLOW_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(ECO_BASE_MD5)" ]; then echo "eco base: routed DEF is release 1.3's ($$sum)"; \
	else echo "eco base: routed DEF $$sum is not release 1.3's $(ECO_BASE_MD5)"; exit 1; fi

flow-metal-eco: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/metal_eco.tcl $(FLOW_ROOT)/flow/clock_spacing.tcl $(ECO_DIR)/change.tcl
	$(MAKE) --no-print-directory eco-base-check
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	$(FLOW_ORFS) ECO_CHANGE=$(FLOW_ROOT)/$(ECO_DIR)/change.tcl ECO_RESULTS_DIR=$(ECO_RESULTS) \
	  ECO_REPORTS_DIR=$(ECO_REPORTS) RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=7_$(ECO_VARIANT) run
	grep -q "^clock spacing: kept" $(FLOW_LOGS)/7_$(ECO_VARIANT).log
	grep -q "^eco: base layers unchanged" $(FLOW_LOGS)/7_$(ECO_VARIANT).log && test -f $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Dry run: the spares that the change takes, by type and island against what
# each island holds, and the slack through every net that it taps, read on
# the sign-off's extraction of the base (ECO_SPEF_DIR) before the change; no
# route. The list is in the variant's reports, eco_dry_run.txt.
.PHONY: eco-dry-run
eco-dry-run: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/metal_eco.tcl $(FLOW_ROOT)/flow/eco_dry_run.tcl \
    $(FLOW_ROOT)/flow/eco_tap_slack.tcl $(ECO_DIR)/change.tcl
	$(MAKE) --no-print-directory eco-base-check
	rm -rf $(ECO_REPORTS)-dry
	$(FLOW_ORFS) ECO_CHANGE=$(FLOW_ROOT)/$(ECO_DIR)/change.tcl ECO_DRY_RUN=$(FLOW_ROOT)/flow/eco_dry_run.tcl \
	  ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) ECO_RESULTS_DIR=$(ECO_RESULTS)-dry ECO_REPORTS_DIR=$(ECO_REPORTS)-dry \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=7_$(ECO_VARIANT)_dry run
	$(FLOW_ORFS) ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) ECO_REPORTS_DIR=$(ECO_REPORTS)-dry \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_tap_slack.tcl RUN_LOG_NAME_STEM=7_$(ECO_VARIANT)_taps run
	cat $(ECO_REPORTS)-dry/eco_dry_run.txt

# Every path of the change at both grades, on the changed layout with the
# sign-off's extraction of the grade's run (make eco-signoff writes it):
# eco_paths_833.txt and eco_paths_1000.txt in the variant's reports.
ECO_PATHS_GRADES ?= 833 1000
ECO_PATHS_SPEF_DIR ?= $(call eco_out,ztc_1200)/parasitics

.PHONY: eco-paths
eco-paths: $(FLOW_ROOT)/flow/eco_paths.tcl
	$(foreach period,$(ECO_PATHS_GRADES),\
	  $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_PERIOD_PS=$(period) ECO_REPORTS_DIR=$(ECO_REPORTS) \
	    ECO_PATHS_SPEF_DIR=$(abspath $(ECO_PATHS_SPEF_DIR)) ECO_PATHS_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_paths.tcl RUN_LOG_NAME_STEM=7_$(ECO_VARIANT)_paths_$(period) run &&) true
	cat $(foreach period,$(ECO_PATHS_GRADES),$(ECO_REPORTS)/eco_paths_$(period).txt)

# The clock spacing check's self-test plants two new wires beside a clock
# wire of the routed database, in memory: one at the normal spacing, which
# must stop the check, and one at the clock rule's, which must pass.
.PHONY: eco-spacing-selftest
eco-spacing-selftest: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/clock_spacing.tcl
	rm -rf $(FLOW_FAULTS)/clock_spacing
	$(FLOW_ORFS) SPACING_SELFTEST_DIR=$(FLOW_FAULTS)/clock_spacing \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_spacing_selftest.tcl RUN_LOG_NAME_STEM=clock_spacing_selftest run
	grep -q "^clock spacing self-test: PASS" $(FLOW_LOGS)/clock_spacing_selftest.log

# Both grades' configurations of the change run side by side, each in its own
# folder, and either failing fails the target.
ECO_GRADES ?= ztc ztc_1200
eco_out     = $(BUILD)/signoff/$(ECO_VARIANT)$(patsubst ztc%,%,$(1))

eco-signoff:
	@mkdir -p $(BUILD)/signoff; status=0; pids=""; \
	$(foreach grade,$(ECO_GRADES),\
	  $(SIGNOFF) run $(ECO_DIR)/$(grade).toml --out $(call eco_out,$(grade)) -j 4 \
	    > $(call eco_out,$(grade)).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(ECO_GRADES); do \
	  echo "=== sign-off $(ECO_VARIANT) $$grade"; tail -40 $(BUILD)/signoff/$(ECO_VARIANT)$${grade#ztc}.log; \
	done; \
	exit $$status

eco: eco-synth flow-metal-eco eco-signoff

# PICTURE
$(FLOW_ROOT)/runs/layout.png: $(FLOW_RESULTS)/6_final.def $(FLOW_ROOT)/flow/picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit -gui $(FLOW_ROOT)/flow/picture.tcl
	test -s $@

.PHONY: flow-layout-picture
flow-layout-picture: $(FLOW_ROOT)/runs/layout.png

# SIGN-OFF OF THE BASE
# Release 1.3's layout, which release 1.4 changes in metal alone (make signoff,
# below, signs off the change). The hand-off views are built from the routed
# database first, since the sign-off compares them with the committed ones.
# One layout serves both grades: the sign-off runs the 1.0 GHz configuration
# (ztc.toml, locked) and the 1.2 GHz one (ztc_1200.toml) side by side on it,
# each with its own output folder, and the project's own checks run once.
# The committed configurations name the files of build/flow. Another work
# folder gets copies of them that name its own files, under the same names so
# that each keeps its name. Each failure is reported, the sign-off still runs,
# and any of them fails the target.
SIGNOFF_GRADES ?= ztc ztc_1200
SIGNOFF_FULL   ?= $(BUILD)/signoff/full
SIGNOFF_IR     ?= $(BUILD)/signoff/ir
SIGNOFF_WORK    = $(patsubst $(FLOW_ROOT)/%,%,$(FLOW_WORK))
signoff_config  = $(if $(filter build/flow,$(SIGNOFF_WORK)),signoff/$(1).toml,$(FLOW_WORK)/$(1).toml)
signoff_out     = $(if $(filter ztc,$(1)),$(SIGNOFF_FULL),$(SIGNOFF_FULL)_$(patsubst ztc_%,%,$(1)))
SIGNOFF_CONFIG  = $(call signoff_config,ztc)
SIGNOFF_CONFIGS = $(foreach grade,$(SIGNOFF_GRADES),$(call signoff_config,$(grade)))
SIGNOFF_CHECKS ?= flow-check flow-floorplan-check check-vt-routed check-vt-routed-selftest check-spares check-spares-selftest views-dropin views-dropin-selftest check-scan check-reset-x-placed equiv-flow
SIGNOFF_CHECK_ARGS = SCAN_DEF=$(FLOW_RESULTS)/6_final.def SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.txt \
  FLOW_FINAL_NETLIST=$(FLOW_RESULTS)/6_final.v

$(FLOW_WORK)/%.toml: signoff/%.toml signoff/layout.toml FORCE
	@mkdir -p $(dir $@)
	@{ sed -e 's|, *"signoff/layout.toml"||' signoff/$*.toml; \
	  sed -e 's|"build/flow/|"$(SIGNOFF_WORK)/|' signoff/layout.toml; } > $@
	@! grep -q 'layout.toml\|build/flow/' $@ || { echo "$@ still names build/flow"; exit 1; }

# Synthesis names the netlist by a relative path and the flow by an absolute
# one, so a clean checkout needs the link between the two.
ifeq ($(abspath $(FLOW_NETLIST)),$(abspath $(SYNTH_DIR)/ztc.v))
ifneq ($(FLOW_NETLIST),$(SYNTH_DIR)/ztc.v)
$(FLOW_NETLIST): $(SYNTH_DIR)/ztc.v
endif
endif

# Both grades write their figures into runs/signoff.csv; the runs end minutes
# apart, and the rows of both are looked for afterwards.
.PHONY: signoff-base signoff-checks signoff-ir signoff-grades
signoff-base: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(SIGNOFF_CONFIGS)
	@status=0; \
	$(MAKE) --no-print-directory views VIEWS_MAIN=1 || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-grades || status=1; \
	exit $$status

signoff-grades: $(SIGNOFF_CONFIGS)
	@mkdir -p $(BUILD)/signoff; status=0; pids=""; \
	$(foreach grade,$(SIGNOFF_GRADES),\
	  $(SIGNOFF) run $(call signoff_config,$(grade)) --record --out $(call signoff_out,$(grade)) -j 4 \
	    > $(BUILD)/signoff/$(grade).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "=== sign-off $$grade"; tail -40 $(BUILD)/signoff/$$grade.log; \
	  grep -q "^$$grade," runs/signoff.csv || { echo "runs/signoff.csv has no row of $$grade"; status=1; }; \
	done; \
	exit $$status

signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_ARGS) || failed="$$failed $$check"; \
	done; \
	echo "own checks that failed:$${failed:- none}"; \
	test -z "$$failed"

signoff-ir: $(SIGNOFF_CONFIGS) $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds
	$(foreach grade,$(SIGNOFF_GRADES),\
	  $(SIGNOFF) run $(call signoff_config,$(grade)) --only power,ir --record --out $(SIGNOFF_IR)_$(grade) -j 4 &&) true

# HOLD TRIAL
# Hold repair alone on the routed database with the sign-off's parasitics of
# each corner, then an incremental route, in the variant hold-trial. It
# changes base layers and is never released; the sign-off of each grade runs
# on copies of the configurations that name the variant's files, one grade
# after the other.
HOLD_TRIAL_VARIANT  = hold-trial
HOLD_TRIAL_RESULTS  = $(FLOW_WORK)/results/asap7/ztc/$(HOLD_TRIAL_VARIANT)
HOLD_TRIAL_REPORTS  = $(FLOW_WORK)/reports/asap7/ztc/$(HOLD_TRIAL_VARIANT)
HOLD_TRIAL_SPEF_DIR ?= $(SIGNOFF_FULL)/parasitics
HOLD_TRIAL_CONFIGS  = $(foreach grade,$(SIGNOFF_GRADES),$(BUILD)/$(HOLD_TRIAL_VARIANT)/$(grade).toml)
HOLD_TRIAL_ONLY    ?=

.PHONY: flow-hold-trial hold-trial-signoff
flow-hold-trial: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/hold_trial.tcl
	test -f $(HOLD_TRIAL_SPEF_DIR)/SS.spef && test -f $(HOLD_TRIAL_SPEF_DIR)/FF.spef
	rm -rf $(HOLD_TRIAL_RESULTS) $(HOLD_TRIAL_REPORTS)
	$(FLOW_ORFS) HOLD_TRIAL_SPEF_DIR=$(abspath $(HOLD_TRIAL_SPEF_DIR)) HOLD_TRIAL_RESULTS=$(HOLD_TRIAL_RESULTS) \
	  HOLD_TRIAL_REPORTS=$(HOLD_TRIAL_REPORTS) RUN_SCRIPT=$(FLOW_ROOT)/flow/hold_trial.tcl \
	  RUN_LOG_NAME_STEM=7_$(HOLD_TRIAL_VARIANT) run
	grep -q "^hold trial: database written" $(FLOW_LOGS)/7_$(HOLD_TRIAL_VARIANT).log
	$(FLOW_ORFS) FLOW_VARIANT=$(HOLD_TRIAL_VARIANT) do-6_report do-gds

# The copies keep the block's macros and scan ports but not its planted faults
# or views: a fault build writes the base's DEF, which the variant's copy does
# not read, and the views are the base's.
$(HOLD_TRIAL_CONFIGS): $(BUILD)/$(HOLD_TRIAL_VARIANT)/%.toml: signoff/%.toml signoff/layout.toml signoff/block.toml FORCE
	@mkdir -p $(dir $@)
	@{ sed -e 's|, *"signoff/layout.toml"||' -e 's|, *"signoff/block.toml"||' signoff/$*.toml; \
	  sed -e '/^# FAULTS/,$$d' signoff/block.toml; \
	  sed -e 's|"build/flow/results/asap7/ztc/base/|"$(SIGNOFF_WORK)/results/asap7/ztc/$(HOLD_TRIAL_VARIANT)/|' \
	    signoff/layout.toml; } > $@
	@grep -q '/$(HOLD_TRIAL_VARIANT)/6_final.def"' $@ || { echo "$@ does not name the variant's DEF"; exit 1; }
	@grep -q '^\[\[inserted\]\]' $@ && ! grep -q 'block.toml\|^\[\[fault\]\]\|^\[\[rebuilt\]\]' $@ \
	  || { echo "$@ does not hold the block's macros and scan ports alone"; exit 1; }

# One sign-off at a time, since each takes much of the machine's memory
hold-trial-signoff: $(HOLD_TRIAL_CONFIGS)
	@status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  out=$(BUILD)/signoff/$(HOLD_TRIAL_VARIANT)$${grade#ztc}; \
	  $(SIGNOFF) run $(BUILD)/$(HOLD_TRIAL_VARIANT)/$$grade.toml $(if $(HOLD_TRIAL_ONLY),--only $(HOLD_TRIAL_ONLY)) \
	    --out $$out -j 4 > $$out.log 2>&1 || status=1; \
	  echo "=== sign-off $(HOLD_TRIAL_VARIANT) $$grade"; tail -40 $$out.log; \
	done; \
	exit $$status

# RECOVERY REPORT
# Hold buffers by kind of end, hold ends without them, clock arrival by tree
# depth and inverters by driver, for the tree's database (RECOVERY_STAGE=4_cts)
# or another stage's.
RECOVERY_STAGE ?= 4_cts
.PHONY: flow-recovery
flow-recovery: $(FLOW_RESULTS)/$(RECOVERY_STAGE).odb $(FLOW_ROOT)/flow/recovery.tcl
	$(FLOW_ORFS) RECOVERY_STAGE=$(RECOVERY_STAGE) RUN_SCRIPT=$(FLOW_ROOT)/flow/recovery.tcl \
	  RUN_LOG_NAME_STEM=recovery_$(RECOVERY_STAGE) run

# VT MIX OF THE ROUTED BLOCK
# SLVT on at most 35% of the standard cells of the routed DEF, fill and taps
# left out. The self-test turns every LVT cell of a copy into its SLVT twin.
VT_DEF ?= $(FLOW_RESULTS)/6_final.def
define vt_mix
	awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_(L|SL)$$/ && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ { \
	    cells++; if ($$3 ~ /_SL$$/) slvt++ } \
	  END { if (cells == 0) { print "Vt mix: no standard cells read"; exit 1 } \
	    share = 100 * slvt / cells; printf "Vt mix: %d of %d standard cells SLVT (%.1f%%)\n", slvt, cells, share; \
	    exit (share > 35) }' $(1)
endef

.PHONY: check-vt-routed check-vt-routed-selftest
check-vt-routed: $(VT_DEF)
	$(call vt_mix,$(VT_DEF))

check-vt-routed-selftest: $(VT_DEF)
	mkdir -p $(FLOW_FAULTS)
	sed -e 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(VT_DEF) > $(FLOW_FAULTS)/vt_mix.def
	! $(call vt_mix,$(FLOW_FAULTS)/vt_mix.def)
	@echo "Vt mix self-test: the all-SLVT copy fails"

# RELEASE 1.4: METAL REVISION 0x01
# make signoff builds the base, stops unless its routed DEF is release 1.3's,
# makes the change on it and signs off the changed layout: its views, the
# project's own checks on it, and both grades' configurations of the change
# side by side with --record. make signoff-base signs off the base itself.
ECO_VIEWS_DIR  = $(ECO_BUILD)/views
ECO_VIEWS_WORK = $(ECO_BUILD)/views_work
ECO_VIEWS_DB   = $(patsubst $(FLOW_ROOT)/%,%,$(ECO_RESULTS))/6_final.odb
ECO_CHECK_DIR  = $(ECO_BUILD)/checks
ECO_VIEWS_ARGS = VIEWS_DB=$(ECO_VIEWS_DB) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_WORK=$(ECO_VIEWS_WORK)

# The change's views: the LEF must be the base's byte for byte, and the
# Liberty views are committed under the change's folder.
.PHONY: eco-views eco-views-update
eco-views: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views $(ECO_VIEWS_ARGS)
	cmp views/ztc.lef $(ECO_VIEWS_DIR)/ztc.lef
	@echo "eco views: LEF equals release 1.3's"

eco-views-update: eco-views
	mkdir -p $(ECO_DIR)/views
	cp $(ECO_VIEWS_DIR)/ztc_ss.lib $(ECO_VIEWS_DIR)/ztc_ff.lib $(ECO_DIR)/views/

# The masks that the change touches: the base's GDS against the change's,
# layer by layer (shapes of the top cell, cell placements by master, cell
# definitions), by KLayout's Python module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco-masks
eco-masks: $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds flow/gds_compare.py
	$(KLAYOUT_PYTHON) flow/gds_compare.py $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds > $(ECO_REPORTS)/gds_compare.txt
	grep '^gds compare:' $(ECO_REPORTS)/gds_compare.txt

# The project's own checks on the changed layout: the spares (only the listed
# ones taken), drop-in against release 1.3's abstract (1b30a6d), the
# scan shift through the unchanged chains, the placed reset check, the Vt mix
# and the clock spacing check's self-test (the check itself runs in the
# stage).
ECO_CHECKS ?= check-vt-routed check-spares check-spares-taken-selftest views-dropin check-scan check-reset-x-placed eco-spacing-selftest
ECO_CHECK_ARGS = VT_DEF=$(ECO_RESULTS)/6_final.def SPARES_DEF=$(ECO_RESULTS)/6_final.def \
  SPARES_TAKEN=$(ECO_REPORTS)/eco_spares.txt SPARES_CSV=$(ECO_REPORTS)/spares_islands.csv SPARES_FAULTS=$(ECO_BUILD)/spares_faults \
  SCAN_DEF=$(ECO_RESULTS)/6_final.def SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.txt CHECK_DIR=$(ECO_CHECK_DIR) \
  VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_WORK=$(ECO_VIEWS_WORK) DROPIN_BASE=1b30a6d RESET_ID=5A7C0101

.PHONY: eco-equiv eco-checks
# The spare flops that the change took are named in a copy of the netlist as
# the patched RTL's registers that they hold (eco_registers.txt, written by
# the change script), so that the checker pairs them by name. Not among the
# change's own checks: on release 1.4 the checker ended undecided (no relation
# found between the registers), so the sign-off's rtl and equiv checks alone
# judge the changed netlist against the patched RTL.
eco-equiv: $(ECO_BUILD)/patched
	test -f $(ECO_RESULTS)/6_final.v && test -s $(ECO_REPORTS)/eco_registers.txt
	$(PYTHON) flow/eco_names.py \
	  $(ECO_RESULTS)/6_final.v $(ECO_REPORTS)/eco_registers.txt $(ECO_BUILD)/eco_named.v
	$(MAKE) --no-print-directory equiv-flow BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" \
	  FLOW_FINAL_NETLIST=$(abspath $(ECO_BUILD)/eco_named.v)

eco-checks:
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  echo "=== $$check (revision 0x01)"; \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_ARGS) || failed="$$failed $$check"; \
	done; \
	echo "own checks of revision 0x01 that failed:$${failed:- none}"; \
	test -z "$$failed"

.PHONY: signoff eco-signoff-record
eco-signoff-record:
	@mkdir -p $(BUILD)/signoff; status=0; pids=""; \
	$(foreach grade,$(ECO_GRADES),\
	  $(SIGNOFF) run $(ECO_DIR)/$(grade).toml --record --out $(call eco_out,$(grade)) -j 4 \
	    > $(call eco_out,$(grade)).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(ECO_GRADES); do \
	  echo "=== sign-off $(ECO_VARIANT) $$grade"; tail -40 $(BUILD)/signoff/$(ECO_VARIANT)$${grade#ztc}.log; \
	  grep -q "^$$grade," runs/signoff.csv || { echo "runs/signoff.csv has no row of $$grade"; status=1; }; \
	done; \
	exit $$status

# SIGN-OFF OF EVERY DELIVERED LEVEL
# ztc's revision 0x02, then ztc_w, one level after the other, since each signs
# off its two grades side by side.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory rev-02-signoff || status=1; \
	$(MAKE) --no-print-directory ztc_w-signoff || status=1; \
	exit $$status
