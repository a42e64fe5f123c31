# COMMAND CROSSING BENCH

CROSSING_BUILD ?= $(or $(BUILD),build)/crossing
CROSSING_RELEASE_COMMIT := 8f89b92
CROSSING_RELEASE := $(CROSSING_BUILD)/release-1.2
CROSSING_RELEASE_1_2_1_COMMIT := a3e6840
CROSSING_RELEASE_1_2_1 := $(CROSSING_BUILD)/release-1.2.1
CROSSING_MUTANTS := $(CROSSING_BUILD)/mutants

# Cases of a command met by a ring reset, one for each request synchronizer mode named
crossing_request_cases = $(foreach scenario,ring_reset_during_write_word ring_reset_during_load,\
  $(foreach mode,$(1),$(scenario)/$(mode)/u_command_sync.u_request_sync))

# A command posted just before a ring reset is lost when the request toggle's path is long or its first synchronizer
# stage resolves late, in both releases.
CROSSING_LOST_TO_RING_RESET := $(call crossing_request_cases,delay-300 delay-600 delay-bound late delay-bound-aperture \
  delay-bound-ring-insertion-930 delay-bound-ring-insertion-930-aperture)

# With one flop of ring_reset_delay the clear acts at the fourth core_clk edge after the pin, so a request that the
# loader would take at the fifth is lost. With two flops it acts at the fifth. Only a toggle delayed by the ring
# clock's insertion delay whose first stage then resolves late, with the pin falling just after the COMMAND edge, is
# taken as late as the sixth.
CROSSING_LOST_WITH_ONE_FLOP := $(call crossing_request_cases,delay-bound-aperture delay-bound-ring-insertion-930 \
  delay-bound-ring-insertion-930-aperture)
CROSSING_LOST_WITH_TWO_FLOPS := $(call crossing_request_cases,delay-bound-ring-insertion-930-aperture)

.PHONY: check-command-crossing check-command-crossing-release-1.2 check-command-crossing-release-1.2.1 \
  check-command-crossing-mutants

check-command-crossing:
	@mkdir -p $(CROSSING_BUILD)/working-tree
	@timeout 600 python3 tests/crossing/run_crossing.py --label "working tree" --jobs $(THREADS) --rtl rtl --sim sim \
	  --constraints constraints/bf_top.func.sdc --work $(CROSSING_BUILD)/working-tree \
	  || { echo "FAIL  check-command-crossing did not pass"; exit 1; }

# Release 1.2 must fail on three faults: an abandoned load read as a plain finish, a ring reset that replays the
# last command, and a ring reset that loses the command just posted. The target passes when those cases fail and
# the bench itself has no failure. Its ring registers lack the held abandon flag, so the bench is built without it.
check-command-crossing-release-1.2:
	@rm -rf $(CROSSING_RELEASE)/source
	@mkdir -p $(CROSSING_RELEASE)/source $(CROSSING_RELEASE)/run
	@set -o pipefail; git archive $(CROSSING_RELEASE_COMMIT) rtl sim constraints/bf_top.func.sdc \
	  | tar -x -C $(CROSSING_RELEASE)/source \
	  || { echo "FAIL  check-command-crossing-release-1.2: release 1.2 could not be extracted"; exit 1; }
	@timeout 600 python3 tests/crossing/run_crossing.py --label "release 1.2" --jobs $(THREADS) --no-held-flag \
	  --rtl $(CROSSING_RELEASE)/source/rtl --sim $(CROSSING_RELEASE)/source/sim \
	  --constraints $(CROSSING_RELEASE)/source/constraints/bf_top.func.sdc --work $(CROSSING_RELEASE)/run \
	  --expect-fail abandoned_load/delay-500 --expect-fail abandoned_load/late \
	  --expect-fail ring_reset_after_write_word/none --expect-fail ring_reset_after_load/none \
	  $(addprefix --expect-fail ,$(CROSSING_LOST_TO_RING_RESET)) \
	  || { echo "FAIL  check-command-crossing-release-1.2 did not fail as expected"; exit 1; }

# Release 1.2.1 has only the last of those faults. The target passes when exactly its cases fail, each named.
check-command-crossing-release-1.2.1:
	@rm -rf $(CROSSING_RELEASE_1_2_1)/source
	@mkdir -p $(CROSSING_RELEASE_1_2_1)/source $(CROSSING_RELEASE_1_2_1)/run
	@set -o pipefail; git archive $(CROSSING_RELEASE_1_2_1_COMMIT) rtl sim constraints/bf_top.func.sdc \
	  | tar -x -C $(CROSSING_RELEASE_1_2_1)/source \
	  || { echo "FAIL  check-command-crossing-release-1.2.1: release 1.2.1 could not be extracted"; exit 1; }
	@timeout 600 python3 tests/crossing/run_crossing.py --label "release 1.2.1" --jobs $(THREADS) --only-expected \
	  --rtl $(CROSSING_RELEASE_1_2_1)/source/rtl --sim $(CROSSING_RELEASE_1_2_1)/source/sim \
	  --constraints $(CROSSING_RELEASE_1_2_1)/source/constraints/bf_top.func.sdc --work $(CROSSING_RELEASE_1_2_1)/run \
	  $(addprefix --expect-fail ,$(CROSSING_LOST_TO_RING_RESET)) \
	  || { echo "FAIL  check-command-crossing-release-1.2.1 did not fail as expected"; exit 1; }

# MUTANTS
# Each mutant is the working tree's RTL with the clear taken from an earlier flop of ring_reset_delay. The target
# passes when each mutant fails exactly its cases.
define crossing_mutant
	@rm -rf $(CROSSING_MUTANTS)/$(1)
	@mkdir -p $(CROSSING_MUTANTS)/$(1)/run
	@cp -r rtl sim $(CROSSING_MUTANTS)/$(1)/
	@sed -i 's/assign ring_in_reset = ring_reset_delay\[2\];/assign ring_in_reset = ring_reset_delay[$(2)];/' \
	  $(CROSSING_MUTANTS)/$(1)/rtl/bf_control.sv
	@grep -q 'assign ring_in_reset = ring_reset_delay\[$(2)\];' $(CROSSING_MUTANTS)/$(1)/rtl/bf_control.sv \
	  || { echo "FAIL  check-command-crossing-mutants: the clear could not be moved to ring_reset_delay[$(2)]"; exit 1; }
	@timeout 600 python3 tests/crossing/run_crossing.py --label "$(1)" --jobs $(THREADS) --only-expected \
	  --rtl $(CROSSING_MUTANTS)/$(1)/rtl --sim $(CROSSING_MUTANTS)/$(1)/sim \
	  --constraints constraints/bf_top.func.sdc --work $(CROSSING_MUTANTS)/$(1)/run \
	  $(addprefix --expect-fail ,$(3)) \
	  || { echo "FAIL  check-command-crossing-mutants: $(1) did not fail as expected"; exit 1; }
endef

check-command-crossing-mutants:
	$(call crossing_mutant,one-flop,0,$(CROSSING_LOST_WITH_ONE_FLOP))
	$(call crossing_mutant,two-flops,1,$(CROSSING_LOST_WITH_TWO_FLOPS))
