# Proofs on revision 3's RTL, each in its own folder under REV3_DIR. A proof counts only when the engine closes it,
# and the case with a false property must end in a counterexample.
REV3_FORMAL_DIR := $(REV3_DIR)/formal
REV3_PROOFS := bridge_spacing
REV3_FORMAL_CASE := tests/cases/rev3_formal_gap6.patch
REV3_PROOF_SECONDS ?= 1800

# proof, checker file, folder; prints the engine's verdict line
rev3_proof = mkdir -p $(3) && \
  sed -e 's|@RTL@|$(abspath $(REV3_SOURCES)/rtl)|' -e "s|@CHECK@|$$(realpath $(2))|" formal/rev3/$(1).sby > $(3)/$(1).sby && \
  { timeout $(REV3_PROOF_SECONDS) sby -f -d $(3)/work $(3)/$(1).sby > $(3)/$(1).log 2>&1; \
    grep -m1 'DONE (' $(3)/$(1).log || echo 'no verdict'; }

.PHONY: rev3-formal rev3-formal-case
rev3-formal: rev3
	@failed=0; for proof in $(REV3_PROOFS); do \
	  verdict=$$($(call rev3_proof,$$proof,formal/rev3/$$proof.sv,$(REV3_FORMAL_DIR)/$$proof)); \
	  case "$$verdict" in \
	    *"DONE (PASS"*) echo "$$proof: proved ($$(grep -m1 'Elapsed clock' $(REV3_FORMAL_DIR)/$$proof/$$proof.log | sed 's/.*: //'))";; \
	    *) echo "$$proof: not proved ($$verdict)"; failed=1;; \
	  esac; \
	done; [ $$failed -eq 0 ]

rev3-formal-case: rev3
	@copy=$(REV3_FORMAL_DIR)/case; rm -rf $$copy; mkdir -p $$copy; cp formal/rev3/bridge_spacing.sv $$copy/; \
	if ! patch -s -d $$copy -p3 < $(REV3_FORMAL_CASE); then echo "rev3-formal-case: the patch does not apply"; exit 1; fi; \
	verdict=$$($(call rev3_proof,bridge_spacing,$$copy/bridge_spacing.sv,$$copy)); \
	case "$$verdict" in \
	  *"DONE (FAIL"*) echo "rev3-formal-case: $(notdir $(REV3_FORMAL_CASE)) refuted: $$(grep -m1 'failed assertion' $$copy/bridge_spacing.log | sed 's/.*summary: *//')";; \
	  *) echo "rev3-formal-case: $(notdir $(REV3_FORMAL_CASE)) not refuted ($$verdict)"; exit 1;; \
	esac
