# Revision 3: revision 2's RTL, model and bench with revision 3's patches on top, for the compact derivative.
REV3_DIR ?= build/rev3
REV3_SOURCES := $(REV3_DIR)/src
REV3_DESIGN := $(REV3_DIR)/design.json
REV3_PATCHES := eco/rev3/rtl.patch eco/rev3/model.patch eco/rev3/tb.patch
REV3_CONFIG := signoff/txsched_compact_rev3.toml

.PHONY: rev3 rev3-bench rev3-function ci-rev3

rev3: $(REV3_DESIGN)
$(REV3_DIR)/inputs.sha256: FORCE
	@mkdir -p $(REV3_DIR)
	@$(STAMP) $@ $(REV2_PATCHES) $(REV3_PATCHES) $(REV2_COMMITTED) design.json eco/rev2/design_file.py
$(REV3_DESIGN): $(REV3_DIR)/inputs.sha256
	rm -rf $(REV3_SOURCES)
	mkdir -p $(REV3_SOURCES)
	cp -r rtl model tb $(REV3_SOURCES)
	for patch in $(REV2_PATCHES) $(REV3_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -d $(REV3_SOURCES) -p1 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 eco/rev2/design_file.py design.json --copy $(REV3_SOURCES) --run +test=overflow +test=counters > $@.new
	mv $@.new $@

rev3-bench: rev3
	signoff run $(REV3_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/rev3_bench

rev3-function: rev3
	signoff run $(REV3_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/rev3_function

# Continuous integration runs revision 3's bench; its coverage and mutants run in its sign-off, and revision 4's
# function checks, which take revision 3's bench with them, run in full.
ci-rev3: rev3
	signoff run $(REV3_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/ci_rev3

# a patch written again from the copy, once the copy has been mended
rev3_diff = printf 'diff --git a/%s b/%s\n' $(1) $(1); diff -u --label a/$(1) --label b/$(1) $(REV3_DIR)/base/$(1) $(REV3_SOURCES)/$(1); [ $$? -eq 1 ]

# The bench must fail on the revision-3 RTL with each fault of STATUS[2]. Each patch names its bench run and a part
# of the failing message in its first lines.
REV3_FAULT_DIR := $(REV3_DIR)/faults
REV3_FAULTS := $(wildcard eco/rev3/faults/*.patch)
REV3_FAULT_BENCH := $(abspath $(MACRO_MODELS) $(REV3_SOURCES)/model/txsched_model.sv $(REV3_SOURCES)/tb/txsched_tb.sv)

.PHONY: rev3-faults
rev3-faults: rev3 $(CELL_MODELS)
	@failed=0; for patch in $(REV3_FAULTS); do \
	  name=$$(basename $$patch .patch); copy=$(REV3_FAULT_DIR)/$$name; log=$$copy/bench.log; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(REV3_SOURCES)/rtl $$copy/rtl; \
	  if ! patch -s -d $$copy -p1 < $$patch; then echo "$$name: the patch does not apply"; failed=1; continue; fi; \
	  test=$$(sed -n 's/^# test: //p' $$patch); expected=$$(sed -n 's/^# expect: //p' $$patch); \
	  files=$$(python3 scripts/design_files.py $(REV3_DESIGN) | sed "s#^$(REV3_SOURCES)/rtl/#$(CURDIR)/$$copy/rtl/#"); \
	  $(call simulation_command,-f $(abspath $(CELL_MODELS)) $(REV3_FAULT_BENCH) $$files +test=$$test +period_ns=1.2,txsched_tb) \
	    > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log || ! grep -q "^ERROR.*$$expected" $$log; then \
	    echo "$$name: not caught by the $$test run ($$(grep -m1 '^BENCH' $$log || echo 'no verdict'))"; failed=1; \
	  else \
	    echo "$$name: caught by the $$test run: $$(grep -m1 "^ERROR.*$$expected" $$log)"; \
	  fi; \
	done; [ -n "$(REV3_FAULTS)" ] && [ $$failed -eq 0 ]
include eco/rev3/formal.mk
