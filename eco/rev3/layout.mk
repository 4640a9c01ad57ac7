# Revision 3 as a metal-only change on the derivative's routed block, in a make of its own on revision 3's build folder
REV3_FLOW := $(REV3_DIR)/flow
REV3_LAYOUT := $(REV3_FLOW)/layout
REV3_CHANGE_DIR := $(REV3_DIR)/change
REV3_CHANGE ?= eco/rev3/change.v
REV3_MAP ?= eco/rev3/change.map
REV3_SETTINGS := flow/txsched_compact/eco_rev3.tcl
REV3_START := $(COMPACT_FLOW)/layout
# The derivative's final DEF as signed off. The stage refuses a start whose DEF differs, since a rebuilt derivative
# would be another layout.
REV3_START_DEF := $(COMPACT_FLOW)/final/$(TOP).def
REV3_START_MD5 := 499683bd0baee4a50abe70c1dc367907
# The equivalence checker found no relation between the registers of the delivered netlist and the RTL in 849 s, as
# on revision 2, whose ECO netlist also holds registers that synthesis did not name. The delivered netlist is proved
# equal to the final netlist instead, which sign-off's equiv and rtl checks prove equal to the resynthesized netlist
# and to the RTL.
REV3_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(REV3_FLOW) BLOCK_DIR=flow/txsched_compact \
  BLOCK_BASE_FILES='$(sort $(wildcard flow/txsched/*.tcl))' FLOW_FINAL_SOURCE=eco_rev3 RTL_LIST=$(REV3_DIR)/files.f \
  SIGNOFF_CONFIG=$(REV3_CONFIG) VIEW_DIR=$(REV3_DIR)/views CAPS_STAGE=eco_rev3 RECORD_STAGES=none \
  CORRELATION_RECORD=runs/$(TOP)_rev3_correlation.rst SIGNOFF_TIMING=build/signoff/rev3/timing/func/SS/sta.tsv \
  EQUIVALENCE_GOLDEN=$(REV3_LAYOUT)/final.v XCHECK_DIR=$(REV3_DIR)/xcheck SCAN_DIR=$(REV3_DIR)/scan SCAN_STITCH_STAGE=$(REV3_LAYOUT)/eco_rev3.odb \
  CHECK_USED_SPARES=$(REV3_LAYOUT)/reports/eco_rev3.used_spares.tsv REV3_CHANGE=$(REV3_CHANGE) REV3_MAP=$(REV3_MAP) \
  ESTIMATE_SPEFS='$(REV3_LAYOUT)/eco_rev3.estimate_slow.spef $(REV3_LAYOUT)/eco_rev3.unchanged.spef' \
  ESTIMATE_DESCRIPTION='routed parasitics before extraction (the global-route estimate of the nets that the ECO changed and the start database extraction of the nets that kept their pins and wires)'

.PHONY: rev3-synth rev3-change rev3-eco rev3-gds rev3-eco-paths rev3-views rev3-own-checks rev3-eco-cases \
  rev3-eco-cases-run

$(REV3_DIR)/files.f: $(REV3_DESIGN)
	python3 scripts/design_files.py $(REV3_DESIGN) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

rev3-synth: $(REV3_DIR)/files.f
	$(REV3_MAKE) synth

# the change's gates on the spare masters
$(REV3_CHANGE_DIR)/inputs.sha256: $(TECH_DIR)/tech.tcl FORCE
	@mkdir -p $(REV3_CHANGE_DIR)
	@$(STAMP) $@ $(REV3_CHANGE) $(REV3_MAP) scripts/spare_wrapper.py $(change_synthesis_scripts) $(TECH_DIR)/tech.tcl \
	  $(BLOCK_SETUP) --text '$(call change_synthesis_command,$(REV3_CHANGE_DIR)/wrapper.v,$(REV3_CHANGE),rev3_eco_wrapper,$(REV3_CHANGE_DIR))'
$(REV3_CHANGE_DIR)/rev3_eco_wrapper.v: $(REV3_CHANGE_DIR)/inputs.sha256
	python3 scripts/spare_wrapper.py --change $(REV3_CHANGE) --map $(REV3_MAP) --wrapper $(REV3_CHANGE_DIR)/wrapper.v \
	  --ports $(REV3_CHANGE_DIR)/ports.tsv
	$(call change_synthesis_command,$(REV3_CHANGE_DIR)/wrapper.v,$(REV3_CHANGE),rev3_eco_wrapper,$(REV3_CHANGE_DIR)) \
	  > $(REV3_CHANGE_DIR)/synth.log 2>&1 || (tail -20 $(REV3_CHANGE_DIR)/synth.log; false)
	@sed -n '/cells$$/,/^$$/p' $(REV3_CHANGE_DIR)/cell_usage.txt

rev3-change:
	$(REV3_MAKE) $(REV3_CHANGE_DIR)/rev3_eco_wrapper.v

# the ECO stage on the derivative's final database
ECO_STAGE_INPUTS = $(REV3_START)/final.odb $(REV3_START)/final.spef $(REV3_START)/reports/spares.tsv \
  $(REV3_START)/reports/scan_chains.tsv $(REV3_START)/reports/floorplan.tsv $(LAYOUT_SETUP) flow/lib/metal_eco.tcl \
  scripts/spare_assign.py scripts/spare_eco_check.py scripts/spef_select.py $(REV3_SETTINGS) \
  $(wildcard $(FLOW_HOOKS)/metal_eco*.tcl)
eco_stage = ECO_NAME=eco_rev3 ECO_START=$(REV3_START)/final.odb ECO_START_SPEF=$(REV3_START)/final.spef \
  ECO_PORTS=$(1)/ports.tsv ECO_GATES=$(1)/rev3_eco_wrapper.v FLOW_OUT=$(2) $(call layout_command,flow/lib/metal_eco.tcl)
$(REV3_LAYOUT)/eco_rev3.sha256: $(REV3_CHANGE_DIR)/rev3_eco_wrapper.v FORCE
	@echo "$(REV3_START_MD5)  $(REV3_START_DEF)" | md5sum --check --status || \
	  (echo "rev3: $(REV3_START_DEF) is not the derivative's signed-off DEF (md5 $(REV3_START_MD5))"; false)
	@mkdir -p $(REV3_LAYOUT)/reports
	@$(STAMP) $@ $(REV3_CHANGE_DIR)/rev3_eco_wrapper.v $(REV3_CHANGE_DIR)/ports.tsv $(ECO_STAGE_INPUTS) \
	  --text '$(call eco_stage,$(REV3_CHANGE_DIR),$(REV3_LAYOUT)) $(ROUTE_THREADS)'
$(REV3_LAYOUT)/eco_rev3.odb: $(REV3_LAYOUT)/eco_rev3.sha256
	rm -f $(REV3_LAYOUT)/reports/eco_rev3.failure
	$(call eco_stage,$(REV3_CHANGE_DIR),$(REV3_LAYOUT)) > $(REV3_LAYOUT)/eco_rev3.log 2>&1 \
	  || (grep '^spare_assign\|^eco_rev3' $(REV3_LAYOUT)/eco_rev3.log | tail -40; tail -5 $(REV3_LAYOUT)/eco_rev3.log; false)
	@grep '^spare_assign' $(REV3_LAYOUT)/eco_rev3.log
	@cat $(REV3_LAYOUT)/reports/eco_rev3.groute_paths.tsv $(REV3_LAYOUT)/reports/eco_rev3.changes

# The derivative is built first, from an empty build folder too, and the stage then checks that its DEF is the
# signed-off one. Revision 3's own synthesis is sign-off's reference for the equivalence of the final netlist.
rev3-eco: compact-gds rev3-synth
	$(REV3_MAKE) $(REV3_LAYOUT)/eco_rev3.odb

# the routed revision 3: extraction, final timing, DEF and GDS, by the release flow's own rules
rev3-gds: rev3-eco
	$(REV3_MAKE) gds

# new paths and taps, extracted
$(REV3_LAYOUT)/reports/eco_rev3.final_paths.tsv: $(REV3_LAYOUT)/final.odb flow/lib/metal_eco_paths.tcl
	ECO_NAME=eco_rev3 $(call layout_command,flow/lib/metal_eco_paths.tcl) > $(REV3_LAYOUT)/eco_rev3_paths.log 2>&1 \
	  || (tail -20 $(REV3_LAYOUT)/eco_rev3_paths.log; false)
	@cat $@ $(REV3_LAYOUT)/reports/eco_rev3.final_taps.tsv $(REV3_LAYOUT)/reports/eco_rev3.final_paths.summary
rev3-eco-paths: rev3-gds
	$(REV3_MAKE) $(REV3_LAYOUT)/reports/eco_rev3.final_paths.tsv

rev3-views: rev3-gds
	$(REV3_MAKE) views views-check

rev3-own-checks: rev3-gds
	$(REV3_MAKE) own-checks

# The stage must fail on each case: a change with its map, and the settings that the case changes, if any. The map
# names the expected failure in a line '# expect: TEXT'. The check of the applied change must fail on a block netlist
# whose spare has lost a tap.
REV3_CASE_DIR := build/cases/rev3_eco
rev3-eco-cases:
	$(REV3_MAKE) rev3-eco-cases-run
rev3-eco-cases-run: $(TECH_DIR)/tech.tcl
	@echo "$(REV3_START_MD5)  $(REV3_START_DEF)" | md5sum --check --status || \
	  (echo "rev3: $(REV3_START_DEF) is not the derivative's signed-off DEF (md5 $(REV3_START_MD5))"; false)
	@failed=0; for map in tests/cases/rev3_eco_*.map; do \
	  name=$$(basename $$map .map); dir=$(REV3_CASE_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir/layout/reports; \
	  expected=$$(sed -n 's/^# expect: //p' $$map); \
	  edit=$$(ls tests/cases/$$name.tcl 2>/dev/null); \
	  python3 scripts/spare_wrapper.py --change tests/cases/$$name.v --map $$map --wrapper $$dir/wrapper.v \
	    --ports $$dir/ports.tsv > $$dir/wrapper.log 2>&1 && \
	  $(call change_synthesis_command,$$dir/wrapper.v,tests/cases/$$name.v,rev3_eco_wrapper,$$dir) > $$dir/synth.log 2>&1; \
	  if [ $$? -ne 0 ]; then echo "rev3-eco-cases: $$name did not reach the stage"; failed=1; continue; fi; \
	  ECO_EDIT=$$edit $(call eco_stage,$$dir,$$dir/layout) > $$dir/layout/eco_rev3.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ -z "$$expected" ] || ! grep -qF "$$expected" $$dir/layout/reports/eco_rev3.failure; then \
	    echo "rev3-eco-cases: $$name was not caught"; failed=1; continue; fi; \
	  echo "rev3-eco-cases: $$name caught: $$(cat $$dir/layout/reports/eco_rev3.failure)"; \
	done; \
	case=tests/cases/rev3_eco_cone_tap_lost; expected=$$(sed -n 's#^// expect: ##p' $$case.v); \
	if python3 scripts/spare_eco_check.py --netlist $$case.v --gates $$case.gates.v --ports $$case.ports.tsv \
	    --inventory $$case.inventory.tsv --used $$case.used.tsv > $(REV3_CASE_DIR)/cone.log 2>&1 || \
	    ! grep -qF "$$expected" $(REV3_CASE_DIR)/cone.log; then \
	  echo "rev3-eco-cases: $$case was not caught"; failed=1; \
	else echo "rev3-eco-cases: rev3_eco_cone_tap_lost caught: $$(cat $(REV3_CASE_DIR)/cone.log)"; fi; \
	[ $$failed -eq 0 ]

rev3-signoff: rev3-gds
	signoff run $(REV3_CONFIG) --out build/signoff/rev3; status=$$?; $(MAKE) --no-print-directory rev3-own-checks || status=1; \
	  exit $$status

# DRC draws on revision 3's final layout, each with its own seed and folder, one at a time, and the windows that the
# changed nets cross that they have checked
REV3_DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
REV3_DRC_RUNS = $(foreach seed,$(REV3_DRC_SEEDS),build/signoff/rev3_drc_seed$(seed))
.PHONY: rev3-drc rev3-drc-windows rev3-drc-windows-run
rev3-drc: rev3-gds
	@for seed in $(REV3_DRC_SEEDS); do \
	  signoff run $(REV3_CONFIG) --only drc --seed $$seed --out build/signoff/rev3_drc_seed$$seed | tail -1 || exit 1; \
	done
rev3-drc-windows:
	$(REV3_MAKE) rev3-drc-windows-run
rev3-drc-windows-run:
	python3 scripts/drc_windows.py --die 161.352 106.92 --def $(REV3_FLOW)/final/$(TOP).def \
	  $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef)) --nets $(REV3_LAYOUT)/reports/eco_rev3.changed_nets \
	  $(wildcard $(REV3_DRC_RUNS)) $(wildcard build/signoff/rev3)

# The layout check must hold a spare that the used list names but the change left unwired.
.PHONY: rev3-layout-check-case
rev3-layout-check-case:
	$(COMPACT_MAKE) rev3-layout-check-case-run
.PHONY: rev3-layout-check-case-run
rev3-layout-check-case-run: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)
	@CHECK_STAGE=final CHECK_USED_SPARES=tests/cases/used_spare_unwired.tsv $(call layout_command,checks/layout_check.tcl) \
	  > $(CHECK_DIR)/case_used_spare.log 2>&1 && (echo "rev3-layout-check-case: used_spare_unwired not caught"; exit 1) || \
	  grep -q "MISS used spare spare_0_7 drives nothing" $(CHECK_DIR)/case_used_spare.log || \
	  (echo "rev3-layout-check-case: used_spare_unwired not caught"; exit 1)
	@echo "rev3-layout-check-case: used_spare_unwired caught: $$(grep -m1 MISS $(CHECK_DIR)/case_used_spare.log)"

# Global-route overflow of revision 3's stored routes. The ECO's incremental route stores congestion markers only for
# new overflow, so the stored routes are closed again with nothing changed, and their markers are set against the
# derivative's final global route.
.PHONY: rev3-groute-overflow rev3-groute-overflow-run
rev3-groute-overflow: rev3-eco
	$(REV3_MAKE) rev3-groute-overflow-run
rev3-groute-overflow-run:
	CHECK_STAGE=eco_rev3 $(call layout_command,checks/groute_overflow.tcl) > $(REV3_LAYOUT)/groute_overflow.log 2>&1 \
	  || (tail -20 $(REV3_LAYOUT)/groute_overflow.log; false)
	@report=$(REV3_LAYOUT)/reports/eco_rev3.congestion.rpt; start=$(REV3_START)/reports/groute.congestion_final.rpt; \
	  [ -s $$report ] && [ -s $$start ] || (echo "rev3-groute-overflow: a congestion report is missing"; false); \
	  echo "rev3-groute-overflow: $$(grep -c '^violation type' $$report) congestion markers, the derivative's final global route \
	  $$(grep -c '^violation type' $$start); the reports are $$(cmp -s $$report $$start && echo identical || echo different)"
