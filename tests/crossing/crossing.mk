# COMMAND CROSSING BENCH

CROSSING_BUILD ?= $(or $(BUILD),build)/crossing
CROSSING_RELEASE_COMMIT := 8f89b92
CROSSING_RELEASE := $(CROSSING_BUILD)/release-1.2

.PHONY: check-command-crossing check-command-crossing-release-1.2

check-command-crossing:
	@mkdir -p $(CROSSING_BUILD)/working-tree
	@timeout 600 python3 tests/crossing/run_crossing.py --label "working tree" --rtl rtl --sim sim \
	  --constraints constraints/bf_top.func.sdc --work $(CROSSING_BUILD)/working-tree \
	  || { echo "FAIL  check-command-crossing did not pass"; exit 1; }

# Release 1.2 must fail on both faults: an abandoned load read as a plain finish, and a ring reset that replays
# the last command. The target passes when those cases fail and the bench itself has no failure. Its ring
# registers lack the held abandon flag, so the bench is built without it.
check-command-crossing-release-1.2:
	@rm -rf $(CROSSING_RELEASE)/source
	@mkdir -p $(CROSSING_RELEASE)/source $(CROSSING_RELEASE)/run
	@set -o pipefail; git archive $(CROSSING_RELEASE_COMMIT) rtl sim constraints/bf_top.func.sdc \
	  | tar -x -C $(CROSSING_RELEASE)/source \
	  || { echo "FAIL  check-command-crossing-release-1.2: release 1.2 could not be extracted"; exit 1; }
	@timeout 600 python3 tests/crossing/run_crossing.py --label "release 1.2" --no-held-flag \
	  --rtl $(CROSSING_RELEASE)/source/rtl --sim $(CROSSING_RELEASE)/source/sim \
	  --constraints $(CROSSING_RELEASE)/source/constraints/bf_top.func.sdc --work $(CROSSING_RELEASE)/run \
	  --expect-fail abandoned_load/delay-500 --expect-fail abandoned_load/late \
	  --expect-fail ring_reset_after_write_word/none --expect-fail ring_reset_after_load/none \
	  || { echo "FAIL  check-command-crossing-release-1.2 did not fail as expected"; exit 1; }
