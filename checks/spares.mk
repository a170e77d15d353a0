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

# The taken list must match the change: a copy that leaves one taken spare out,
# and a copy that adds a spare that is still free, must each fail.
.PHONY: check-spares-taken-selftest
check-spares-taken-selftest:
	@test -s "$(SPARES_TAKEN)" || { echo "spares taken self-test: FAIL (no taken list '$(SPARES_TAKEN)')"; exit 1; }
	@mkdir -p $(SPARES_FAULTS)
	tail -n +2 $(SPARES_TAKEN) > $(SPARES_FAULTS)/taken_short.txt
	cp $(SPARES_TAKEN) $(SPARES_FAULTS)/taken_long.txt
	free=$$(awk '/^ *- spare_x0y0_0[2-9] / { print $$2, $$3; exit }' $(SPARES_DEF)); \
	  test -n "$$free" && ! grep -q "^$${free%% *} " $(SPARES_TAKEN) && echo "$$free" >> $(SPARES_FAULTS)/taken_long.txt
	! $(PYTHON) checks/spares_check.py $(SPARES_DEF) $(SPARES_ARGS) --taken $(SPARES_FAULTS)/taken_short.txt \
	  > $(SPARES_FAULTS)/taken_short.log 2>&1
	grep -q "not on a spare tie net\|reaches .* other pins" $(SPARES_FAULTS)/taken_short.log
	! $(PYTHON) checks/spares_check.py $(SPARES_DEF) $(SPARES_ARGS) --taken $(SPARES_FAULTS)/taken_long.txt \
	  > $(SPARES_FAULTS)/taken_long.log 2>&1
	grep -q "listed as taken but all its inputs are still tied" $(SPARES_FAULTS)/taken_long.log
	@echo "spares taken self-test: a list short of one taken spare and a list with a free one both fail"
