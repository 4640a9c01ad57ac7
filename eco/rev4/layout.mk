# Revision 4 as a second metal-only change, on revision 3's routed block, in a make of its own on revision 4's build
# folder. It runs revision 3's stage script with its own change, map and settings.
REV4_FLOW := $(REV4_DIR)/flow
REV4_LAYOUT := $(REV4_FLOW)/layout
REV4_CHANGE_DIR := $(REV4_DIR)/change
REV4_CHANGE ?= eco/rev4/change.v
REV4_MAP ?= eco/rev4/change.map
REV4_SETTINGS := flow/txsched_compact/eco_rev4.tcl flow/txsched_compact/eco_rev3.tcl
REV4_START := $(REV3_LAYOUT)
# Revision 3's final DEF as signed off in its release run. The stage refuses a start whose DEF differs.
# The delivered views' netlist is proved equal to the final netlist, as revision 3's is, and the final netlist to the
# RTL by sign-off's equiv and rtl checks and by rev4-equivalence below.
REV4_START_DEF := $(REV3_FLOW)/final/$(TOP).def
REV4_START_MD5 := c51b256df02dfffcb9d5dbdb24f242c5
REV4_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(REV4_FLOW) BLOCK_DIR=flow/txsched_compact \
  BLOCK_BASE_FILES='$(sort $(wildcard flow/txsched/*.tcl))' FLOW_FINAL_SOURCE=eco_rev4 RTL_LIST=$(REV4_DIR)/files.f \
  SIGNOFF_CONFIG=$(REV4_CONFIG) VIEW_DIR=$(REV4_DIR)/views CAPS_STAGE=eco_rev4 RECORD_STAGES=none \
  CORRELATION_RECORD=runs/$(TOP)_rev4_correlation.rst SIGNOFF_TIMING=build/signoff/rev4/timing/func/SS/sta.tsv \
  EQUIVALENCE_GOLDEN=$(REV4_LAYOUT)/final.v XCHECK_DIR=$(REV4_DIR)/xcheck SCAN_DIR=$(REV4_DIR)/scan \
  SCAN_STITCH_STAGE=$(REV4_LAYOUT)/eco_rev4.odb \
  CHECK_USED_SPARES='$(REV3_LAYOUT)/reports/eco_rev3.used_spares.tsv $(REV4_LAYOUT)/reports/eco_rev4.used_spares.tsv' \
  CHECK_TIES=$(REV4_LAYOUT)/reports/eco_rev4.ties.tsv \
  ESTIMATE_SPEFS='$(REV4_LAYOUT)/eco_rev4.estimate_slow.spef $(REV4_LAYOUT)/eco_rev4.unchanged.spef' \
  ESTIMATE_DESCRIPTION='routed parasitics before extraction (the global-route estimate of the nets that the ECO changed and the start database extraction of the nets that kept their pins and wires)'

.PHONY: rev4-synth rev4-change rev4-eco rev4-gds rev4-eco-paths rev4-views rev4-own-checks rev4-eco-cases \
  rev4-eco-cases-run rev4-signoff

$(REV4_DIR)/files.f: $(REV4_DESIGN)
	python3 scripts/design_files.py $(REV4_DESIGN) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

rev4-synth: $(REV4_DIR)/files.f
	$(REV4_MAKE) synth

# the change's gates on the spare masters
rev4_wrapper = python3 scripts/spare_wrapper.py --module rev4_change --top rev4_eco_wrapper --change $(1) --map $(2) \
  --wrapper $(3)/wrapper.v --ports $(3)/ports.tsv
$(REV4_CHANGE_DIR)/inputs.sha256: $(TECH_DIR)/tech.tcl FORCE
	@mkdir -p $(REV4_CHANGE_DIR)
	@$(STAMP) $@ $(REV4_CHANGE) $(REV4_MAP) scripts/spare_wrapper.py $(change_synthesis_scripts) $(TECH_DIR)/tech.tcl \
	  $(BLOCK_SETUP) --text '$(call change_synthesis_command,$(REV4_CHANGE_DIR)/wrapper.v,$(REV4_CHANGE),rev4_eco_wrapper,$(REV4_CHANGE_DIR),none)'
$(REV4_CHANGE_DIR)/rev4_eco_wrapper.v: $(REV4_CHANGE_DIR)/inputs.sha256
	$(call rev4_wrapper,$(REV4_CHANGE),$(REV4_MAP),$(REV4_CHANGE_DIR))
	$(call change_synthesis_command,$(REV4_CHANGE_DIR)/wrapper.v,$(REV4_CHANGE),rev4_eco_wrapper,$(REV4_CHANGE_DIR),none) \
	  > $(REV4_CHANGE_DIR)/synth.log 2>&1 || (tail -20 $(REV4_CHANGE_DIR)/synth.log; false)
	@sed -n '/cells$$/,/^$$/p' $(REV4_CHANGE_DIR)/cell_usage.txt

rev4-change:
	$(REV4_MAKE) $(REV4_CHANGE_DIR)/rev4_eco_wrapper.v

# the ECO stage on revision 3's final database
REV4_STAGE_INPUTS = $(REV4_START)/final.odb $(REV4_START)/final.spef $(REV4_START)/reports/spares.tsv \
  $(REV4_START)/reports/scan_chains.tsv $(REV4_START)/reports/floorplan.tsv $(LAYOUT_SETUP) flow/lib/metal_eco.tcl \
  scripts/spare_assign.py scripts/spare_eco_check.py scripts/spef_select.py $(REV4_SETTINGS) \
  $(wildcard $(FLOW_HOOKS)/metal_eco*.tcl)
rev4_stage = ECO_NAME=eco_rev4 ECO_START=$(REV4_START)/final.odb ECO_START_SPEF=$(REV4_START)/final.spef \
  ECO_PORTS=$(1)/ports.tsv ECO_GATES=$(1)/rev4_eco_wrapper.v FLOW_OUT=$(2) $(call layout_command,flow/lib/metal_eco.tcl)
rev4_start_check = echo "$(REV4_START_MD5)  $(REV4_START_DEF)" | md5sum --check --status || \
  (echo "rev4: $(REV4_START_DEF) is not revision 3's signed-off DEF (md5 $(REV4_START_MD5))"; false)
$(REV4_LAYOUT)/eco_rev4.sha256: $(REV4_CHANGE_DIR)/rev4_eco_wrapper.v FORCE
	@$(rev4_start_check)
	@mkdir -p $(REV4_LAYOUT)/reports
	@$(STAMP) $@ $(REV4_CHANGE_DIR)/rev4_eco_wrapper.v $(REV4_CHANGE_DIR)/ports.tsv $(REV4_STAGE_INPUTS) \
	  --text '$(call rev4_stage,$(REV4_CHANGE_DIR),$(REV4_LAYOUT)) $(ROUTE_THREADS)'
$(REV4_LAYOUT)/eco_rev4.odb: $(REV4_LAYOUT)/eco_rev4.sha256
	rm -f $(REV4_LAYOUT)/reports/eco_rev4.failure
	$(call rev4_stage,$(REV4_CHANGE_DIR),$(REV4_LAYOUT)) > $(REV4_LAYOUT)/eco_rev4.log 2>&1 \
	  || (grep '^spare_assign\|^eco_rev4' $(REV4_LAYOUT)/eco_rev4.log | tail -40; tail -5 $(REV4_LAYOUT)/eco_rev4.log; false)
	@grep '^spare_assign' $(REV4_LAYOUT)/eco_rev4.log
	@cat $(REV4_LAYOUT)/reports/eco_rev4.groute_paths.tsv $(REV4_LAYOUT)/reports/eco_rev4.rewired_paths.tsv \
	  $(REV4_LAYOUT)/reports/eco_rev4.changes

# Revision 3 is built first, from an empty build folder too, and the stage then checks that its DEF is the
# signed-off one. Revision 4's own synthesis is sign-off's reference for the equivalence of the final netlist.
# REV4_ALONE=1 takes revision 3's layout as it stands in the build folder, for work on revision 4 alone.
rev4-eco: $(if $(REV4_ALONE),,rev3-gds) rev4-synth
	$(REV4_MAKE) $(REV4_LAYOUT)/eco_rev4.odb

rev4-gds: rev4-eco
	$(REV4_MAKE) gds

# new and rewired paths and taps, extracted
$(REV4_LAYOUT)/reports/eco_rev4.final_paths.tsv: $(REV4_LAYOUT)/final.odb flow/lib/metal_eco_paths.tcl
	ECO_NAME=eco_rev4 $(call layout_command,flow/lib/metal_eco_paths.tcl) > $(REV4_LAYOUT)/eco_rev4_paths.log 2>&1 \
	  || (tail -20 $(REV4_LAYOUT)/eco_rev4_paths.log; false)
	@cat $@ $(REV4_LAYOUT)/reports/eco_rev4.final_rewired.tsv $(REV4_LAYOUT)/reports/eco_rev4.final_taps.tsv \
	  $(REV4_LAYOUT)/reports/eco_rev4.final_paths.summary
rev4-eco-paths: rev4-gds
	$(REV4_MAKE) $(REV4_LAYOUT)/reports/eco_rev4.final_paths.tsv

rev4-views: rev4-gds
	$(REV4_MAKE) views views-check

rev4-own-checks: rev4-gds
	$(REV4_MAKE) own-checks

rev4-signoff: rev4-gds
	signoff run $(REV4_CONFIG) --out build/signoff/rev4; status=$$?; $(MAKE) --no-print-directory rev4-own-checks || status=1; \
	  exit $$status

# The stage must fail on each case: settings of its own (NAME.tcl) on revision 4's change, or a change of its own
# (NAME.v with NAME.map). The case names the expected failure in a line '# expect: TEXT'.
REV4_CASE_DIR := build/cases/rev4_eco
rev4-eco-cases:
	$(REV4_MAKE) rev4-eco-cases-run
rev4-eco-cases-run: $(TECH_DIR)/tech.tcl
	@$(rev4_start_check)
	@failed=0; for name in $$(ls tests/cases/rev4_eco_*.tcl tests/cases/rev4_eco_*.map | sed 's#.*/##; s#\.[a-z]*$$##' | sort -u); do \
	  dir=$(REV4_CASE_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir/layout/reports; \
	  change=$(REV4_CHANGE); map=$(REV4_MAP); edit=; \
	  if [ -f tests/cases/$$name.v ]; then change=tests/cases/$$name.v; map=tests/cases/$$name.map; fi; \
	  if [ -f tests/cases/$$name.tcl ]; then edit=tests/cases/$$name.tcl; fi; \
	  expected=$$(cat tests/cases/$$name.tcl tests/cases/$$name.map 2>/dev/null | sed -n 's/^# expect: //p'); \
	  $(call rev4_wrapper,$$change,$$map,$$dir) > $$dir/wrapper.log 2>&1 && \
	  $(call change_synthesis_command,$$dir/wrapper.v,$$change,rev4_eco_wrapper,$$dir,none) > $$dir/synth.log 2>&1; \
	  if [ $$? -ne 0 ]; then echo "rev4-eco-cases: $$name did not reach the stage"; failed=1; continue; fi; \
	  ECO_EDIT=$$edit $(call rev4_stage,$$dir,$$dir/layout) > $$dir/layout/eco_rev4.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ -z "$$expected" ] || ! grep -qF "$$expected" $$dir/layout/reports/eco_rev4.failure; then \
	    echo "rev4-eco-cases: $$name was not caught"; failed=1; continue; fi; \
	  echo "rev4-eco-cases: $$name caught: $$(cat $$dir/layout/reports/eco_rev4.failure)"; \
	done; [ $$failed -eq 0 ]

# the cells whose function the change takes away, and the plan's tables of revision 4, written from the stage's reports
REV4_RUN ?= 031
$(REV4_LAYOUT)/reports/eco_rev4.dead_cells.tsv: $(REV4_LAYOUT)/final.v $(REV4_START)/final.v scripts/dead_cells.py
	python3 scripts/dead_cells.py --netlist $(REV4_LAYOUT)/final.v --start $(REV4_START)/final.v --out $@
rev4-plan-tables: rev4-eco-paths
	$(REV4_MAKE) $(REV4_LAYOUT)/reports/eco_rev4.dead_cells.tsv
	python3 scripts/eco_plan_tables.py --reports $(REV4_LAYOUT)/reports --dead $(REV4_LAYOUT)/reports/eco_rev4.dead_cells.tsv \
	  --run 'run $(REV4_RUN)' > doc/rev4_tables.rst

# The dead-cell list must fail on a dead cell with an input left undriven.
rev4-dead-cells-case:
	@mkdir -p build/cases
	@python3 scripts/dead_cells.py --netlist tests/cases/dead_cells_undriven.v --start tests/cases/dead_cells_start.v \
	  --out build/cases/dead_cells.tsv > build/cases/dead_cells.log 2>&1 && \
	  (echo "rev4-dead-cells-case: dead_cells_undriven not caught"; false) || \
	  (grep -qF "$$(sed -n 's#^// expect: ##p' tests/cases/dead_cells_undriven.v)" build/cases/dead_cells.log && \
	  echo "rev4-dead-cells-case: dead_cells_undriven caught: $$(grep FAIL build/cases/dead_cells.log)") 
.PHONY: rev4-plan-tables rev4-dead-cells-case

# Equivalence of the netlist after the change with revision 4's RTL, guided by the syntheses that its logic came from:
# the derivative's for the unchanged logic and revision 4's own. The backlog registers are in the netlist and not in
# the RTL, so the proof holds only if they reach no output.
REV4_EQUIVALENCE_WALL ?= 5400
rev4-equivalence: rev4-gds
	$(REV4_MAKE) equivalence EQUIVALENCE_NETLIST=$(REV4_LAYOUT)/final.v EQUIVALENCE_GOLDEN= \
	  EQUIVALENCE_HINTS='$(REV4_FLOW)/synth/stages $(COMPACT_FLOW)/synth/stages' EQUIVALENCE_WALL=$(REV4_EQUIVALENCE_WALL) \
	  EQUIVALENCE_DIR=$(REV4_FLOW)/equivalence
.PHONY: rev4-equivalence

# DRC draws on revision 4's final layout, each with its own seed and folder, one at a time, and the windows that the
# changed nets cross that they have checked
REV4_DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
REV4_DRC_RUNS = $(foreach seed,$(REV4_DRC_SEEDS),build/signoff/rev4_drc_seed$(seed))
.PHONY: rev4-drc rev4-drc-windows rev4-drc-windows-run
rev4-drc: rev4-gds
	@for seed in $(REV4_DRC_SEEDS); do \
	  signoff run $(REV4_CONFIG) --only drc --seed $$seed --out build/signoff/rev4_drc_seed$$seed | tail -1 || exit 1; \
	done
rev4-drc-windows:
	$(REV4_MAKE) rev4-drc-windows-run
rev4-drc-windows-run:
	python3 scripts/drc_windows.py --die 161.352 106.92 --def $(REV4_FLOW)/final/$(TOP).def \
	  $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef)) --nets $(REV4_LAYOUT)/reports/eco_rev4.changed_nets \
	  $(wildcard $(REV4_DRC_RUNS)) $(wildcard build/signoff/rev4 build/signoff/rev4_layout)

# Global-route overflow of revision 4's stored routes, closed again with nothing changed and set against revision 3's
.PHONY: rev4-groute-overflow rev4-groute-overflow-run
rev4-groute-overflow: rev4-eco
	$(REV4_MAKE) rev4-groute-overflow-run
rev4-groute-overflow-run:
	CHECK_STAGE=eco_rev4 $(call layout_command,checks/groute_overflow.tcl) > $(REV4_LAYOUT)/groute_overflow.log 2>&1 \
	  || (tail -20 $(REV4_LAYOUT)/groute_overflow.log; false)
	@report=$(REV4_LAYOUT)/reports/eco_rev4.congestion.rpt; start=$(REV3_LAYOUT)/reports/eco_rev3.congestion.rpt; \
	  [ -s $$report ] && [ -s $$start ] || (echo "rev4-groute-overflow: a congestion report is missing"; false); \
	  echo "rev4-groute-overflow: $$(grep -c '^violation type' $$report) congestion markers, revision 3's stored routes \
	  $$(grep -c '^violation type' $$start); the reports are $$(cmp -s $$report $$start && echo identical || echo different)"

# the correlation record, against sign-off's timing once a whole sign-off of revision 4 has run
.PHONY: rev4-correlation-record
rev4-correlation-record:
	$(REV4_MAKE) correlation-record RECORD_RUN='$(REV4_RUN)'
