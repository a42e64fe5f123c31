# GDS LAYER DIFFERENCE
# The layers whose flattened geometry differs between two GDS files, such as a release's top GDS and that of its
# metal-only ECO, are the masks to make again. GDS_EXPECT_LAYERS takes layer/datatype pairs or kit names such as
# M2 or M2.pin, and fails the target unless exactly those layers differ. Differences alone do not fail it.

GDS_BEFORE ?=
GDS_AFTER ?=
GDS_TOP ?= bf_top
GDS_DIFF_REPORT ?= $(BUILD)/gds-diff/$(GDS_TOP).rpt
GDS_EXPECT_LAYERS ?=
THREADS ?= 4

.PHONY: gds-diff
gds-diff:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL  gds-diff needs PYTHON_EXE"; exit 1; }
	@test -n "$(GDS_BEFORE)" -a -n "$(GDS_AFTER)" || { echo "FAIL  gds-diff needs GDS_BEFORE and GDS_AFTER"; exit 1; }
	timeout 3600 $(PYTHON_EXE) scripts/gds_layer_diff.py --before $(GDS_BEFORE) --after $(GDS_AFTER) --top $(GDS_TOP) \
	  --report $(GDS_DIFF_REPORT) --threads $(THREADS) \
	  $(if $(strip $(GDS_EXPECT_LAYERS)),--expect-layers $(GDS_EXPECT_LAYERS))
