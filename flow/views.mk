# HAND-OFF VIEWS
# Every view is written from the routed database by the router, one session
# for each corner or mode. The database is named relative to the root, so make
# takes the file as it stands and never reruns the flow's stages for it.
# flow-final builds it.
VIEWS_DIR   ?= $(BUILD)/views
VIEWS_WORK  ?= $(BUILD)/views_work
VIEWS_DB    ?= $(patsubst $(FLOW_ROOT)/%,%,$(FLOW_RESULTS))/6_final.odb
VIEWS_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_PIN_ORDER ?= flow/pin_order.csv
VIEWS_COMMITTED ?= views
STA_EXE     ?= sta

# Cells at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), the macros in their typical view only
VIEWS_LIBS_ss = $(CELL_LIBS) $(MACRO_LIBS)
VIEWS_LIBS_ff = $(subst _SS_,_FF_,$(CELL_LIBS)) $(MACRO_LIBS)

VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)
VIEWS_ROUTER = $(OPENROAD_EXE) -exit -no_init -no_splash -threads 8

# $(1) script, $(2) log, $(3) variables
define views_run
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) $(3) $(VIEWS_ROUTER) $(1) > $(VIEWS_WORK)/$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
endef

VIEWS = $(addprefix $(VIEWS_DIR)/,ztc.lef ztc_pins.csv ztc.v ztc_ss.spef ztc_ff.spef ztc_ss.lib ztc_ff.lib \
  ztc_func.sdc ztc_shift.sdc ztc_func_read.txt ztc_shift_read.txt \
  ztc_func_1000.sdc ztc_shift_1000.sdc ztc_func_1000_read.txt ztc_shift_1000_read.txt risks.txt)

.PHONY: views views-update
# At the top, make views builds the views of every delivered level; a level,
# another views folder or VIEWS_MAIN=1 builds those of one layout.
ifeq ($(LEVEL)$(VIEWS_MAIN)$(filter-out file,$(origin VIEWS_DIR)),)
views: rev-02-views ztc_w-views
else
views: $(VIEWS)
endif

# ABSTRACT AND PIN ORDER
$(VIEWS_DIR)/ztc.lef $(VIEWS_DIR)/ztc_pins.csv &: $(VIEWS_DB) flow/views/abstract.tcl $(VIEWS_PIN_ORDER)
	$(call views_run,flow/views/abstract.tcl,abstract,VIEWS_PIN_ORDER=$(VIEWS_PIN_ORDER))

# NETLIST AND PARASITICS
$(VIEWS_DIR)/ztc.v $(VIEWS_DIR)/ztc_ss.spef $(VIEWS_DIR)/ztc_ff.spef &: $(VIEWS_DB) flow/views/parasitics.tcl
	$(call views_run,flow/views/parasitics.tcl,parasitics,VIEWS_RULES=$(VIEWS_RULES))

# LIBERTY
# The views serve both modes, so scan_en stays free and gets its arcs. A
# driving cell on core_clk would count its delay into every arc and hide hold
# at the chip, so the drivers are left to the chip's own timing.
$(VIEWS_WORK)/view.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS_WORK)
	sed -e '/^set_driving_cell /d' -e '/^set_case_analysis .*scan_en/d' $< > $@
	! grep -q 'set_driving_cell\|set_case_analysis' $@

$(VIEWS_DIR)/ztc_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/ztc_%.spef $(VIEWS_WORK)/view.sdc $(VIEWS_DIR)/ztc.lef \
    flow/views/liberty.tcl flow/views/liberty_check.tcl
	$(call views_run,flow/views/liberty.tcl,liberty_$*,VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_SDC=$(VIEWS_WORK)/view.sdc)
	tclsh flow/views/liberty_check.tcl $@ $(VIEWS_DIR)/ztc.lef || { rm -f $@; exit 1; }

# CONSTRAINTS
# One set for each grade: ztc_MODE.sdc at 1.2 GHz (core_clk 833 ps) and
# ztc_MODE_1000.sdc at 1.0 GHz, each with its crossing bound of one core period.
$(VIEWS_DIR)/ztc_%_1000.sdc: constraints/%.sdc $(VIEWS_DB) $(VIEWS_DIR)/ztc_ss.spef $(VIEWS_DIR)/ztc_ff.spef flow/views/sdc.tcl
	$(call views_run,flow/views/sdc.tcl,sdc_$*_1000,VIEWS_MODE=$*_1000 VIEWS_CONSTRAINTS=$< CORE_PERIOD_PS=1000 \
	  VIEWS_LIBS_ss="$(VIEWS_LIBS_ss)" VIEWS_LIBS_ff="$(VIEWS_LIBS_ff)")

$(VIEWS_DIR)/ztc_%.sdc: constraints/%.sdc $(VIEWS_DB) $(VIEWS_DIR)/ztc_ss.spef $(VIEWS_DIR)/ztc_ff.spef flow/views/sdc.tcl
	$(call views_run,flow/views/sdc.tcl,sdc_$*,VIEWS_MODE=$* VIEWS_CONSTRAINTS=$< CORE_PERIOD_PS=833 \
	  VIEWS_LIBS_ss="$(VIEWS_LIBS_ss)" VIEWS_LIBS_ff="$(VIEWS_LIBS_ff)")

# The open timer reads each mode's constraints on the netlist and both
# parasitics. Past the libraries it may print only the two worst slacks, so
# any warning or error fails the view.
$(VIEWS_DIR)/ztc_%_read.txt: $(VIEWS_DIR)/ztc_%.sdc $(VIEWS_DIR)/ztc.v $(VIEWS_DIR)/ztc_ss.spef $(VIEWS_DIR)/ztc_ff.spef \
    flow/views/read_sdc.tcl
	@rm -f $@
	$(VIEWS_ENV) VIEWS_MODE=$* VIEWS_LIBS_ss="$(VIEWS_LIBS_ss)" VIEWS_LIBS_ff="$(VIEWS_LIBS_ff)" \
	  $(STA_EXE) -no_init -no_splash -exit flow/views/read_sdc.tcl > $(VIEWS_WORK)/read_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/read_$*.log; exit 1; }
	sed -n '/^views: reading/,$$p' $(VIEWS_WORK)/read_$*.log > $@.new
	tail -1 $@.new | grep -qx 'views: read' || { cat $@.new; echo "$*: the read did not finish"; exit 1; }
	! grep -Ev '^(views: reading the netlist, parasitics and constraints|worst slack (max|min) -?[0-9.]+|views: read)$$' $@.new \
	  || { echo "$*: the constraints do not read cleanly"; exit 1; }
	mv $@.new $@

# RISKS
$(VIEWS_DIR)/risks.txt: $(VIEWS_DB) $(VIEWS_DIR)/ztc_ss.spef constraints/func.sdc flow/views/risks.tcl
	$(call views_run,flow/views/risks.tcl,risks,VIEWS_LIBS="$(VIEWS_LIBS_ss)" VIEWS_CONSTRAINTS=constraints/func.sdc \
	  CORE_PERIOD_PS=833)

# VIEW AGAINST BLOCK
# The open timer times the routed netlist with each corner's parasitics, and
# then the Liberty view in a wrapper, both with the view's constraints and the
# same port budgets. The view keeps the reset synchronizers' recovery check
# and cannot carry the 1 ns bound from the reset ports, so that bound is left
# out on both sides. About six minutes a corner.
VIEWS_COMPARE_TIMER ?= $(STA_EXE)

$(VIEWS_WORK)/compare.sdc: $(VIEWS_WORK)/view.sdc
	sed -e '/^set_max_delay .*-from \$$resets$$/d' $< > $@

$(VIEWS_DIR)/compare_%.txt: $(VIEWS_DIR)/ztc_%.lib $(VIEWS_DIR)/ztc.v $(VIEWS_DIR)/ztc_%.spef $(VIEWS_WORK)/compare.sdc \
    flow/views/compare.tcl
	@mkdir -p $(VIEWS_WORK)/compare
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)/compare VIEWS_CORNER=$* VIEWS_SIDE=block VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_CONSTRAINTS=$(VIEWS_WORK)/compare.sdc $(VIEWS_COMPARE_TIMER) -no_init -no_splash -exit flow/views/compare.tcl \
	  > $(VIEWS_WORK)/compare_block_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/compare_block_$*.log; exit 1; }
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)/compare VIEWS_CORNER=$* VIEWS_SIDE=model \
	  $(STA_EXE) -no_init -no_splash -exit flow/views/compare.tcl > $(VIEWS_WORK)/compare_model_$*.log 2>&1 \
	  || { grep FAILURE $@ | head -20; mv $@ $(VIEWS_WORK)/compare_$*.failed; exit 1; }

.PHONY: views-compare
views-compare: $(VIEWS_DIR)/compare_ss.txt $(VIEWS_DIR)/compare_ff.txt

# COMMITTED VIEWS
# make views leaves views/ alone, so that the sign-off compares a fresh build
# with the committed files. After a deliberate change of the layout, this
# copies the new ones for a commit of their own.
views-update: $(VIEWS_DIR)/ztc.lef $(VIEWS_DIR)/ztc_ss.lib $(VIEWS_DIR)/ztc_ff.lib
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# DROP-IN
# The abstract's outline, pins, pin order and pin shapes, everything ahead of
# its blockages, must equal those of release 1.2 (e1cefc9), whose abstract is
# release 1.1's and 1.0's. The self-test moves one pin of a copy by one track and must
# see the difference.
DROPIN_BASE ?= e1cefc9
DROPIN_DIR   = $(VIEWS_WORK)/dropin
define dropin_compare
	git show $(DROPIN_BASE):views/ztc.lef | awk '/^  OBS/ { exit } { print }' > $(DROPIN_DIR)/base.txt && \
	awk '/^  OBS/ { exit } { print }' $(1) > $(DROPIN_DIR)/new.txt && \
	test -s $(DROPIN_DIR)/base.txt && grep -q '^  PIN' $(DROPIN_DIR)/new.txt && \
	diff -q $(DROPIN_DIR)/base.txt $(DROPIN_DIR)/new.txt
endef

.PHONY: views-dropin views-dropin-selftest
views-dropin: $(VIEWS_DIR)/ztc.lef
	@mkdir -p $(DROPIN_DIR)
	$(call dropin_compare,$<)
	@echo "drop-in: outline, pins and pin shapes equal those of $(DROPIN_BASE) ($$(grep -c '^  PIN' $(DROPIN_DIR)/new.txt) pins)"

views-dropin-selftest: $(VIEWS_DIR)/ztc.lef
	@mkdir -p $(DROPIN_DIR)
	awk '!moved && /^        RECT/ { $$2 = sprintf("%.3f", $$2 + 0.144); $$4 = sprintf("%.3f", $$4 + 0.144); moved = 1; \
	  print "        " $$0; next } { print }' $< > $(DROPIN_DIR)/moved.lef
	$(call dropin_compare,$(DROPIN_DIR)/moved.lef); test $$? -ne 0
	test -s $(DROPIN_DIR)/base.txt && grep -q '^  PIN' $(DROPIN_DIR)/new.txt
	@echo "drop-in self-test: the copy with one pin moved differs"

# TIMING PLAN
# The grade's timing wall on a routed block: failing endpoints by unit and path
# class, each lane's adder loop by its total, the freeze fan-out, the SRAM
# ports and the port paths (flow/timing_plan.tcl). PLAN_SPEF empty times a
# placed database on placement estimates, and PLAN_IDEAL=1 one before the tree
# with ideal clocks.
PLAN_DB   ?= $(VIEWS_DB)
PLAN_SPEF ?= $(VIEWS_DIR)/ztc_ss.spef
PLAN_OUT  ?= $(BUILD)/timing_plan.txt
PLAN_IDEAL ?= 0
PLAN_SDC  ?= constraints/func.sdc

.PHONY: timing-plan
timing-plan:
	@mkdir -p $(dir $(PLAN_OUT))
	PLAN_DB=$(PLAN_DB) PLAN_SPEF=$(PLAN_SPEF) PLAN_LIBS="$(VIEWS_LIBS_ss)" PLAN_SDC=$(PLAN_SDC) PLAN_IDEAL=$(PLAN_IDEAL) \
	  PLAN_OUT=$(PLAN_OUT) $(VIEWS_ROUTER) flow/timing_plan.tcl > $(PLAN_OUT).log 2>&1 \
	  || { tail -20 $(PLAN_OUT).log; exit 1; }
	cat $(PLAN_OUT)
