# SPARE CELLS
# The spare islands of the routed block against the mix: every island full,
# 1% to 2% of the standard cells, every logic cell within 25 um of a full
# island, spares fixed with their inputs tied and their outputs open, except
# those that a change lists as taken. The
# self-test plants one fault in each copy of the same DEF and expects the
# check to name it.
SPARES_DEF    ?= $(FLOW_RESULTS)/6_final.def
SPARES_MIX    ?= flow/spares.csv
SPARES_CSV    ?= $(FLOW_REPORTS)/spares_islands.csv
SPARES_FAULTS ?= $(FLOW_FAULTS)/spares
SPARES_LEFS    = $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARES_LIBS    = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*LVT_TT*)
SPARES_ARGS    = --mix $(SPARES_MIX) --lef $(SPARES_LEFS) --liberty $(SPARES_LIBS)
# A metal-only change's list of the spares it took (name and master a line):
# those, and only those, may leave their ties.
SPARES_TAKEN  ?=

.PHONY: check-spares check-spares-selftest
check-spares:
	@test -n "$(SPARES_LIBS)" || { echo "spares check: FAIL (no TT Liberty under $(FLOW_HOME))"; exit 1; }
	@mkdir -p $(dir $(SPARES_CSV))
	$(PYTHON) checks/spares_check.py $(SPARES_DEF) $(SPARES_ARGS) --csv $(SPARES_CSV) $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))

check-spares-selftest:
	@test -n "$(SPARES_LIBS)" || { echo "spares self-test: FAIL (no TT Liberty under $(FLOW_HOME))"; exit 1; }
	$(PYTHON) checks/spares_selftest.py $(SPARES_DEF) $(SPARES_ARGS) --work $(SPARES_FAULTS)
