
# Revision 2 on release 1.0's routed block: the patched RTL is synthesized, the patch is taken from it, and the ECO
# stage writes a new final database beside release 1.0's. The rest of the flow (extraction, final timing, DEF, GDS,
# views and own checks) runs as for release 1.0, in a make of its own on revision 2's build folder.
REV2_DIR ?= build/rev2
REV2_DESIGN ?= $(REV2_DIR)/design.json
REV2_CONFIG ?= signoff/txsched_rev2.toml
RELEASE_FLOW := build/flow
REV2_FLOW := $(REV2_DIR)/flow
REV2_LAYOUT := $(REV2_FLOW)/layout
REV2_PATCH := $(REV2_DIR)/patch
REV2_SETTINGS := $(BLOCK_DIR)/eco_rev2.tcl $(BLOCK_DIR)/eco_rev2.changed
# The equivalence checker did not decide revision 2's delivered netlist against the RTL: the hints of one synthesis
# fit only part of a netlist built from two, and with both it found no relation between the registers in 900 s. The
# delivered netlist is proved equal to the final netlist instead, which sign-off's equiv and rtl checks prove equal
# to the resynthesized netlist and to the RTL.
REV2_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(REV2_FLOW) FLOW_FINAL_SOURCE=eco_rev2 RTL_LIST=$(REV2_DIR)/files.f \
  SIGNOFF_CONFIG=$(REV2_CONFIG) VIEW_DIR=$(REV2_DIR)/views CAPS_STAGE=eco_rev2 RECORD_STAGES=none \
  CORRELATION_RECORD=runs/$(TOP)_rev2_correlation.rst SIGNOFF_TIMING=build/signoff/rev2/timing/func/SS/sta.tsv \
  EQUIVALENCE_GOLDEN=$(REV2_LAYOUT)/final.v XCHECK_DIR=$(REV2_DIR)/xcheck SCAN_DIR=$(REV2_DIR)/scan \
  SCAN_STITCH_STAGE=$(REV2_LAYOUT)/eco_rev2.odb \
  ESTIMATE_SPEFS='$(REV2_LAYOUT)/eco_rev2.estimate_slow.spef $(REV2_LAYOUT)/eco_rev2.unchanged.spef' \
  ESTIMATE_DESCRIPTION='routed parasitics before extraction (the global-route estimate of the nets that the ECO changed and the start database extraction of the nets that kept their pins and wires)'

.PHONY: rev2-synth rev2-patch rev2-eco rev2-gds rev2-views rev2-own-checks rev2-image rev2-except rev2-signoff

$(REV2_DIR)/files.f: $(REV2_DESIGN)
	python3 scripts/design_files.py $(REV2_DESIGN) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

rev2-synth: $(REV2_DIR)/files.f
	$(REV2_MAKE) synth

# Revision 2's synthesis maps the patch with part of the core period held back (eco/rev2/synthesis_margin.sdc): the
# counters and the resend room came out of a synthesis at the full period as ripple logic that the ECO's placement
# left as the block's worst paths.
REV2_SYNTH_SDC := $(REV2_DIR)/synthesis/txsched_func.sdc
$(REV2_SYNTH_SDC): constraints/txsched_func.sdc constraints/txsched_common.sdc eco/rev2/synthesis_margin.sdc
	@mkdir -p $(dir $@)
	cp constraints/txsched_common.sdc $(dir $@)
	cat constraints/txsched_func.sdc eco/rev2/synthesis_margin.sdc > $@
ifeq ($(FLOW_DIR),$(REV2_FLOW))
$(SYNTH_DIR)/inputs.sha256 $(SYNTH_DIR)/$(TOP).v: SDC_FUNC := $(REV2_SYNTH_SDC)
$(SYNTH_DIR)/inputs.sha256: SDC_FILES += eco/rev2/synthesis_margin.sdc
$(SYNTH_DIR)/inputs.sha256: $(REV2_SYNTH_SDC)
endif

# the patch: new registers, the cones of the new and changed registers, and the inputs that they connect to
$(REV2_PATCH)/inputs.sha256: FORCE
	@mkdir -p $(REV2_PATCH)
	@$(STAMP) $@ $(RELEASE_FLOW)/synth/$(TOP).v $(REV2_FLOW)/synth/$(TOP).v $(RELEASE_FLOW)/layout/final.v \
	  $(BLOCK_DIR)/eco_rev2.changed scripts/eco_patch.py
$(REV2_PATCH)/patch.tcl: $(REV2_PATCH)/inputs.sha256
	python3 scripts/eco_patch.py --old $(RELEASE_FLOW)/synth/$(TOP).v --new $(REV2_FLOW)/synth/$(TOP).v \
	  --routed $(RELEASE_FLOW)/layout/final.v --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(LIBS_SLOW) \
	  --changed $(BLOCK_DIR)/eco_rev2.changed \
	  --prefix eco_rev2_ --out $(REV2_PATCH)/patch.json --tcl $@ | tee $(REV2_PATCH)/patch.log
rev2-patch: rev2-synth
	$(MAKE) --no-print-directory $(RELEASE_FLOW)/layout/final.odb $(REV2_PATCH)/patch.tcl

# the ECO stage, from release 1.0's final database and its extracted parasitics
$(REV2_LAYOUT)/eco_rev2.sha256: FORCE
	@mkdir -p $(REV2_LAYOUT)/reports
	@$(STAMP) $@ $(RELEASE_FLOW)/layout/final.odb $(RELEASE_FLOW)/layout/final.spef $(RELEASE_FLOW)/layout/reports/scan_chains.tsv \
	  $(REV2_PATCH)/patch.tcl $(LAYOUT_SETUP) flow/lib/functional_eco.tcl flow/lib/scan.tcl scripts/spef_select.py $(REV2_SETTINGS) \
	  $(wildcard $(FLOW_HOOKS)/eco*.tcl) \
	  --text '$(call layout_command,flow/lib/functional_eco.tcl) $(ROUTE_THREADS)'
$(REV2_LAYOUT)/eco_rev2.odb: $(REV2_LAYOUT)/eco_rev2.sha256
	ECO_NAME=eco_rev2 ECO_START=$(RELEASE_FLOW)/layout/final.odb ECO_START_SPEF=$(RELEASE_FLOW)/layout/final.spef \
	  ECO_CHAINS_IN=$(RELEASE_FLOW)/layout/reports/scan_chains.tsv ECO_PATCH=$(REV2_PATCH)/patch.tcl \
	  FLOW_OUT=$(REV2_LAYOUT) $(call layout_command,flow/lib/functional_eco.tcl) > $(REV2_LAYOUT)/eco_rev2.log 2>&1 \
	  || (tail -20 $(REV2_LAYOUT)/eco_rev2.log; false)
	@cat $(REV2_LAYOUT)/reports/eco_rev2.summary $(REV2_LAYOUT)/reports/eco_rev2.changes
rev2-eco: rev2-patch
	$(MAKE) --no-print-directory $(REV2_LAYOUT)/eco_rev2.odb

# the routed revision 2: extraction, final timing, DEF and GDS, by the release flow's own rules
rev2-gds: rev2-eco
	$(REV2_MAKE) gds

rev2-views: rev2-gds
	$(REV2_MAKE) views views-check

rev2-own-checks: rev2-gds
	$(REV2_MAKE) own-checks

rev2-signoff: rev2-gds
	signoff run $(REV2_CONFIG) --out build/signoff/rev2; status=$$?; $(MAKE) --no-print-directory rev2-own-checks || status=1; \
	  exit $$status

rev2-image: rev2-gds

# the frozen check's except list, written from the patch and the ECO's removed cells
rev2-except: rev2-eco
	python3 scripts/frozen_except.py --patch $(REV2_PATCH)/patch.json --removed $(REV2_LAYOUT)/reports/eco_rev2.removed \
	  --config $(REV2_CONFIG)
