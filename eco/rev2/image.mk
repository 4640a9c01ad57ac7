# picture of revision 2's ECO: added and removed cells and the routing of the nets of the added cells
REV2_IMAGE_DEF ?= build/rev2/flow/final/$(TOP).def
REV2_IMAGE_START_DEF ?= build/flow/final/$(TOP).def
REV2_IMAGE_PATCH ?= build/rev2/patch/patch.json
REV2_IMAGE_REMOVED ?= build/rev2/flow/layout/reports/eco_rev2.removed
REV2_IMAGE_LOG ?= build/rev2/flow/final/eco_image.log

.PHONY: rev2-image

# The target reads the finished layouts as they are and names none of them as a prerequisite, so it never starts
# release 1.0's flow again. The script fails on any input that is missing.
rev2-image:
	@mkdir -p runs $(dir $(REV2_IMAGE_LOG))
	klayout -zz -r scripts/eco_image.py -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd layout_def=$(REV2_IMAGE_DEF) \
	  -rd start_def=$(REV2_IMAGE_START_DEF) -rd patch=$(REV2_IMAGE_PATCH) -rd removed=$(REV2_IMAGE_REMOVED) \
	  -rd prefix=eco_rev2_ -rd out=runs/$(TOP)_rev2_eco.png > $(REV2_IMAGE_LOG) 2>&1 || (tail $(REV2_IMAGE_LOG); false)
	@tail -1 $(REV2_IMAGE_LOG)
