# Revision 5 laid out afresh by the release flow with the compact derivative's settings (flow/txsched_compact), in a
# make of its own on revision 5's build folder.
REV5_FLOW := $(REV5_DIR)/flow
REV5_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(REV5_FLOW) BLOCK_DIR=flow/txsched_compact \
  BLOCK_BASE_FILES='$(sort $(wildcard flow/txsched/*.tcl))' RTL_LIST=$(REV5_DIR)/files.f SIGNOFF_CONFIG=$(REV5_CONFIG) \
  VIEW_DIR=$(REV5_DIR)/views CORRELATION_RECORD=runs/$(TOP)_rev5_correlation.rst \
  SIGNOFF_TIMING=build/signoff/rev5/timing/func/SS/sta.tsv XCHECK_DIR=$(REV5_DIR)/xcheck SCAN_DIR=$(REV5_DIR)/scan

.PHONY: rev5-synth rev5-global-place rev5-flow-checks rev5-gds rev5-views rev5-own-checks rev5-signoff rev5-early \
  rev5-image rev5-check-cases rev5-reset-x rev5-own-check-cases ci-rev5-flow

$(REV5_DIR)/files.f: $(REV5_DESIGN)
	python3 scripts/design_files.py $(REV5_DESIGN) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

rev5-synth: $(REV5_DIR)/files.f
	$(REV5_MAKE) synth

rev5-global-place: rev5-synth
	$(REV5_MAKE) global_place

rev5-flow-checks: rev5-synth
	$(REV5_MAKE) flow-checks

rev5-check-cases: rev5-synth
	$(REV5_MAKE) check-cases CHECK_CASE_KINDS=spares

# reset of every register in the RTL, and its case
rev5-reset-x: rev5-synth
	$(REV5_MAKE) reset-x-rtl reset-x-case

rev5-gds: rev5-synth
	$(REV5_MAKE) gds

rev5-views: rev5-gds
	$(REV5_MAKE) views views-check

rev5-own-checks: rev5-gds
	$(REV5_MAKE) own-checks

rev5-own-check-cases: rev5-gds
	$(REV5_MAKE) own-check-cases

rev5-signoff: rev5-gds
	signoff run $(REV5_CONFIG) --out build/signoff/rev5; status=$$?; \
	  $(MAKE) --no-print-directory rev5-own-checks || status=1; exit $$status

# sign-off's early checks of the constraints and taps on the global placement
rev5-early: rev5-synth
	$(REV5_MAKE) $(REV5_FLOW)/layout/global_place.odb
	signoff run $(REV5_CONFIG) --early $(REV5_FLOW)/layout/global_place.def --out build/signoff/rev5_early

rev5-image: rev5-gds
	$(REV5_MAKE) image IMAGE_NAME=$(TOP)_rev5

# the flow through global placement with the layout check, the equivalence of that netlist with the RTL and the
# early sign-off run
ci-rev5-flow: rev5-synth
	$(REV5_MAKE) flow-checks equivalence
	$(MAKE) --no-print-directory rev5-early

# The derivative's signal pins as place_pin commands, from its final DEF as signed off in releases 1.2 and 1.3. That
# DEF is built by make compact-gds in a checkout of commit 8a13518, whose build folder DERIVATIVE_DEF names.
DERIVATIVE_DEF ?= build/compact/flow/final/txsched.def
DERIVATIVE_DEF_MD5 := 499683bd0baee4a50abe70c1dc367907
.PHONY: rev5-pin-positions
rev5-pin-positions:
	python3 scripts/pin_positions.py $(DERIVATIVE_DEF) --md5 $(DERIVATIVE_DEF_MD5) \
	  --source "the compact derivative's final DEF, built at commit 8a13518" --out flow/txsched_compact/pin_positions.tcl

# the overflow of the stored global routes after repair, as the router reports it when they are closed again
.PHONY: rev5-groute-overflow rev5-groute-overflow-run
rev5-groute-overflow: rev5-gds
	$(REV5_MAKE) rev5-groute-overflow-run
rev5-groute-overflow-run:
	CHECK_STAGE=groute $(call layout_command,checks/groute_overflow.tcl) > $(LAYOUT_DIR)/groute_overflow.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/groute_overflow.log; false)
	@report=$(LAYOUT_DIR)/reports/groute.congestion.rpt; [ -s $$report ] || (echo "rev5-groute-overflow: no congestion report"; false); \
	  echo "rev5-groute-overflow: $$(grep -c '^violation type' $$report) congestion markers; $$(grep 'GRT-.*verflow' $(LAYOUT_DIR)/groute_overflow.log | tail -1)"

# DRC draws on the final layout, each with its own seed and folder, one at a time, and the windows that they checked
REV5_DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
REV5_DRC_RUNS := $(foreach seed,$(REV5_DRC_SEEDS),build/signoff/rev5_drc_seed$(seed))
.PHONY: rev5-drc rev5-drc-windows
rev5-drc: rev5-gds
	@for seed in $(REV5_DRC_SEEDS); do \
	  signoff run $(REV5_CONFIG) --only drc --seed $$seed --out build/signoff/rev5_drc_seed$$seed | tail -1 || exit 1; \
	done
rev5-drc-windows:
	python3 scripts/drc_windows.py --die 161.352 106.92 --def $(REV5_FLOW)/final/$(TOP).def \
	  $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef)) $(wildcard $(REV5_DRC_RUNS)) $(wildcard build/signoff/rev5)
