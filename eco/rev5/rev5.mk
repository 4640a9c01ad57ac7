# Revision 5: revision 4's RTL, model and bench with revision 5's patches on top, laid out afresh on the compact
# derivative's floorplan.
REV5_DIR ?= build/rev5
REV5_SOURCES := $(REV5_DIR)/src
REV5_DESIGN := $(REV5_DIR)/design.json
REV5_PATCHES := eco/rev5/rtl.patch eco/rev5/model.patch eco/rev5/tb.patch
REV5_CHAIN := $(REV2_PATCHES) $(REV3_PATCHES) $(REV4_PATCHES) $(REV5_PATCHES)
REV5_CONFIG := signoff/txsched_compact_rev5.toml

.PHONY: rev5 rev5-bench rev5-function ci-rev5

rev5: $(REV5_DESIGN)
$(REV5_DIR)/inputs.sha256: FORCE
	@mkdir -p $(REV5_DIR)
	@$(STAMP) $@ $(REV5_CHAIN) $(REV2_COMMITTED) design.json eco/rev2/design_file.py
$(REV5_DESIGN): $(REV5_DIR)/inputs.sha256
	rm -rf $(REV5_SOURCES)
	mkdir -p $(REV5_SOURCES)
	cp -r rtl model tb $(REV5_SOURCES)
	for patch in $(REV5_CHAIN); do \
	  [ -s $$patch ] || continue; \
	  patch -s -d $(REV5_SOURCES) -p1 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 eco/rev2/design_file.py design.json --copy $(REV5_SOURCES) --run +test=overflow +test=counters > $@.new
	mv $@.new $@

rev5-bench: rev5
	signoff run $(REV5_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/rev5_bench

rev5-function: rev5
	signoff run $(REV5_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/rev5_function

CI_REV5_THREADS ?= 6
ci-rev5: rev5
	signoff run $(REV5_CONFIG) -j $(CI_REV5_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_rev5

# The model and bench patches written again from the copy, once it has been mended. The base is the copy with
# the earlier revisions' patches alone.
REV5_BASE := $(REV5_DIR)/base
rev5_diff = printf 'diff --git a/%s b/%s\n' $(1) $(1); diff -u --label a/$(1) --label b/$(1) $(REV5_BASE)/$(1) $(REV5_SOURCES)/$(1); [ $$? -eq 1 ]

.PHONY: rev5-base rev5-patches
rev5-base:
	rm -rf $(REV5_BASE)
	mkdir -p $(REV5_BASE)
	cp -r rtl model tb $(REV5_BASE)
	for patch in $(REV2_PATCHES) $(REV3_PATCHES) $(REV4_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -s -d $(REV5_BASE) -p1 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
rev5-patches: rev5-base
	(for file in $$(cd $(REV5_SOURCES) && ls rtl/*.sv); do \
	  cmp -s $(REV5_BASE)/$$file $(REV5_SOURCES)/$$file || ($(call rev5_diff,$$file)) || exit 1; done) > eco/rev5/rtl.patch
	($(call rev5_diff,model/txsched_model.sv)) > eco/rev5/model.patch || : > eco/rev5/model.patch
	($(call rev5_diff,tb/txsched_tb.sv)) > eco/rev5/tb.patch

# Each patch in eco/rev5/faults takes one of revision 5's mends out again. The bench must fail on each, in the run that
# the patch names, with every message that its expect lines name, and pass without them.
REV5_FAULT_DIR := $(REV5_DIR)/faults
REV5_FAULTS := $(wildcard eco/rev5/faults/*.patch)
REV5_FAULT_BENCH := $(abspath $(MACRO_MODELS) $(REV5_SOURCES)/model/txsched_model.sv $(REV5_SOURCES)/tb/txsched_tb.sv)

.PHONY: rev5-faults
rev5-faults: rev5 $(CELL_MODELS)
	@failed=0; for patch in $(REV5_FAULTS); do \
	  name=$$(basename $$patch .patch); copy=$(REV5_FAULT_DIR)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(REV5_SOURCES)/rtl $$copy/rtl; \
	  if ! patch -s -d $$copy -p1 < $$patch; then echo "$$name: the patch does not apply"; failed=1; continue; fi; \
	  files=$$(python3 scripts/design_files.py $(REV5_DESIGN) | sed "s#^$(REV5_SOURCES)/rtl/#$(CURDIR)/$$copy/rtl/#"); \
	  for test in $$(sed -n 's/^# test: //p' $$patch); do \
	    log=$$copy/$$test.log; \
	    $(call simulation_command,-f $(abspath $(CELL_MODELS)) $(REV5_FAULT_BENCH) $$files +test=$$test +period_ns=1.2,txsched_tb) \
	      > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	      echo "$$name: not caught by the $$test run ($$(grep -m1 '^BENCH' $$log || echo 'no verdict'))"; failed=1; continue; fi; \
	    sed -n "s/^# expect $$test: //p" $$patch > $$copy/$$test.expected; \
	    if [ ! -s $$copy/$$test.expected ]; then echo "$$name: no expect line for the $$test run"; failed=1; continue; fi; \
	    while read -r expected; do \
	      if grep -q "^ERROR.*$$expected" $$log; then \
	        echo "$$name: caught by the $$test run: $$(grep -m1 "^ERROR.*$$expected" $$log | cut -c1-200)"; \
	      else \
	        echo "$$name: the $$test run does not report '$$expected'"; failed=1; \
	      fi; \
	    done < $$copy/$$test.expected; \
	  done; \
	done; [ -n "$(REV5_FAULTS)" ] && [ $$failed -eq 0 ]

# The register bridge's spacing of core accesses, proved on revision 5's RTL with revision 3's checker. A proof
# counts only when the engine closes it. On revision 5 the checker also holds with GAP = 10, since each access now
# waits three fabric edges more, so the case sets GAP = 11 and must end in a counterexample.
REV5_FORMAL_DIR := $(REV5_DIR)/formal
REV5_FORMAL_CASE ?= tests/cases/rev5_formal_gap11.patch
rev5_proof = mkdir -p $(3) && \
  sed -e 's|@RTL@|$(abspath $(REV5_SOURCES)/rtl)|' -e "s|@CHECK@|$$(realpath $(2))|" formal/rev3/$(1).sby > $(3)/$(1).sby && \
  { timeout $(REV3_PROOF_SECONDS) sby -f -d $(3)/work $(3)/$(1).sby > $(3)/$(1).log 2>&1; \
    grep -m1 'DONE (' $(3)/$(1).log || echo 'no verdict'; }

.PHONY: rev5-formal rev5-formal-case
rev5-formal: rev5
	@verdict=$$($(call rev5_proof,bridge_spacing,formal/rev3/bridge_spacing.sv,$(REV5_FORMAL_DIR)/bridge_spacing)); \
	case "$$verdict" in \
	  *"DONE (PASS"*) echo "bridge_spacing: proved on revision 5 ($$(grep -m1 'Elapsed clock' $(REV5_FORMAL_DIR)/bridge_spacing/bridge_spacing.log | sed 's/.*: //'))";; \
	  *) echo "bridge_spacing: not proved on revision 5 ($$verdict)"; exit 1;; \
	esac

rev5-formal-case: rev5
	@copy=$(REV5_FORMAL_DIR)/case; rm -rf $$copy; mkdir -p $$copy; cp formal/rev3/bridge_spacing.sv $$copy/; \
	if ! patch -s -d $$copy -p3 < $(REV5_FORMAL_CASE); then echo "rev5-formal-case: the patch does not apply"; exit 1; fi; \
	verdict=$$($(call rev5_proof,bridge_spacing,$$copy/bridge_spacing.sv,$$copy)); \
	case "$$verdict" in \
	  *"DONE (FAIL"*) echo "rev5-formal-case: $(notdir $(REV5_FORMAL_CASE)) refuted: $$(grep -m1 'failed assertion' $$copy/bridge_spacing.log | sed 's/.*summary: *//')";; \
	  *) echo "rev5-formal-case: $(notdir $(REV5_FORMAL_CASE)) not refuted ($$verdict)"; exit 1;; \
	esac

# Revision 3's and 4's fault patches on revision 5's RTL, each in the run that it names, with revision 5's bench.
# It fails while any patch is not caught or does not apply, as the listed misses of revision 3 are not.
.PHONY: rev5-earlier-faults
rev5-earlier-faults: rev5 $(CELL_MODELS)
	@failed=0; for patch in $(REV3_FAULTS) $(REV4_FAULTS); do \
	  name=$$(basename $$(dirname $$(dirname $$patch)))/$$(basename $$patch .patch); copy=$(REV5_FAULT_DIR)/earlier/$$name; \
	  log=$$copy/bench.log; rm -rf $$copy; mkdir -p $$copy; cp -r $(REV5_SOURCES)/rtl $$copy/rtl; \
	  if ! patch -s -d $$copy -p1 < $$patch > $$copy/patch.log 2>&1; then echo "$$name: the patch does not apply"; failed=1; continue; fi; \
	  test=$$(sed -n 's/^# test: //p' $$patch); expected=$$(sed -n 's/^# expect: //p' $$patch); \
	  files=$$(python3 scripts/design_files.py $(REV5_DESIGN) | sed "s#^$(REV5_SOURCES)/rtl/#$(CURDIR)/$$copy/rtl/#"); \
	  $(call simulation_command,-f $(abspath $(CELL_MODELS)) $(REV5_FAULT_BENCH) $$files +test=$$test +period_ns=1.2,txsched_tb) \
	    > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log || ! grep -q "^ERROR.*$$expected" $$log; then \
	    echo "$$name: not caught by the $$test run ($$(grep -m1 '^BENCH' $$log || echo 'no verdict'))"; failed=1; \
	  else \
	    echo "$$name: caught by the $$test run"; \
	  fi; \
	done; [ $$failed -eq 0 ]
