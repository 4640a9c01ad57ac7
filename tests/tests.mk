
# gate-level and reset simulations
SCAN_DIR := build/scan
XCHECK_DIR := build/xcheck
CELL_MODELS := $(SCAN_DIR)/cells/cells.f
MACRO_MODELS := $(abspath $(wildcard tb/macros/*.v))
SCAN_NETLIST ?= $(LAYOUT_DIR)/global_place.v
SCAN_REPORT ?= $(dir $(SCAN_NETLIST))reports/scan_chains.tsv
XCHECK_NETLISTS ?= $(SYNTH_DIR)/$(TOP).v $(LAYOUT_DIR)/place.v

.PHONY: scan-shift scan-shift-case reset-x-rtl reset-x-netlist reset-x-case

# a layout netlist is written with its stage, and the chain report with global placement
$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb ;
# the stage that stitches the chains, which for an ECO build is the ECO stage
SCAN_STITCH_STAGE ?= $(LAYOUT_DIR)/global_place.odb
$(LAYOUT_DIR)/reports/scan_chains.tsv: $(SCAN_STITCH_STAGE) ;

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(SCAN_DIR)/cells

# $(1) netlist, $(2) log; chain lengths come from the stitching report
scan_shift_run = start=$$(date +%s); \
  $(call simulation_command,$(netlist_simulation_options) -f $(abspath $(CELL_MODELS)) $(MACRO_MODELS) $(abspath $(1)) \
    $(abspath tests/scan/scan_shift_tb.sv) -f $(abspath $(SCAN_DIR)/lengths.f),scan_shift_tb) > $(2) 2>&1; status=$$?; \
  echo "scan shift of $(1): exit $$status, $$(( $$(date +%s) - start )) s"

scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/lengths.f
	@$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR)/scan_shift.log); \
	  grep -E '^ *chain|^ *[0-9]+ |^SCAN SHIFT' $(SCAN_DIR)/scan_shift.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log

# the shift check must fail on a netlist with one chain cut
scan-shift-case: $(SCAN_NETLIST) $(SCAN_REPORT) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/case
	sh tests/cases/scan_chain_cut.sh $(SCAN_REPORT) $(SCAN_NETLIST) $(SCAN_DIR)/case/netlist.v
	python3 scripts/scan_chains.py --report $(SCAN_REPORT) --netlist $(SCAN_DIR)/case/netlist.v --plusargs $(SCAN_DIR)/lengths.f \
	  | awk 'NR == 1 || NF > 5'
	@$(call scan_shift_run,$(SCAN_DIR)/case/netlist.v,$(SCAN_DIR)/case/scan_shift.log); \
	  expected=$$(sed -n 's/^# expect: //p' tests/cases/scan_chain_cut.sh); \
	  if [ $$status -eq 0 ] || ! grep -q "$$expected" $(SCAN_DIR)/case/scan_shift.log; then \
	    echo "scan-shift-case: the cut chain was not caught"; exit 1; fi; \
	  echo "scan-shift-case: caught: $$(grep -m1 '^SCAN SHIFT' $(SCAN_DIR)/case/scan_shift.log) ($$(grep -m1 '^chain' $(SCAN_DIR)/case/scan_shift.log))"

# $(1) design files, $(2) log, $(3) extra options
reset_x_run = start=$$(date +%s); \
  $(call simulation_command,$(3) -f $(abspath $(CELL_MODELS)) $(MACRO_MODELS) $(1) $(abspath tests/xcheck/reset_x_tb.sv),reset_x_tb) \
    > $(2) 2>&1; status=$$?; \
  echo "reset X check: exit $$status, $$(( $$(date +%s) - start )) s, $$(grep -m1 '^RESET X CHECK' $(2))"

absolute_list = awk -v root=$(CURDIR) '{ print (substr($$0, 1, 1) == "/" ? $$0 : root "/" $$0) }'

reset-x-rtl: $(SYNTH_DIR)/files.f $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)/rtl
	@$(absolute_list) $(SYNTH_DIR)/files.f > $(XCHECK_DIR)/rtl/files.f
	@$(call reset_x_run,-f $(abspath $(XCHECK_DIR)/rtl/files.f),$(XCHECK_DIR)/rtl/reset_x.log); [ $$status -eq 0 ]

reset-x-netlist: $(XCHECK_NETLISTS) $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)/netlist
	@failed=0; for netlist in $(XCHECK_NETLISTS); do \
	  log=$(XCHECK_DIR)/netlist/$$(basename $$netlist .v).log; echo "$$netlist:"; \
	  $(call reset_x_run,$(netlist_simulation_options) $$(realpath $$netlist),$$log); [ $$status -eq 0 ] || failed=1; \
	done; [ $$failed -eq 0 ]

# the reset X check must fail on a top whose doorbell_ready comes from a flop without reset
reset-x-case: $(SYNTH_DIR)/files.f $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)/case
	@$(absolute_list) $(SYNTH_DIR)/files.f | sed 's#^.*/rtl/$(TOP)\.sv$$#$(CURDIR)/tests/cases/reset_x_unreset_ready.sv#' > $(XCHECK_DIR)/case/files.f
	@grep -q reset_x_unreset_ready $(XCHECK_DIR)/case/files.f
	@$(call reset_x_run,-f $(abspath $(XCHECK_DIR)/case/files.f),$(XCHECK_DIR)/case/reset_x.log); \
	  if [ $$status -eq 0 ] || ! grep -q '^RESET X CHECK FAIL' $(XCHECK_DIR)/case/reset_x.log; then \
	    echo "reset-x-case: the unreset ready was not caught"; exit 1; fi

# continuous integration: the function checks of the sign-off command on revision 5, its flow through global
# placement with the layout check, equivalence and the early sign-off run, and the bad inputs of the own checks
.PHONY: test ci-function ci-cases
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-cases: rev5-check-cases rev5-reset-x rev5-formal rev5-formal-case

test:
	$(MAKE) -j2 ci-rev5 ci-rev5-flow
	$(MAKE) ci-cases

# bench runs on the RTL beyond the sign-off's twelve
EXTRA_RUNS := retire_heads
EXTRA_DIR := build/bench

.PHONY: bench-extra
bench-extra: $(CELL_MODELS)
	@mkdir -p $(EXTRA_DIR)
	@failed=0; for run in $(EXTRA_RUNS); do \
	  log=$(EXTRA_DIR)/$$run.log; \
	  $(call simulation_command,-f $(abspath $(CELL_MODELS)) $(abspath $(MACRO_MODELS) model/txsched_model.sv tb/txsched_tb.sv) \
	    $$(python3 scripts/design_files.py design.json | sed "s#^#$(CURDIR)/#") +test=$$run +period_ns=1.2,txsched_tb) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$run: $$(grep -m1 '^summary' $$log)"; \
	  else \
	    echo "$$run: $$(grep -m1 '^BENCH' $$log || echo 'no verdict'), $$(grep -m1 '^ERROR' $$log)"; failed=1; \
	  fi; \
	done; [ $$failed -eq 0 ]
