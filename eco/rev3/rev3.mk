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

ci-rev3: rev3
	signoff run $(REV3_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/ci_rev3

# a patch written again from the copy, once the copy has been mended
rev3_diff = printf 'diff --git a/%s b/%s\n' $(1) $(1); diff -u --label a/$(1) --label b/$(1) $(REV3_DIR)/base/$(1) $(REV3_SOURCES)/$(1); [ $$? -eq 1 ]
