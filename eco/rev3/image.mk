# picture of revision 3's metal-only ECO: used and unused spares and the routing of the changed nets
REV3_IMAGE_DEF ?= $(REV3_FLOW)/final/$(TOP).def
REV3_IMAGE_START_DEF ?= $(REV3_START_DEF)
REV3_IMAGE_USED ?= $(REV3_LAYOUT)/reports/eco_rev3.used_spares.tsv
REV3_IMAGE_CHANGED ?= $(REV3_LAYOUT)/reports/eco_rev3.changed_nets
REV3_IMAGE_LOG ?= $(REV3_FLOW)/final/eco_image.log

.PHONY: rev3-image rev3-image-run

# The layouts and reports are read as they stand and none is a prerequisite, so the target never starts the
# derivative's or revision 3's flow again. The script fails on any input that is missing.
rev3-image:
	$(REV3_MAKE) rev3-image-run
rev3-image-run:
	@mkdir -p runs $(dir $(REV3_IMAGE_LOG))
	klayout -zz -r scripts/eco_image.py -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd layout_def=$(REV3_IMAGE_DEF) \
	  -rd start_def=$(REV3_IMAGE_START_DEF) -rd used=$(REV3_IMAGE_USED) -rd changed=$(REV3_IMAGE_CHANGED) \
	  -rd out=runs/$(TOP)_rev3_eco.png > $(REV3_IMAGE_LOG) 2>&1 || (tail $(REV3_IMAGE_LOG); false)
	@tail -1 $(REV3_IMAGE_LOG)
