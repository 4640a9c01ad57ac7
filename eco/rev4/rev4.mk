# Revision 4: revision 3's RTL, model and bench with revision 4's patches on top, for the compact derivative.
REV4_DIR ?= build/rev4
REV4_SOURCES := $(REV4_DIR)/src
REV4_DESIGN := $(REV4_DIR)/design.json
REV4_PATCHES := eco/rev4/rtl.patch eco/rev4/model.patch eco/rev4/tb.patch
REV4_CONFIG := signoff/txsched_compact_rev4.toml

.PHONY: rev4 rev4-bench rev4-function ci-rev4

rev4: $(REV4_DESIGN)
$(REV4_DIR)/inputs.sha256: FORCE
	@mkdir -p $(REV4_DIR)
	@$(STAMP) $@ $(REV2_PATCHES) $(REV3_PATCHES) $(REV4_PATCHES) $(REV2_COMMITTED) design.json eco/rev2/design_file.py
$(REV4_DESIGN): $(REV4_DIR)/inputs.sha256
	rm -rf $(REV4_SOURCES)
	mkdir -p $(REV4_SOURCES)
	cp -r rtl model tb $(REV4_SOURCES)
	for patch in $(REV2_PATCHES) $(REV3_PATCHES) $(REV4_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -d $(REV4_SOURCES) -p1 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 eco/rev2/design_file.py design.json --copy $(REV4_SOURCES) --run +test=overflow +test=counters > $@.new
	mv $@.new $@

rev4-bench: rev4
	signoff run $(REV4_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/rev4_bench

rev4-function: rev4
	signoff run $(REV4_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/rev4_function

# Continuous integration runs this beside release 1.0's function checks and flow, and it is the longest of them, so
# it takes two more threads than they do.
CI_REV4_THREADS ?= 6
ci-rev4: rev4
	signoff run $(REV4_CONFIG) -j $(CI_REV4_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_rev4

# The bench must fail on the revision-4 RTL with each fault of the drop counts. Each patch names its bench run and a
# part of the failing message in its first lines.
REV4_FAULT_DIR := $(REV4_DIR)/faults
REV4_FAULTS := $(wildcard eco/rev4/faults/*.patch)
REV4_FAULT_BENCH := $(abspath $(MACRO_MODELS) $(REV4_SOURCES)/model/txsched_model.sv $(REV4_SOURCES)/tb/txsched_tb.sv)

.PHONY: rev4-faults
rev4-faults: rev4 $(CELL_MODELS)
	@failed=0; for patch in $(REV4_FAULTS); do \
	  name=$$(basename $$patch .patch); copy=$(REV4_FAULT_DIR)/$$name; log=$$copy/bench.log; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(REV4_SOURCES)/rtl $$copy/rtl; \
	  if ! patch -s -d $$copy -p1 < $$patch; then echo "$$name: the patch does not apply"; failed=1; continue; fi; \
	  test=$$(sed -n 's/^# test: //p' $$patch); expected=$$(sed -n 's/^# expect: //p' $$patch); \
	  files=$$(python3 scripts/design_files.py $(REV4_DESIGN) | sed "s#^$(REV4_SOURCES)/rtl/#$(CURDIR)/$$copy/rtl/#"); \
	  $(call simulation_command,-f $(abspath $(CELL_MODELS)) $(REV4_FAULT_BENCH) $$files +test=$$test +period_ns=1.2,txsched_tb) \
	    > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log || ! grep -q "^ERROR.*$$expected" $$log; then \
	    echo "$$name: not caught by the $$test run ($$(grep -m1 '^BENCH' $$log || echo 'no verdict'))"; failed=1; \
	  else \
	    echo "$$name: caught by the $$test run: $$(grep -m1 "^ERROR.*$$expected" $$log)"; \
	  fi; \
	done; [ -n "$(REV4_FAULTS)" ] && [ $$failed -eq 0 ]

# The model and bench patches written again from the copy, once it has been mended. The base is the copy with
# revision 2's and 3's patches alone.
REV4_BASE := $(REV4_DIR)/base
rev4_diff = printf 'diff --git a/%s b/%s\n' $(1) $(1); diff -u --label a/$(1) --label b/$(1) $(REV4_BASE)/$(1) $(REV4_SOURCES)/$(1); [ $$? -eq 1 ]

.PHONY: rev4-base rev4-patches
rev4-base:
	rm -rf $(REV4_BASE)
	mkdir -p $(REV4_BASE)
	cp -r model tb $(REV4_BASE)
	for patch in $(filter-out %/rtl.patch,$(REV2_PATCHES) $(REV3_PATCHES)); do \
	  [ -s $$patch ] || continue; \
	  patch -s -d $(REV4_BASE) -p1 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
rev4-patches: rev4-base
	($(call rev4_diff,model/txsched_model.sv)) > eco/rev4/model.patch
	($(call rev4_diff,tb/txsched_tb.sv)) > eco/rev4/tb.patch

# Revision 4's stream of drops on revision 3's RTL, whose backlog loses drops: the bench must fail and name the
# drops lost, and it must pass on revision 4's RTL.
REV4_ON_REV3_DIR := $(REV4_DIR)/on_rev3

.PHONY: rev4-case-on-rev3
rev4-case-on-rev3: rev3 rev4 $(CELL_MODELS)
	@mkdir -p $(REV4_ON_REV3_DIR)
	@for revision in 3 4; do \
	  log=$(REV4_ON_REV3_DIR)/rev$$revision.log; \
	  design=$$([ $$revision -eq 3 ] && echo $(REV3_DESIGN) || echo $(REV4_DESIGN)); \
	  files=$$(python3 scripts/design_files.py $$design); \
	  $(call simulation_command,-f $(abspath $(CELL_MODELS)) $(REV4_FAULT_BENCH) $$files +test=drop_stream +period_ns=1.2,txsched_tb) \
	    > $$log 2>&1; \
	  echo "revision $$revision: $$(grep -m1 '^BENCH' $$log || echo 'no verdict')"; \
	done; \
	log=$(REV4_ON_REV3_DIR)/rev3.log; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log || ! grep -q '^ERROR.*lost' $$log; then \
	  echo "revision 3 is not caught losing drops"; exit 1; \
	fi; \
	grep '^ERROR.*lost' $$log | head -3; \
	if ! grep -q '^BENCH PASS' $(REV4_ON_REV3_DIR)/rev4.log; then echo "revision 4 fails the case"; exit 1; fi
