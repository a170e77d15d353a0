# PATHS
FLOW_ROOT    := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/ztc.v
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/ztc.sdc
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/ztc/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/ztc/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/ztc/base
FLOW_KEYS     = $(FLOW_WORK)/keys

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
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

FLOW_STAGE_SYNTH     = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_ROOT)/flow/config.mk
FLOW_STAGE_FLOORPLAN = $(FLOW_KEYS)/synth $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl scan_swap.tcl \
  pdn.tcl pins.tcl pin_order.csv)
FLOW_STAGE_GP        = $(FLOW_KEYS)/floorplan $(FLOW_ROOT)/flow/scan_stitch.tcl
FLOW_STAGE_PLACE     = $(FLOW_KEYS)/gp $(FLOW_ROOT)/flow/release_strips.tcl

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
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_KEYS)/floorplan $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_KEYS)/gp $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_KEYS)/place $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_WORK)/ztc_placed.def: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ROUTER) $(FLOW_ROOT)/flow/write_def.tcl

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-def
flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-gp: $(FLOW_RESULTS)/3_3_place_gp.odb
flow-place: $(FLOW_RESULTS)/3_place.odb
flow-def: $(FLOW_WORK)/ztc_placed.def
