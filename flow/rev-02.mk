# LEVEL ZTC, REVISION 0x02
# Release 1.4's function, STATUS bit 5 SPECIAL included, on main's RTL, laid
# out afresh on ztc's outline and pins by ztc's own flow settings, with the
# hold repair after routing. Its RTL and bench are main's with the patches of
# rev-02/, in build/rev-02. Any target of this Makefile runs for it as
# rev-02-TARGET.
REV_02_DIR   = rev-02
REV_02_BUILD = $(BUILD)/rev-02
REV_02_RTL   = $(addprefix $(REV_02_BUILD)/,$(RTL_FILES))
REV_02_WORK  = $(FLOW_ROOT)/$(REV_02_BUILD)/flow

REV_02_VARS = LEVEL=rev-02 BUILD=$(REV_02_BUILD) RTL_FILES="$(REV_02_RTL)" FLOW_WORK=$(REV_02_WORK) \
  FLOW_NETLIST=$(REV_02_WORK:/flow=/synth)/ztc.v \
  VIEWS_DB=$(REV_02_BUILD)/flow/results/asap7/ztc/hold/6_final.odb VIEWS_COMMITTED=rev-02/views \
  RESET_ID=5A7C0102 CONFIG=rev-02/ztc.toml LEVEL_GRADES="rev-02/ztc rev-02/ztc_1200" \
  GRADE_CONFIG=$(if $(filter 1000,$(CORE_PERIOD_PS)),rev-02/ztc.toml,rev-02/ztc_1200.toml)

$(REV_02_BUILD)/patched: $(RTL_FILES) tb/ztc_tb.sv design.json $(REV_02_DIR)/rtl.patch $(REV_02_DIR)/tb.patch \
    $(REV_02_DIR)/runs.txt
	$(call patched_copy,$(REV_02_DIR),$(REV_02_BUILD))

.PHONY: rev-02-rtl rev-02-bench rev-02-bench-4state rev-02-signoff
rev-02-rtl: $(REV_02_BUILD)/patched

# The patched bench in the sign-off's two-state simulator and in four states
rev-02-bench: $(REV_02_BUILD)/patched
	$(SIGNOFF) run rev-02/ztc.toml --only design,bench -j 4 --out $(BUILD)/signoff/rev-02-bench

rev-02-bench-4state: $(REV_02_BUILD)/patched
	$(MAKE) --no-print-directory bench-4state BENCH_RTL='$(REV_02_BUILD)/rtl/*.sv' BENCH_TB=$(REV_02_BUILD)/tb/ztc_tb.sv \
	  BENCH_DESIGN=$(REV_02_BUILD)/design.json BENCH_OUT=$(CHECK_DIR)/rev-02-bench

rev-02-signoff:
	$(MAKE) --no-print-directory rev-02-level-signoff

rev-02-%: $(REV_02_BUILD)/patched FORCE
	$(MAKE) --no-print-directory $* $(REV_02_VARS)
