TOP := txsched
FLOW_DIR := build/flow
TECH_DIR := $(FLOW_DIR)/tech
SYNTH_DIR := $(FLOW_DIR)/synth
LAYOUT_DIR := $(FLOW_DIR)/layout
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence
BLOCK_DIR := flow/txsched
SDC_FUNC := constraints/txsched_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SIGNOFF_CONFIG := signoff/txsched.toml

# the RTL list comes from design.json unless a list is given
RTL_LIST ?=

include tools/tools.mk

export FLOW_BLOCK := $(BLOCK_DIR)
export FLOW_OUT := $(LAYOUT_DIR)
export TECH_TCL := $(TECH_DIR)/tech.tcl
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(SYNTH_DIR)/$(TOP).v

STAMP := python3 scripts/stamp.py
FLOW_LIBRARY := flow/lib/common.tcl flow/lib/scan.tcl
BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl $(SDC_FILES)

.PHONY: tech synth floorplan global_place place ci-flow flow-checks layout-check check-cases equivalence early clean-flow FORCE
FORCE:

# technology set-up
tech: $(TECH_DIR)/tech.tcl
$(TECH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ flow/tech/asap7_setup.py
$(TECH_DIR)/tech.tcl: $(TECH_DIR)/inputs.sha256
	python3 flow/tech/asap7_setup.py --out $(TECH_DIR)
$(TECH_DIR)/tech.mk: $(TECH_DIR)/tech.tcl
-include $(TECH_DIR)/tech.mk

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v
$(SYNTH_DIR)/files.f: FORCE
	@mkdir -p $(SYNTH_DIR)
	@if [ -n "$(RTL_LIST)" ]; then cp $(RTL_LIST) $@.new; else python3 scripts/design_files.py design.json > $@.new; fi
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new
$(SYNTH_DIR)/inputs.sha256: $(SYNTH_DIR)/files.f $(TECH_DIR)/tech.tcl FORCE
	@$(STAMP) $@ $$(cat $(SYNTH_DIR)/files.f) $(SYNTH_DIR)/files.f $(TECH_DIR)/tech.tcl $(synthesis_scripts) $(BLOCK_SETUP) \
	  --text '$(call synthesis_command,$(SYNTH_DIR)/files.f)'
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesis_command,$(SYNTH_DIR)/files.f) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	python3 scripts/cells_by_unit.py $@ --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(SYNTH_DIR)/cells_by_unit.txt

# layout stages, each redone when the content of its inputs changes
floorplan: $(LAYOUT_DIR)/floorplan.odb
global_place: $(LAYOUT_DIR)/global_place.odb
place: $(LAYOUT_DIR)/place.odb

$(LAYOUT_DIR)/floorplan.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	@$(STAMP) $@ $(SYNTH_DIR)/$(TOP).v $(TECH_DIR)/tech.tcl $(FLOW_LIBRARY) $(BLOCK_SETUP) flow/lib/floorplan.tcl \
	  $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl $(BLOCK_DIR)/scan.tcl --text '$(call layout_command,flow/lib/floorplan.tcl)'
$(LAYOUT_DIR)/global_place.sha256: $(LAYOUT_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(LAYOUT_DIR)/floorplan.odb $(FLOW_LIBRARY) $(BLOCK_SETUP) flow/lib/global_place.tcl \
	  $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/scan.tcl --text '$(call layout_command,flow/lib/global_place.tcl)'
$(LAYOUT_DIR)/place.sha256: $(LAYOUT_DIR)/global_place.odb FORCE
	@$(STAMP) $@ $(LAYOUT_DIR)/global_place.odb $(FLOW_LIBRARY) $(BLOCK_SETUP) flow/lib/place.tcl \
	  $(BLOCK_DIR)/place.tcl --text '$(call layout_command,flow/lib/place.tcl)'

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sha256
	@mkdir -p $(LAYOUT_DIR)
	$(call layout_command,flow/lib/$*.tcl) > $(LAYOUT_DIR)/$*.log 2>&1 || (tail -20 $(LAYOUT_DIR)/$*.log; false)
	@cat $(LAYOUT_DIR)/reports/$*.summary

# checks of a layout stage: constraints that name nothing, constrained endpoints, macros, supplies, floorplan and scan targets
flow-checks: $(LAYOUT_DIR)/global_place.odb
	@! grep -E '$(sdc_name_warnings)' $(LAYOUT_DIR)/floorplan.log $(LAYOUT_DIR)/global_place.log || \
	  (echo "flow-checks: a constraint names nothing or was dropped"; false)
	$(call layout_command,checks/layout_check.tcl) > $(LAYOUT_DIR)/layout_check.log 2>&1 || (cat $(LAYOUT_DIR)/layout_check.log | tail -30; false)
	@grep '^layout_check' $(LAYOUT_DIR)/layout_check.log

layout-check: $(LAYOUT_DIR)/place.odb
	CHECK_STAGE=place $(call layout_command,checks/layout_check.tcl)

# equivalence of the global placement netlist with the RTL
equivalence: $(LAYOUT_DIR)/global_place.odb
	python3 tools/equivalence_job.py --rtl $(SYNTH_DIR)/files.f --netlist $(LAYOUT_DIR)/global_place.v \
	  --stages $(SYNTH_DIR)/stages --libs $(LIBS_SLOW) $(MACRO_LIBS) --threads $(THREADS) --out $(EQUIVALENCE_DIR)
	$(call reference_command,$(EQUIVALENCE_DIR)/inputs,$$(cat $(SYNTH_DIR)/files.f)) > $(EQUIVALENCE_DIR)/ref.log 2>&1 || (tail $(EQUIVALENCE_DIR)/ref.log; false)
	$(call equivalence_command,$(EQUIVALENCE_DIR)) > $(CURDIR)/$(EQUIVALENCE_DIR)/equivalence.log 2>&1 || (tail -30 $(CURDIR)/$(EQUIVALENCE_DIR)/equivalence.log; false)
	@tail -3 $(EQUIVALENCE_DIR)/equivalence.log

# early sign-off on the placed DEF
early: $(LAYOUT_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/global_place.def --out build/signoff/early

ci-flow: flow-checks equivalence early

clean-flow:
	rm -rf $(LAYOUT_DIR) $(SYNTH_DIR) $(EQUIVALENCE_DIR)

# the layout check must fail on each case, with the miss that the case names
check-cases: $(LAYOUT_DIR)/global_place.odb
	@for case in tests/cases/*.tcl; do \
	  CHECK_EDIT=$$case $(call layout_command,checks/layout_check.tcl) > $(LAYOUT_DIR)/case.log 2>&1; status=$$?; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ $$status -eq 0 ] || ! grep -q "$$expected" $(LAYOUT_DIR)/case.log; then echo "check-cases: $$case was not caught"; exit 1; fi; \
	  echo "check-cases: $$case caught: $$(grep -m1 'MISS' $(LAYOUT_DIR)/case.log)"; \
	done
