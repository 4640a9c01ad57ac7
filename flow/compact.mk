# The compact derivative: revision 2's RTL laid out afresh on a smaller outline, with spare cells, by the release
# flow with the settings in flow/txsched_compact, in a make of its own on the derivative's build folder.
COMPACT_DIR := build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_CONFIG := signoff/txsched_compact.toml
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_FLOW) BLOCK_DIR=flow/txsched_compact \
  BLOCK_BASE_FILES='$(sort $(wildcard flow/txsched/*.tcl))' RTL_LIST=$(REV2_DIR)/files.f SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
  VIEW_DIR=$(COMPACT_DIR)/views CORRELATION_RECORD=runs/$(TOP)_compact_correlation.rst \
  SIGNOFF_TIMING=build/signoff/compact/timing/func/SS/sta.tsv XCHECK_DIR=$(COMPACT_DIR)/xcheck SCAN_DIR=$(COMPACT_DIR)/scan

.PHONY: compact-synth compact-global-place compact-flow-checks compact-gds compact-views compact-own-checks \
  compact-signoff compact-early compact-image compact-check-cases ci-compact

compact-synth: $(REV2_DIR)/files.f
	$(COMPACT_MAKE) synth

compact-global-place: compact-synth
	$(COMPACT_MAKE) global_place

compact-flow-checks: compact-synth
	$(COMPACT_MAKE) flow-checks

compact-check-cases: compact-synth
	$(COMPACT_MAKE) check-cases CHECK_CASE_KINDS=spares

compact-gds: compact-synth
	$(COMPACT_MAKE) gds

compact-views: compact-gds
	$(COMPACT_MAKE) views views-check

compact-own-checks: compact-gds
	$(COMPACT_MAKE) own-checks

compact-signoff: compact-gds
	signoff run $(COMPACT_CONFIG) --out build/signoff/compact; status=$$?; \
	  $(MAKE) --no-print-directory compact-own-checks || status=1; exit $$status

# sign-off's early checks of the constraints and taps on the derivative's global placement
compact-early: compact-synth
	$(COMPACT_MAKE) $(COMPACT_FLOW)/layout/global_place.odb
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/layout/global_place.def --out build/signoff/compact_early

compact-image: compact-gds
	$(COMPACT_MAKE) image IMAGE_NAME=$(TOP)_compact

ci-compact: compact-flow-checks compact-early
