# PATHS
FLOW_ROOT    := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/ztc.v
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/ztc.sdc
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/ztc/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/ztc/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/ztc/base
FLOW_KEYS     = $(FLOW_WORK)/keys

# LEVEL
# The flow's settings and the scripts that each stage's key reads, ztc's
# unless a level's own make include names its own.
FLOW_CONFIG          ?= $(FLOW_ROOT)/flow/config.mk
FLOW_FLOORPLAN_FILES ?= $(addprefix $(FLOW_ROOT)/flow/,metal_rev.tcl floorplan.tcl scan_swap.tcl \
  pdn.tcl post_pdn.tcl pins.tcl pin_order.csv spares.tcl spares.csv ties.tcl)
FLOW_GP_FILES        ?= $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/tools/place_settings.tcl
FLOW_PLACE_FILES     ?= $(addprefix $(FLOW_ROOT)/flow/,pre_detail_place.tcl release_strips.tcl \
  spare_clocks.tcl post_detail_place.tcl)

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  FLOW_NETLIST=$(FLOW_INPUTS)/ztc.v FLOW_SDC=$(FLOW_INPUTS)/ztc.sdc \
  OPENROAD_EXE=$(OPENROAD_EXE)

# The router runs with the flow's own eight threads
FLOW_ROUTER = cd $(FLOW_WORK) && FLOW_WORK=$(FLOW_WORK) FLOW_RESULTS=$(FLOW_RESULTS) $(OPENROAD_EXE) -exit -no_init -no_splash -threads 8

# CONTENT KEYS
# A stage's key is the hash of its inputs' content and of the key before it.
# The key file is rewritten only when that hash changes, so a stage reruns on
# changed content and never on a touched file.
define flow_key
	@mkdir -p $(FLOW_KEYS)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	@for file in $(2); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@{ sha256sum $(2) | sed 's| .*/| |'; echo "$(3)"; } | sha256sum > $(FLOW_KEYS)/$(1).new
	@cmp -s $(FLOW_KEYS)/$(1).new $(FLOW_KEYS)/$(1) && rm $(FLOW_KEYS)/$(1).new \
	  || mv $(FLOW_KEYS)/$(1).new $(FLOW_KEYS)/$(1)
endef

# The netlist and constraints are copied into the work folder first, and the
# key and the first stage read that copy, so a synthesis or an edit beside a
# running build cannot change its inputs between the key and the stage. The
# copy of the constraints starts with the grade's period, so the key follows
# the grade.
FLOW_INPUTS          = $(FLOW_WORK)/inputs
FLOW_STAGE_SYNTH     = $(FLOW_INPUTS)/ztc.v $(FLOW_INPUTS)/ztc.sdc $(FLOW_CONFIG)
FLOW_STAGE_FLOORPLAN = $(FLOW_KEYS)/synth $(FLOW_FLOORPLAN_FILES)
FLOW_STAGE_GP        = $(FLOW_KEYS)/floorplan $(FLOW_GP_FILES)
FLOW_STAGE_PLACE     = $(FLOW_KEYS)/gp $(FLOW_PLACE_FILES)

$(FLOW_INPUTS)/ztc.v $(FLOW_INPUTS)/ztc.sdc &: $(FLOW_NETLIST) $(FLOW_SDC) FORCE
	@mkdir -p $(FLOW_INPUTS)
	@cmp -s $(FLOW_NETLIST) $(FLOW_INPUTS)/ztc.v || cp $(FLOW_NETLIST) $(FLOW_INPUTS)/ztc.v
	@{ echo "set ::CORE_PERIOD_PS $(or $(CORE_PERIOD_PS),833)"; cat $(FLOW_SDC); } > $(FLOW_INPUTS)/ztc.sdc.new
	@cmp -s $(FLOW_INPUTS)/ztc.sdc.new $(FLOW_INPUTS)/ztc.sdc && rm $(FLOW_INPUTS)/ztc.sdc.new \
	  || mv $(FLOW_INPUTS)/ztc.sdc.new $(FLOW_INPUTS)/ztc.sdc

$(FLOW_KEYS)/synth: $(FLOW_STAGE_SYNTH) FORCE
	$(call flow_key,synth,$(FLOW_STAGE_SYNTH),$(OPENROAD_EXE))

$(FLOW_KEYS)/floorplan: $(FLOW_STAGE_FLOORPLAN) FORCE
	$(call flow_key,floorplan,$(FLOW_STAGE_FLOORPLAN))

$(FLOW_KEYS)/gp: $(FLOW_STAGE_GP) FORCE
	$(call flow_key,gp,$(FLOW_STAGE_GP))

$(FLOW_KEYS)/place: $(FLOW_STAGE_PLACE) FORCE
	$(call flow_key,place,$(FLOW_STAGE_PLACE))

.PHONY: FORCE
FORCE:

# STAGES
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_KEYS)/synth
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_INPUTS)/ztc.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_INPUTS)/ztc.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_KEYS)/floorplan $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_KEYS)/gp $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_KEYS)/place $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_WORK)/ztc_placed.def $(FLOW_WORK)/ztc_placed.v &: $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/write_def.tcl
	$(FLOW_ROUTER) $(FLOW_ROOT)/flow/write_def.tcl

# FAULT BUILDS
# A planted fault in the crossings or the structure needs only a netlist, so
# the synthesized netlist is written as the final DEF that the sign-off reads.
.PHONY: fault-def
fault-def: $(FLOW_RESULTS)/1_synth.odb $(FLOW_ROOT)/flow/netlist_def.tcl
	$(FLOW_ROUTER) $(FLOW_ROOT)/flow/netlist_def.tcl

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-def
flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-gp: $(FLOW_RESULTS)/3_3_place_gp.odb
flow-place: $(FLOW_RESULTS)/3_place.odb
flow-def: $(FLOW_WORK)/ztc_placed.def $(FLOW_WORK)/ztc_placed.v

# REPORTS
$(FLOW_REPORTS)/place_summary.txt: $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/report_place.tcl $(FLOW_ROOT)/flow/layer_rc.tcl
	$(FLOW_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report run

.PHONY: flow-report
flow-report: $(FLOW_REPORTS)/place_summary.txt

# CHECKS
# The flow check reads the globally placed database with the committed
# constraints; the floorplan check reads the placed one. Each self-test feeds
# its check a copy with planted faults and passes only if every fault is found.
FLOW_FAULTS = $(FLOW_WORK)/faults

.PHONY: flow-check flow-check-selftest flow-floorplan-check flow-floorplan-check-selftest
flow-check: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/checks/flow_ci.tcl RUN_LOG_NAME_STEM=flow_check run

flow-check-selftest: $(FLOW_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FLOW_FAULTS)
	sed -e '/^set_output_delay.*l2_out/d' $(FLOW_SDC) > $(FLOW_FAULTS)/ztc.sdc
	echo 'set_false_path -to [get_pins no_such_cell/D]' >> $(FLOW_FAULTS)/ztc.sdc
	$(FLOW_ORFS) CHECK_DB=$(FLOW_FAULTS)/3_3_place_gp.odb RUN_SCRIPT=$(FLOW_ROOT)/checks/flow_ci_faults.tcl \
	  RUN_LOG_NAME_STEM=flow_check_faults run
	! $(FLOW_ORFS) CHECK_DB=$(FLOW_FAULTS)/3_3_place_gp.odb CHECK_SDC=$(FLOW_FAULTS)/ztc.sdc \
	  RUN_SCRIPT=$(FLOW_ROOT)/checks/flow_ci.tcl RUN_LOG_NAME_STEM=flow_check_selftest run
	for finding in 'FAILURE: constraints' 'FAILURE: check_setup' 'FAILURE: macro' 'FAILURE: supply pin'; do \
	  grep -q "$$finding" $(FLOW_LOGS)/flow_check_selftest.log || { echo "not found: $$finding"; exit 1; }; \
	done
	@echo "flow check self-test: every planted fault found"

# A level's own limits for the floorplan check, and the findings that its
# self-test looks for, stand beside its flow settings. ztc's are the defaults.
-include $(dir $(FLOW_CONFIG))floorplan_check.mk
FLOORPLAN_CHECK_FINDINGS ?= 'starting utilization' 'core aspect' 'faces west with' 'the table says' \
  'within the halo' 'on no chain' 'full, more than' 'SLVT on'

flow-floorplan-check: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/checks/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check run

flow-floorplan-check-selftest: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_FAULTS)
	$(FLOW_ORFS) CHECK_DB=$(FLOW_FAULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(FLOW_FAULTS)/2_floorplan.odb \
	  RUN_SCRIPT=$(FLOW_ROOT)/checks/floorplan_faults.tcl RUN_LOG_NAME_STEM=floorplan_faults run
	! $(FLOW_ORFS) CHECK_DB=$(FLOW_FAULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(FLOW_FAULTS)/2_floorplan.odb \
	  RUN_SCRIPT=$(FLOW_ROOT)/checks/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check_selftest run
	for finding in $(FLOORPLAN_CHECK_FINDINGS); do \
	  grep -q "$$finding" $(FLOW_LOGS)/floorplan_check_selftest.log || { echo "not found: $$finding"; exit 1; }; \
	done
	@echo "floorplan check self-test: every planted fault found"

# PICTURE
# Drawn by OpenROAD's viewer from the router's DEF, small enough for the README
FLOW_PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS = $(FLOW_PLATFORM_LEF)/asap7_tech_1x_201209.lef $(FLOW_PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_64x64,$(FLOW_PLATFORM_LEF)/$(macro).lef)

$(FLOW_ROOT)/runs/placement.png: $(FLOW_WORK)/ztc_placed.def $(FLOW_ROOT)/flow/picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(FLOW_WORK)/ztc_placed.def FLOW_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit -gui $(FLOW_ROOT)/flow/picture.tcl
	test -s $@

.PHONY: flow-picture
flow-picture: $(FLOW_ROOT)/runs/placement.png

# EARLY SIGN-OFF
# The sign-off's constraint and tap checks on the placed DEF
.PHONY: flow-early
flow-early: $(FLOW_WORK)/ztc_placed.def
	$(or $(SIGNOFF),signoff) run $(or $(GRADE_CONFIG),signoff/ztc_1200.toml) --early $(FLOW_WORK)/ztc_placed.def --out $(FLOW_WORK)/so_early

# CI
# The flow through placement with both checks and their self-tests, about two and a half minutes
.PHONY: flow-ci
flow-ci: flow-check flow-check-selftest flow-floorplan-check flow-floorplan-check-selftest
