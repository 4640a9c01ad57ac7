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
include tests/tests.mk
include tests/wqe_faults.mk
include eco/rev2/rev2.mk
include eco/rev3/rev3.mk
include eco/rev4/rev4.mk
include eco/rev5/rev5.mk
include model/murphi/model.mk

export FLOW_BLOCK := $(BLOCK_DIR)
export FLOW_OUT := $(LAYOUT_DIR)
export TECH_TCL := $(TECH_DIR)/tech.tcl
export FLOW_THREADS := $(THREADS)
export FLOW_ROUTE_THREADS := $(ROUTE_THREADS)
export FLOW_NETLIST := $(SYNTH_DIR)/$(TOP).v
export FLOW_RC := flow/tech/asap7_rc.tcl

STAMP := python3 scripts/stamp.py
FLOW_LIBRARY := flow/lib/common.tcl flow/lib/scan.tcl
# a derivative's block scripts may source the release's, which then count among its inputs
BLOCK_BASE_FILES ?=
BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl $(SDC_FILES) $(BLOCK_BASE_FILES)
LAYOUT_SETUP := $(FLOW_LIBRARY) $(BLOCK_SETUP) $(FLOW_RC)

.PHONY: own-checks signoff-fanout-case layout-check-final scan-shift-final reset-x-final own-check-cases tech synth floorplan global_place place cts route eco final gds views image grid-image final-checks correlation-record signoff signoff-slack ci-flow flow-checks layout-check check-cases equivalence early clean-flow FORCE
FORCE:

# technology set-up
tech: $(TECH_DIR)/tech.tcl
$(TECH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ flow/tech/asap7_setup.py
$(TECH_DIR)/tech.tcl: $(TECH_DIR)/inputs.sha256
	python3 flow/tech/asap7_setup.py --out $(TECH_DIR)
# make reads the cell lists again once the set-up has written them, also in an empty build folder
$(TECH_DIR)/tech.mk: $(TECH_DIR)/tech.tcl
	@touch $@
-include $(TECH_DIR)/tech.mk

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v
$(SYNTH_DIR)/files.f: FORCE
	@mkdir -p $(SYNTH_DIR)
	@if [ -n "$(RTL_LIST)" ]; then cp $(RTL_LIST) $@.new; else python3 scripts/design_files.py design.json > $@.new; fi
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new
$(SYNTH_DIR)/inputs.sha256: $(SYNTH_DIR)/files.f $(TECH_DIR)/tech.tcl FORCE
	@$(STAMP) $@ $$(cat $(SYNTH_DIR)/files.f) $(SYNTH_DIR)/files.f $(TECH_DIR)/tech.tcl $(synthesis_scripts) $(SDC_FILES) \
	  --text '$(call synthesis_command,$(SYNTH_DIR)/files.f)'
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesis_command,$(SYNTH_DIR)/files.f) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	python3 scripts/cells_by_unit.py $@ --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(SYNTH_DIR)/cells_by_unit.txt

# layout stages, each redone when the content of its inputs changes
floorplan: $(LAYOUT_DIR)/floorplan.odb
global_place: $(LAYOUT_DIR)/global_place.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
final: $(LAYOUT_DIR)/final.odb
eco: $(LAYOUT_DIR)/eco.odb

$(LAYOUT_DIR)/floorplan.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	@$(STAMP) $@ $(SYNTH_DIR)/$(TOP).v $(TECH_DIR)/tech.tcl $(LAYOUT_SETUP) flow/lib/floorplan.tcl flow/lib/power.tcl \
	  $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl $(BLOCK_DIR)/pins.tcl $(wildcard $(BLOCK_DIR)/pin_positions.tcl) \
	  $(BLOCK_DIR)/scan.tcl --text '$(call layout_command,flow/lib/floorplan.tcl)'
$(LAYOUT_DIR)/global_place.sha256: $(LAYOUT_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_SETUP) flow/lib/global_place.tcl flow/lib/spares.tcl $(BLOCK_DIR)/route.tcl \
	  $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/scan.tcl --text '$(call layout_command,flow/lib/global_place.tcl)'
$(LAYOUT_DIR)/place.sha256: $(LAYOUT_DIR)/global_place.odb FORCE
	@$(STAMP) $@ $(LAYOUT_DIR)/global_place.odb $(LAYOUT_SETUP) flow/lib/place.tcl \
	  $(BLOCK_DIR)/place.tcl --text '$(call layout_command,flow/lib/place.tcl)'

$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/place.odb FORCE
	@$(STAMP) $@ $(LAYOUT_DIR)/place.odb $(LAYOUT_SETUP) flow/lib/cts.tcl flow/lib/clock.tcl $(BLOCK_DIR)/cts.tcl \
	  $(wildcard $(FLOW_HOOKS)/cts*.tcl) --text '$(call layout_command,flow/lib/cts.tcl)'

$(LAYOUT_DIR)/route.sha256: $(LAYOUT_DIR)/cts.odb FORCE
	@$(STAMP) $@ $(LAYOUT_DIR)/cts.odb $(LAYOUT_SETUP) flow/lib/route.tcl flow/lib/power.tcl $(BLOCK_DIR)/route.tcl \
	  $(wildcard $(FLOW_HOOKS)/route*.tcl) --text '$(call layout_command,flow/lib/route.tcl) $(ROUTE_THREADS)'

# The ECO stage mends what the routed block still misses on extracted parasitics (the slew of the scan_en tree, which
# the earlier stages cannot see while scan_en is held); the final stage starts from it. ECO=0 leaves it out.
ECO ?= 1
export FLOW_FINAL_SOURCE := $(if $(filter 1,$(ECO)),eco,route)
$(LAYOUT_DIR)/eco.sha256: $(LAYOUT_DIR)/route.odb FORCE
	@$(STAMP) $@ $(LAYOUT_DIR)/route.odb $(LAYOUT_SETUP) flow/lib/eco.tcl flow/lib/extract.tcl $(BLOCK_DIR)/eco.tcl \
	  --text '$(call layout_command,flow/lib/eco.tcl) $(ROUTE_THREADS)'
$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.sha256
	EXTRACT_DEF=$(LAYOUT_DIR)/route.def EXTRACT_SPEF=$(LAYOUT_DIR)/route.spef $(OPENROAD) -exit flow/lib/extract.tcl \
	  > $(LAYOUT_DIR)/extract_route.log 2>&1 || (tail -20 $(LAYOUT_DIR)/extract_route.log; false)
	$(call layout_command,flow/lib/eco.tcl) > $(LAYOUT_DIR)/eco.log 2>&1 || (tail -20 $(LAYOUT_DIR)/eco.log; false)
	@cat $(LAYOUT_DIR)/reports/eco.summary
$(LAYOUT_DIR)/final.sha256: $(LAYOUT_DIR)/$(FLOW_FINAL_SOURCE).odb FORCE
	@$(STAMP) $@ $(LAYOUT_DIR)/$(FLOW_FINAL_SOURCE).odb $(LAYOUT_SETUP) flow/lib/finish.tcl flow/lib/extract.tcl \
	  --text '$(call layout_command,flow/lib/finish.tcl) $(FLOW_FINAL_SOURCE)'
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.sha256
	EXTRACT_DEF=$(LAYOUT_DIR)/$(FLOW_FINAL_SOURCE).def EXTRACT_SPEF=$(LAYOUT_DIR)/final.spef $(OPENROAD) -exit flow/lib/extract.tcl \
	  > $(LAYOUT_DIR)/extract.log 2>&1 || (tail -20 $(LAYOUT_DIR)/extract.log; false)
	$(call layout_command,flow/lib/finish.tcl) > $(LAYOUT_DIR)/final.log 2>&1 || (tail -20 $(LAYOUT_DIR)/final.log; false)
	@cat $(LAYOUT_DIR)/reports/final.summary

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sha256
	@mkdir -p $(LAYOUT_DIR)
	$(call layout_command,flow/lib/$*.tcl) > $(LAYOUT_DIR)/$*.log 2>&1 || (tail -20 $(LAYOUT_DIR)/$*.log; false)
	@cat $(LAYOUT_DIR)/reports/$*.summary

# the routed block: DEF, GDS and netlist as sign-off reads them
FINAL_DIR := $(FLOW_DIR)/final
gds: $(FINAL_DIR)/$(TOP).gds
$(FINAL_DIR)/$(TOP).def: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_DIR)/final.def $@
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd layout_def=$< -rd out=$@ > $(FINAL_DIR)/gds.log 2>&1 \
	  || (tail $(FINAL_DIR)/gds.log; false)
	@tail -1 $(FINAL_DIR)/gds.log

include flow/views.mk
include flow/rev5.mk

# pictures of the block: cells by unit with the macros and clock entry, and the signal routing
IMAGE_NAME ?= $(TOP)
image: $(FINAL_DIR)/$(TOP).def
	@mkdir -p runs
	klayout -zz -r scripts/layout_image.py -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd layout_def=$< \
	  -rd out=runs/$(IMAGE_NAME)_layout.png > $(FINAL_DIR)/image.log 2>&1 || (tail $(FINAL_DIR)/image.log; false)
	@tail -1 $(FINAL_DIR)/image.log
	QT_QPA_PLATFORM=offscreen TECH_TCL=$(TECH_DIR)/tech.tcl LAYOUT_DEF=$< LAYOUT_PNG=runs/$(IMAGE_NAME)_routed.png \
	  $(OPENROAD) -exit scripts/routed_image.tcl > $(FINAL_DIR)/routed_image.log 2>&1 || (tail $(FINAL_DIR)/routed_image.log; false)

# the grid's failed-via report over the static drop of the whole sign-off run
grid-image: $(FINAL_DIR)/$(TOP).def
	klayout -zz -r scripts/grid_image.py -rd lefs="$(MACRO_LEFS)" -rd layout_def=$< -rd report=$(LAYOUT_DIR)/reports/pdn_failed_vias.rpt \
	  -rd ir=build/signoff/full/ir -rd run="$(RECORD_RUN)" -rd out=runs/$(TOP)_grid_vias.png > $(FINAL_DIR)/grid_image.log 2>&1 \
	  || (tail $(FINAL_DIR)/grid_image.log; false)
	@tail -1 $(FINAL_DIR)/grid_image.log

# own checks on the routed block: clock tree, threshold mix, RC and slack correlation
CHECK_DIR := $(FLOW_DIR)/checks
# The slack correlation compares the estimate of the stage that the final layout comes from with sign-off's timing
# of that layout. Sign-off reads build/flow alone, and its timing counts only when it is newer than the layout;
# otherwise the own extraction stands in.
SIGNOFF_TIMING ?= $(if $(filter build/flow,$(FLOW_DIR)),build/signoff/full/timing/func/SS/sta.tsv)
# the stage whose estimate of wire capacitance the RC correlation reads
CAPS_STAGE ?= route
# the parasitics of that stage's routed timing before extraction, read in turn, a later file's nets over an earlier's
ESTIMATE_SPEFS ?= $(LAYOUT_DIR)/$(FLOW_FINAL_SOURCE).estimate_slow.spef
ESTIMATE_DESCRIPTION ?= global-route parasitics
final-checks: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(CHECK_DIR)
	CHECK_STAGE=final $(call layout_command,checks/clock_tree.tcl) > $(CHECK_DIR)/clock_tree.log 2>&1; status=$$?; \
	  grep '^clock_tree' $(CHECK_DIR)/clock_tree.log; exit $$status
	python3 checks/slvt_share.py $(LAYOUT_DIR)/final.v
	python3 checks/rc_correlation.py --def $(FINAL_DIR)/$(TOP).def --spef $(LAYOUT_DIR)/final.spef \
	  --estimate $(LAYOUT_DIR)/reports/$(CAPS_STAGE).net_caps.tsv --rc $(FLOW_RC) --out $(CHECK_DIR)/rc_correlation.tsv
	SLACK_DEF=$(FINAL_DIR)/$(TOP).def SLACK_SPEF=$(LAYOUT_DIR)/final.spef SLACK_SDC=$(SDC_FUNC) SLACK_OUT=$(CHECK_DIR)/extracted.endpoints.tsv \
	  $(OPENROAD) -exit checks/endpoint_slacks.tcl > $(CHECK_DIR)/endpoint_slacks.log 2>&1 || (tail $(CHECK_DIR)/endpoint_slacks.log; false)
	@grep '^endpoint_slacks' $(CHECK_DIR)/endpoint_slacks.log
	SLACK_DEF=$(FINAL_DIR)/$(TOP).def SLACK_SPEF='$(ESTIMATE_SPEFS)' SLACK_SDC=$(SDC_FUNC) \
	  SLACK_OUT=$(CHECK_DIR)/estimate.endpoints.tsv $(OPENROAD) -exit checks/endpoint_slacks.tcl > $(CHECK_DIR)/estimate_slacks.log 2>&1 \
	  || (tail $(CHECK_DIR)/estimate_slacks.log; false)
	@grep '^endpoint_slacks' $(CHECK_DIR)/estimate_slacks.log
	@reference=$(CHECK_DIR)/extracted.endpoints.tsv; \
	  if [ -n "$(SIGNOFF_TIMING)" ] && [ "$(SIGNOFF_TIMING)" -nt $(FINAL_DIR)/$(TOP).def ]; then reference=$(SIGNOFF_TIMING); fi; \
	  echo "slack_correlation: the $(FLOW_FINAL_SOURCE) stage's estimated parasitics against $$reference"; \
	  python3 checks/slack_correlation.py --estimate $(CHECK_DIR)/estimate.endpoints.tsv \
	    --signoff $$reference --out $(CHECK_DIR)/slack_correlation.tsv

# RC, slack and stage-margin correlation of a finished build as tables for the run record, from the files that
# final-checks writes; the final WNS is taken from the same timing as the slack correlation
RECORD_RUN ?=
RECORD_STAGES ?= all
CORRELATION_RECORD ?= runs/$(TOP)_correlation.rst
correlation-record:
	@reference=$(CHECK_DIR)/extracted.endpoints.tsv; \
	  if [ -n "$(SIGNOFF_TIMING)" ] && [ "$(SIGNOFF_TIMING)" -nt $(FINAL_DIR)/$(TOP).def ]; then reference=$(SIGNOFF_TIMING); fi; \
	  python3 scripts/correlation_record.py --flow $(FLOW_DIR) --block $(BLOCK_DIR) --library flow/lib \
	    --estimate-stage $(FLOW_FINAL_SOURCE) --estimate-parasitics "$(ESTIMATE_DESCRIPTION)" --final-timing $$reference \
	    --out $(CORRELATION_RECORD) --stages $(RECORD_STAGES) \
	    --run "$(RECORD_RUN)" --commit $$(git rev-parse --short HEAD)

# sign-off of the delivered configuration, revision 5, with every own check
signoff: rev5-signoff

# Every own check runs, and the summary names each that failed.
OWN_CHECKS := final-checks correlation-record layout-check-final scan-shift-final reset-x-rtl reset-x-final views-check
own-checks: $(FINAL_DIR)/$(TOP).gds
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL$$failed"; exit 1; fi; echo "own checks: PASS ($(words $(OWN_CHECKS)) checks)"
layout-check-final: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)
	CHECK_STAGE=final $(call layout_command,checks/layout_check.tcl) > $(CHECK_DIR)/layout_check.log 2>&1 || (tail -30 $(CHECK_DIR)/layout_check.log; false)
	@grep '^layout_check' $(CHECK_DIR)/layout_check.log
scan-shift-final: $(LAYOUT_DIR)/final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_REPORT=$(LAYOUT_DIR)/reports/scan_chains.tsv
reset-x-final: $(LAYOUT_DIR)/final.odb
	$(MAKE) --no-print-directory reset-x-netlist XCHECK_NETLISTS="$(SYNTH_DIR)/$(TOP).v $(LAYOUT_DIR)/final.v"
# Sign-off must judge the constraints' fan-out limit: a copy of them at 48 sinks fails on the routed block.
FANOUT_CASE := tests/cases/fanout_limit_48.sed
FANOUT_CASE_DIR := build/cases/fanout
signoff-fanout-case: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(FANOUT_CASE_DIR)
	@for file in $(SDC_FILES); do sed -f $(FANOUT_CASE) $$file > $(FANOUT_CASE_DIR)/$$(basename $$file); done
	@! cmp -s constraints/txsched_common.sdc $(FANOUT_CASE_DIR)/txsched_common.sdc || \
	  (echo "signoff-fanout-case: $(FANOUT_CASE) changed no constraint"; false)
	@sed 's#"constraints/#"$(FANOUT_CASE_DIR)/#' $(SIGNOFF_CONFIG) > $(FANOUT_CASE_DIR)/$(TOP).toml
	@signoff run $(FANOUT_CASE_DIR)/$(TOP).toml --only electrical --out build/signoff/fanout-case > $(FANOUT_CASE_DIR)/signoff.log 2>&1; \
	  status=$$?; expected=$$(sed -n 's/^# expect: //p' $(FANOUT_CASE)); \
	  if [ $$status -eq 0 ] || ! grep -qF "$$expected" $(FANOUT_CASE_DIR)/signoff.log; then \
	    tail $(FANOUT_CASE_DIR)/signoff.log; echo "signoff-fanout-case: $(FANOUT_CASE) was not caught"; exit 1; fi; \
	  echo "signoff-fanout-case: $(FANOUT_CASE) caught: $$(grep -m1 -F "$$expected" $(FANOUT_CASE_DIR)/signoff.log | sed "s/^ *//")"

signoff-slack: $(FINAL_DIR)/$(TOP).gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/slack

# checks of a layout stage: constraints that name nothing, constrained endpoints, macros, supplies, floorplan and scan targets
flow-checks: $(LAYOUT_DIR)/global_place.odb
	@! grep -E '$(sdc_name_warnings)' $(LAYOUT_DIR)/floorplan.log $(LAYOUT_DIR)/global_place.log || \
	  (echo "flow-checks: a constraint names nothing or was dropped"; false)
	$(call layout_command,checks/layout_check.tcl) > $(LAYOUT_DIR)/layout_check.log 2>&1 || (cat $(LAYOUT_DIR)/layout_check.log | tail -30; false)
	@grep '^layout_check' $(LAYOUT_DIR)/layout_check.log

layout-check: $(LAYOUT_DIR)/place.odb
	CHECK_STAGE=place $(call layout_command,checks/layout_check.tcl)

# equivalence of the global placement netlist, or another layout netlist, with the RTL
EQUIVALENCE_NETLIST ?= $(LAYOUT_DIR)/global_place.v
EQUIVALENCE_HINTS ?= $(SYNTH_DIR)/stages
EQUIVALENCE_WALL ?= 900
# a layout netlist that the sign-off has proved equal to the RTL may stand in for the reference written from the RTL
EQUIVALENCE_GOLDEN ?=
equivalence: $(EQUIVALENCE_NETLIST)
	python3 tools/equivalence_job.py --rtl $(SYNTH_DIR)/files.f --netlist $(EQUIVALENCE_NETLIST) \
	  --stages $(EQUIVALENCE_HINTS) --libs $(LIBS_SLOW) $(MACRO_LIBS) --threads $(THREADS) --wall $(EQUIVALENCE_WALL) \
	  $(if $(EQUIVALENCE_GOLDEN),--golden $(EQUIVALENCE_GOLDEN)) --out $(EQUIVALENCE_DIR)
	$(call reference_command,$(EQUIVALENCE_DIR)/inputs,$$(cat $(SYNTH_DIR)/files.f)) > $(EQUIVALENCE_DIR)/ref.log 2>&1 || (tail $(EQUIVALENCE_DIR)/ref.log; false)
	$(if $(EQUIVALENCE_GOLDEN),mv $(EQUIVALENCE_DIR)/golden.v $(EQUIVALENCE_DIR)/inputs/ref.v)
	$(call equivalence_command,$(EQUIVALENCE_DIR)) > $(CURDIR)/$(EQUIVALENCE_DIR)/equivalence.log 2>&1 || (tail -30 $(CURDIR)/$(EQUIVALENCE_DIR)/equivalence.log; false)
	@tail -3 $(EQUIVALENCE_DIR)/equivalence.log

# early sign-off on the placed DEF
early: $(LAYOUT_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/global_place.def --out build/signoff/early

ci-flow: flow-checks equivalence early

clean-flow:
	rm -rf $(LAYOUT_DIR) $(SYNTH_DIR) $(EQUIVALENCE_DIR)

# The layout check must fail on each case, with the miss that the case names. A case marked "# check: spares" runs
# only for a block that places spares, which names the kind in CHECK_CASE_KINDS.
CHECK_CASE_KINDS ?=
check-cases: $(LAYOUT_DIR)/global_place.odb
	@for case in tests/cases/*.tcl; do \
	  kind=$$(sed -n 's/^# check: //p' $$case); \
	  if [ -n "$$kind" ] && ! echo " $(CHECK_CASE_KINDS) " | grep -qF " $$kind "; then continue; fi; \
	  CHECK_EDIT=$$case $(call layout_command,checks/layout_check.tcl) > $(LAYOUT_DIR)/case.log 2>&1; status=$$?; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ $$status -eq 0 ] || ! grep -q "$$expected" $(LAYOUT_DIR)/case.log; then echo "check-cases: $$case was not caught"; exit 1; fi; \
	  echo "check-cases: $$case caught: $$(grep -m1 'MISS' $(LAYOUT_DIR)/case.log)"; \
	done

# each own check of the routed block must fail on its bad input
own-check-cases: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)
	@CHECK_STAGE=final CHECK_EDIT=tests/cases/clock_register_on_port.tcl $(call layout_command,checks/clock_tree.tcl) \
	  > $(CHECK_DIR)/case_clock.log 2>&1 && (echo "own-check-cases: clock tree case not caught"; exit 1) || \
	  grep -q "FAIL skew over the limit" $(CHECK_DIR)/case_clock.log || (echo "own-check-cases: clock tree case not caught"; exit 1)
	@echo "own-check-cases: clock_register_on_port caught: $$(grep -m1 FAIL $(CHECK_DIR)/case_clock.log)"
	@! python3 checks/slvt_share.py tests/cases/slvt_over_limit.v > $(CHECK_DIR)/case_slvt.log 2>&1 || \
	  (echo "own-check-cases: SLVT case not caught"; exit 1)
	@echo "own-check-cases: slvt_over_limit caught: $$(grep -m1 FAIL $(CHECK_DIR)/case_slvt.log)"
	@! python3 checks/rc_correlation.py --def $(FINAL_DIR)/$(TOP).def --spef $(LAYOUT_DIR)/final.spef \
	  --estimate $(LAYOUT_DIR)/reports/route.net_caps.tsv --rc tests/cases/rc_m4_capacitance_high.tcl --estimate-rc $(FLOW_RC) \
	  > $(CHECK_DIR)/case_rc.log 2>&1 || \
	  (echo "own-check-cases: RC case not caught"; exit 1)
	@echo "own-check-cases: rc_m4_capacitance_high caught: $$(grep -m1 FAIL $(CHECK_DIR)/case_rc.log)"
	@! python3 checks/slack_correlation.py --estimate tests/cases/slack_estimate.tsv --signoff tests/cases/slack_signoff_optimistic.tsv \
	  --count 3 > $(CHECK_DIR)/case_slack.log 2>&1 || (echo "own-check-cases: slack case not caught"; exit 1)
	@echo "own-check-cases: slack_signoff_optimistic caught: $$(grep -m1 FAIL $(CHECK_DIR)/case_slack.log)"
	@! python3 checks/slack_correlation.py --estimate tests/cases/slack_estimate_output.tsv \
	  --signoff tests/cases/slack_signoff_output_optimistic.tsv --count 3 > $(CHECK_DIR)/case_slack_output.log 2>&1 || \
	  (echo "own-check-cases: output port slack case not caught"; exit 1)
	@grep -q "largest -32.5 ps at descriptor_valid" $(CHECK_DIR)/case_slack_output.log || \
	  (echo "own-check-cases: output port slack case not judged on the port's sign-off row"; cat $(CHECK_DIR)/case_slack_output.log; exit 1)
	@echo "own-check-cases: slack_signoff_output_optimistic caught: $$(grep -m1 FAIL $(CHECK_DIR)/case_slack_output.log)"
	@! python3 scripts/correlation_record.py --flow tests/cases/stage_margin_optimistic --out $(CHECK_DIR)/case_record.rst \
	  > $(CHECK_DIR)/case_record.log 2>&1 || (echo "own-check-cases: stage margin case not caught"; exit 1)
	@grep -q "predicts a better WNS" $(CHECK_DIR)/case_record.log || (echo "own-check-cases: stage margin case not caught"; exit 1)
	@echo "own-check-cases: stage_margin_optimistic caught: $$(grep -m1 FAIL $(CHECK_DIR)/case_record.log)"
