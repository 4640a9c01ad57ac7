# hand-off views of the routed block, each from the signed-off database, parasitics and GDS
VIEW_DIR := build/views
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_scan_chains.tsv \
  $(VIEW_DIR)/$(TOP).spef $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc) $(VIEW_LIBS)
VIEW_INPUTS := $(LAYOUT_DIR)/final.odb flow/lib/views.tcl $(LAYOUT_SETUP)
VIEW_CHECK_DIR := $(VIEW_DIR)/checks

.PHONY: views views-check views-check-cases

views: $(VIEW_FILES)
	@ls $(VIEW_DIR)

# $(1) step, $(2) mode, $(3) corner, $(4) log name
view_session = VIEW_STEP=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_DIR=$(VIEW_DIR) $(call layout_command,flow/lib/views.tcl) \
  > $(VIEW_DIR)/$(4).log 2>&1 || (tail $(VIEW_DIR)/$(4).log; false)

$(VIEW_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The kit's extraction rules hold one RC corner, so the one SPEF serves every timing corner.
$(VIEW_DIR)/$(TOP).spef: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(LAYOUT_DIR)/final.spef $@

$(VIEW_DIR)/$(TOP)_scan_chains.tsv: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(LAYOUT_DIR)/reports/scan_chains.tsv $@

$(VIEW_DIR)/$(TOP).v: $(VIEW_DIR)/$(TOP).lef ;
$(VIEW_DIR)/$(TOP).lef: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	$(call view_session,abstract,func,slow,abstract)

$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	$(call view_session,constraints,$*,slow,$*_constraints)

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	$(call view_session,model,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$*)

# views against the block: abstract pins against the placed pins, the functional models against the port budgets
# (judged at the slow corner) and the block's own port timing, the netlist's scan chains against the stitching, and
# the netlist against the RTL
view_liberty_run = python3 checks/view_liberty.py --lib $(1) --ports $(1:.lib=.ports.tsv) --plan doc/plan.rst \
  $(if $(findstring _slow,$(1)),--budget)
view_corners_run = python3 checks/view_corners.py --slow $(VIEW_DIR)/$(TOP)_$(1)_slow.lib \
  --typical $(VIEW_DIR)/$(TOP)_$(1)_typical.lib --fast $(VIEW_DIR)/$(TOP)_$(1)_$(2).lib
view_chains_run = python3 scripts/scan_chains.py --report $(VIEW_DIR)/$(TOP)_scan_chains.tsv --netlist $(1) \
  --plusargs $(VIEW_CHECK_DIR)/lengths.f > $(2) && ! awk 'NR > 1 && NF > 5 { found = 1 } END { exit !found }' $(2)

views-check: $(VIEW_FILES)
	@mkdir -p $(VIEW_CHECK_DIR)
	python3 checks/view_lef.py --lef $(VIEW_DIR)/$(TOP).lef --def $(FINAL_DIR)/$(TOP).def
	@status=0; $(foreach lib,$(filter %_func_slow.lib %_func_typical.lib %_func_fast.lib,$(VIEW_LIBS)),\
	  $(call view_liberty_run,$(lib)) || status=1;) exit $$status
	@status=0; $(foreach mode,$(VIEW_MODES),$(call view_corners_run,$(mode),fast) || status=1;) exit $$status
	@$(call view_chains_run,$(VIEW_DIR)/$(TOP).v,$(VIEW_CHECK_DIR)/scan_chains.txt); status=$$?; \
	  cat $(VIEW_CHECK_DIR)/scan_chains.txt; [ $$status -eq 0 ] || (echo "views-check: the netlist's scan chains differ from the stitching"; false)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(VIEW_DIR)/$(TOP).v EQUIVALENCE_DIR=$(VIEW_DIR)/equivalence
	@echo "views-check: PASS"

# each view check must fail on its bad input
views-check-cases: $(VIEW_FILES)
	@mkdir -p $(VIEW_CHECK_DIR)
	@for case in tests/cases/view_lef_*.sed; do \
	  sed -f $$case $(VIEW_DIR)/$(TOP).lef > $(VIEW_CHECK_DIR)/case.lef; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  python3 checks/view_lef.py --lef $(VIEW_CHECK_DIR)/case.lef --def $(FINAL_DIR)/$(TOP).def > $(VIEW_CHECK_DIR)/case.log 2>&1 \
	    && { echo "views-check-cases: $$case was not caught"; exit 1; }; \
	  grep -q "$$expected" $(VIEW_CHECK_DIR)/case.log || { echo "views-check-cases: $$case failed otherwise"; cat $(VIEW_CHECK_DIR)/case.log; exit 1; }; \
	  echo "views-check-cases: $$case caught: $$(grep -m1 FAIL $(VIEW_CHECK_DIR)/case.log)"; \
	done
	@for case in tests/cases/view_liberty_*.sed; do \
	  sed -f $$case $(VIEW_DIR)/$(TOP)_func_slow.lib > $(VIEW_CHECK_DIR)/case.lib; \
	  cp $(VIEW_DIR)/$(TOP)_func_slow.ports.tsv $(VIEW_CHECK_DIR)/case.ports.tsv; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  python3 checks/view_liberty.py --lib $(VIEW_CHECK_DIR)/case.lib --ports $(VIEW_CHECK_DIR)/case.ports.tsv --plan doc/plan.rst \
	    --budget > $(VIEW_CHECK_DIR)/case.log 2>&1 && { echo "views-check-cases: $$case was not caught"; exit 1; }; \
	  grep -q "$$expected" $(VIEW_CHECK_DIR)/case.log || { echo "views-check-cases: $$case failed otherwise"; cat $(VIEW_CHECK_DIR)/case.log; exit 1; }; \
	  echo "views-check-cases: $$case caught: $$(grep -m1 FAIL $(VIEW_CHECK_DIR)/case.log)"; \
	done
	@# the trap of several corners in one session: the fast model with the slow delays
	@$(call view_corners_run,func,slow) > $(VIEW_CHECK_DIR)/case.log 2>&1 && { echo "views-check-cases: slow delays in the fast model were not caught"; exit 1; }; \
	  grep -q "reads .* at fast, typical and slow" $(VIEW_CHECK_DIR)/case.log || { echo "views-check-cases: the corner case failed otherwise"; cat $(VIEW_CHECK_DIR)/case.log; exit 1; }; \
	  echo "views-check-cases: slow delays in the fast model caught: $$(grep -m1 FAIL $(VIEW_CHECK_DIR)/case.log)"
	@sh tests/cases/scan_chain_cut.sh $(VIEW_DIR)/$(TOP)_scan_chains.tsv $(VIEW_DIR)/$(TOP).v $(VIEW_CHECK_DIR)/case.v > /dev/null
	@if $(call view_chains_run,$(VIEW_CHECK_DIR)/case.v,$(VIEW_CHECK_DIR)/case_chains.txt) || \
	  ! awk '$$1 == 7 && NF > 5 { found = 1 } END { exit !found }' $(VIEW_CHECK_DIR)/case_chains.txt; then \
	  echo "views-check-cases: tests/cases/scan_chain_cut.sh was not caught"; exit 1; fi
	@echo "views-check-cases: tests/cases/scan_chain_cut.sh caught: $$(awk '$$1 == 7' $(VIEW_CHECK_DIR)/case_chains.txt)"
