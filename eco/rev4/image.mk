# picture of revision 4's metal-only ECO: used and unused spares and the routing of the changed nets
REV4_IMAGE_DEF ?= $(REV4_FLOW)/final/$(TOP).def
REV4_IMAGE_START_DEF ?= $(REV4_START_DEF)
REV4_IMAGE_USED ?= $(REV4_LAYOUT)/reports/eco_rev4.used_spares.tsv
REV4_IMAGE_CHANGED ?= $(REV4_LAYOUT)/reports/eco_rev4.changed_nets
REV4_IMAGE_LOG ?= $(REV4_FLOW)/final/eco_image.log

.PHONY: rev4-image rev4-image-run

# The layouts and reports are read as they stand and none is a prerequisite, so the target never starts revision 3's or
# revision 4's flow again. The script fails on any input that is missing.
rev4-image:
	$(REV4_MAKE) rev4-image-run
rev4-image-run:
	@mkdir -p runs $(dir $(REV4_IMAGE_LOG))
	klayout -zz -r scripts/eco_image.py -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd layout_def=$(REV4_IMAGE_DEF) \
	  -rd start_def=$(REV4_IMAGE_START_DEF) -rd used=$(REV4_IMAGE_USED) -rd changed=$(REV4_IMAGE_CHANGED) \
	  -rd earlier=$(REV3_LAYOUT)/reports/eco_rev3.used_spares.tsv -rd out=runs/$(TOP)_rev4_eco.png > $(REV4_IMAGE_LOG) 2>&1 || (tail $(REV4_IMAGE_LOG); false)
	@tail -1 $(REV4_IMAGE_LOG)
