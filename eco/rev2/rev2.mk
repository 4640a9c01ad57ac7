REV2_DIR := build/rev2
REV2_SOURCES := $(REV2_DIR)/src
REV2_DESIGN := $(REV2_DIR)/design.json
REV2_PATCHES := eco/rev2/rtl.patch eco/rev2/model.patch eco/rev2/tb.patch
REV2_CONFIG := signoff/txsched_rev2.toml
REV2_COMMITTED = $(shell python3 scripts/design_files.py design.json) model/txsched_model.sv tb/txsched_tb.sv

.PHONY: rev2 rev2-bench rev2-function ci-rev2 rev2-faults rev2-patches

# revision 2: the committed RTL, model and bench with the patches applied, and its design file
rev2: $(REV2_DESIGN)
$(REV2_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ $(REV2_PATCHES) $(REV2_COMMITTED) design.json eco/rev2/design_file.py
$(REV2_DESIGN): $(REV2_DIR)/inputs.sha256
	rm -rf $(REV2_SOURCES)
	mkdir -p $(REV2_SOURCES)
	cp -r rtl model tb $(REV2_SOURCES)
	for patch in $(REV2_PATCHES); do patch -d $(REV2_SOURCES) -p1 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; done
	python3 eco/rev2/design_file.py design.json --copy $(REV2_SOURCES) --run +test=overflow +test=counters > $@.new
	mv $@.new $@

rev2-bench: rev2
	signoff run $(REV2_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/rev2_bench

rev2-function: rev2
	signoff run $(REV2_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/rev2_function

ci-rev2: rev2
	signoff run $(REV2_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/ci_rev2

# The model and bench patches written again from the copy, once it has been mended after a change of the committed files.
rev2_diff = printf 'diff --git a/%s b/%s\n' $(1) $(1); diff -u --label a/$(1) --label b/$(1) $(1) $(REV2_SOURCES)/$(1); [ $$? -eq 1 ]
rev2-patches:
	($(call rev2_diff,model/txsched_model.sv)) > eco/rev2/model.patch
	($(call rev2_diff,tb/txsched_tb.sv)) > eco/rev2/tb.patch

# The bench must fail on the revision-2 RTL with each fault of its counters. Each patch names its bench run and a
# part of the failing message in its first lines.
REV2_FAULT_DIR := $(REV2_DIR)/faults
REV2_FAULTS := $(wildcard eco/rev2/faults/*.patch)
REV2_FAULT_BENCH := $(abspath $(MACRO_MODELS) $(REV2_SOURCES)/model/txsched_model.sv $(REV2_SOURCES)/tb/txsched_tb.sv)

rev2-faults: rev2 $(CELL_MODELS)
	@failed=0; for patch in $(REV2_FAULTS); do \
	  name=$$(basename $$patch .patch); copy=$(REV2_FAULT_DIR)/$$name; log=$$copy/bench.log; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(REV2_SOURCES)/rtl $$copy/rtl; \
	  if ! patch -s -d $$copy -p1 < $$patch; then echo "$$name: the patch does not apply"; failed=1; continue; fi; \
	  test=$$(sed -n 's/^# test: //p' $$patch); expected=$$(sed -n 's/^# expect: //p' $$patch); \
	  files=$$(python3 scripts/design_files.py $(REV2_DESIGN) | sed "s#^$(REV2_SOURCES)/rtl/#$(CURDIR)/$$copy/rtl/#"); \
	  $(call simulation_command,-f $(abspath $(CELL_MODELS)) $(REV2_FAULT_BENCH) $$files +test=$$test +period_ns=1.2,txsched_tb) \
	    > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log || ! grep -q "^ERROR.*$$expected" $$log; then \
	    echo "$$name: not caught by the $$test run ($$(grep -m1 '^BENCH' $$log || echo 'no verdict'))"; failed=1; \
	  else \
	    echo "$$name: caught by the $$test run: $$(grep -m1 "^ERROR.*$$expected" $$log)"; \
	  fi; \
	done; [ -n "$(REV2_FAULTS)" ] && [ $$failed -eq 0 ]
