# TOOLS
SYNTH_EXE    ?= gatesyn
export OPENROAD_EXE ?= /usr/local/bin/laypnr
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck
TOOL_THREADS ?= 4

# LIBRARIES
export FLOW_HOME ?= /opt/orfs/flow
# LVT and SLVT at the slow corner; the macros come last, since the first file sets the units.
ASAP7_NLDM ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS  := $(foreach vt,LVT SLVT,\
	$(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_64x64,$(ASAP7_NLDM)/$(macro).lib)
SYNTH_LIBS := $(CELL_LIBS) $(MACRO_LIBS)

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth

.PHONY: synth equiv-synth equiv-flow equiv-fault

synth: $(SYNTH_DIR)/ztc.v $(SYNTH_DIR)/ztc.sdc

# All 16 tie cells of the ID's metal revision must be in the netlist under their
# own names, and the output of one of each pair must be read.
define revision_cells
perl -0ne '$$text = $$_; \
  while (/TIE(?:HI|LO)x1_ASAP7_75t_L\s+\\u_control\.u_ring_node\.u_regs\.u_metal_rev\.g_bit\[\d\]\.u_(?:hi|lo)\s*\(\s*\.[HL]\((.*?)\s*\)/g) { \
    $$cells++; $$net = quotemeta $$1; $$read++ if (() = $$text =~ /\.\w+\(\s*$$net\s*\)/g) > 1; } \
  printf "metal revision: %d tie cells of 16, %d of them read\n", $$cells, $$read; exit !($$cells == 16 && $$read == 8)' $(1)
endef

$(SYNTH_DIR)/ztc.v: tools/synth.tcl constraints/func.sdc $(RTL_FILES) $(GRADE_STAMP)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $@ $(SYNTH_DIR)/stages
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl ztc $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '\[FLOW-04[012]\]' $(SYNTH_DIR)/synth.log
	@awk '$$1 ~ /_ASAP7_75t_[A-Z]+$$/ { total++; if ($$1 ~ /_SL$$/) slvt++ } \
	  END { printf "standard cells %d, SLVT %d (%.1f%%)\n", total, slvt, 100 * slvt / total }' $@ | tee $(SYNTH_DIR)/vt_mix.txt
	@$(call revision_cells,$@) || { rm -f $@; exit 1; }

$(SYNTH_DIR)/ztc.sdc: constraints/ztc.sdc
	@mkdir -p $(SYNTH_DIR)
	cp $< $@

# EQUIVALENCE
# The checker refuses paths through a link, so it works in the build folder's real path,
# with its inputs one folder below. Scan outputs are taken off both sides, since the
# stitched chains drive them in the layout's netlist only.
EQ_DIR := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/eq
comma := ,
EQ_LIBS := $(subst ' ','$(comma) ',$(foreach lib,$(SYNTH_LIBS),'$(lib)'))

$(EQ_DIR)/ref/ref.v: $(RTL_FILES)
	@mkdir -p $(EQ_DIR)/ref
	$(SYNTH_EXE) ref --top ztc $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/ref/ref.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/ref/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref/ref.log; exit 1; }

# $(1) job folder, $(2) netlist, $(3) exit status that passes
define equivalence
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in
	cp $(EQ_DIR)/ref/ref.v $(EQ_DIR)/ref/ref.v.boxes $(EQ_DIR)/$(1)/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/$(1)/in/stages
	perl -0pe 's{(module\s+ztc\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$h$$p$$t"}se; \
	  s/\boutput\s+(\[16:0\]\s+)?scan_out;/wire [16:0] scan_out;/' $(2) > $(EQ_DIR)/$(1)/in/ztc.v
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@THREADS@|$(TOOL_THREADS)|" tools/eqcheck.yaml > $(EQ_DIR)/$(1)/job.yaml
	cd $(EQ_DIR)/$(1) && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log eqcheck.out | tail -1; echo "equivalence $(1): exit $$status"; test $$status -eq $(3); }
endef

equiv-synth: $(SYNTH_DIR)/ztc.v $(EQ_DIR)/ref/ref.v
	$(call equivalence,synth,$(SYNTH_DIR)/ztc.v,0)

FLOW_FINAL_NETLIST ?= $(BUILD)/flow/ztc_placed.v

equiv-flow: $(EQ_DIR)/ref/ref.v
	test -f $(FLOW_FINAL_NETLIST)
	$(call equivalence,flow,$(FLOW_FINAL_NETLIST),0)

# The same job on a copy of the netlist with one AND gate turned into an OR must
# end in a difference (exit 1), or the check above proves nothing.
equiv-fault: $(SYNTH_DIR)/ztc.v $(EQ_DIR)/ref/ref.v
	perl -pe '$$done ||= s/\bAND2x2_ASAP7_75t_(L|SL)\b/OR2x2_ASAP7_75t_$$1/' $(SYNTH_DIR)/ztc.v > $(SYNTH_DIR)/ztc_fault.v
	! cmp -s $(SYNTH_DIR)/ztc.v $(SYNTH_DIR)/ztc_fault.v
	$(call equivalence,fault,$(SYNTH_DIR)/ztc_fault.v,1)
