FAULT_DIR := build/wqe_faults
FAULT_PATCHES := $(wildcard tests/cases/descriptor_*.patch tests/cases/retire_*.patch tests/cases/line_*.patch tests/cases/limit_*.patch tests/cases/lookup_*.patch tests/cases/parked_*.patch)
FAULT_BENCH := $(abspath $(MACRO_MODELS) model/txsched_model.sv tb/txsched_tb.sv)

.PHONY: wqe-faults

# The bench must fail on a copy of the RTL with each fault of the descriptor build, the retire, the line state, the limit, the lookup turn and the parked doorbells.
# Each patch names its bench run and a part of the failing message in its first lines.
wqe-faults: $(CELL_MODELS)
	@failed=0; for patch in $(FAULT_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(FAULT_DIR)/$$name; log=$$copy/bench.log; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	  if ! patch -s -d $$copy -p1 < $$patch; then echo "$$name: the patch does not apply"; failed=1; continue; fi; \
	  test=$$(sed -n 's/^# test: //p' $$patch); expected=$$(sed -n 's/^# expect: //p' $$patch); \
	  files=$$(python3 scripts/design_files.py design.json | sed "s#^rtl/#$(CURDIR)/$$copy/rtl/#"); \
	  $(call simulation_command,-f $(abspath $(CELL_MODELS)) $(FAULT_BENCH) $$files +test=$$test +period_ns=1.2,txsched_tb) \
	    > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log || ! grep -q "^ERROR.*$$expected" $$log; then \
	    echo "$$name: not caught by the $$test run ($$(grep -m1 '^BENCH' $$log || echo 'no verdict'))"; failed=1; \
	  else \
	    echo "$$name: caught by the $$test run: $$(grep -m1 "^ERROR.*$$expected" $$log)"; \
	  fi; \
	done; [ -n "$(FAULT_PATCHES)" ] && [ $$failed -eq 0 ]
