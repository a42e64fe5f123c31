# LAYOUT PICTURES
# The pictures are drawn from the routed GDS and DEF as they stand. These are not prerequisites, because a stale
# GDS would otherwise start the whole flow again, so the target is phony and always renders (about 15 s).
# KLayout's Python module comes with $(PYTHON_EXE), not with the system Python. The fake RAMs have no layout in the
# kit, so their LEFs give the outlines that the top picture draws.

PICTURE_LEFS = $(foreach ram,$(RAM_MASTERS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)
PICTURE_INPUTS = $(foreach level,bf_top bf_tile,$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.def)

.PHONY: pictures
pictures:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL  pictures need PYTHON_EXE"; exit 1; }
	@for input in $(PICTURE_INPUTS); do \
	  test -f $$input || { echo "FAIL  pictures need $$input"; exit 1; }; \
	done
	timeout 300 $(PYTHON_EXE) scripts/layout_picture.py --width 1600 --clock-rule clock_trunk $(PICTURE_LEFS) \
	  $(BUILD)/bf_top/final.gds $(BUILD)/bf_top/final.def runs/bf_top_routed.png
	timeout 300 $(PYTHON_EXE) scripts/layout_picture.py --width 800 --clock-rule 'CTS_NDR_.*' --clock-tree \
	  --block-colours $(BUILD)/bf_tile/final.gds $(BUILD)/bf_tile/final.def runs/bf_tile_routed.png
