# The clock tree and routing read the tile's views at all three corners.
TOP_TILE_LIB_TT ?= $(BUILD)/bf_tile/bf_tile_tt.lib
TOP_TILE_LIB_FF ?= $(BUILD)/bf_tile/bf_tile_ff.lib
# The latency of the tile's registers behind its clock pin, per corner, written with the tile's Liberty views.
TOP_TILE_LATENCY_SS ?= $(BUILD)/bf_tile/bf_tile_ss.latency
TOP_TILE_LATENCY_TT ?= $(BUILD)/bf_tile/bf_tile_tt.latency
TOP_TILE_LATENCY_FF ?= $(BUILD)/bf_tile/bf_tile_ff.latency
TOP_FINISH_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF) \
  $(TOP_TILE_LATENCY_SS) $(TOP_TILE_LATENCY_TT) $(TOP_TILE_LATENCY_FF)

TOP_FINISH_OPENROAD = TILE_LEF=$(TOP_TILE_LEF) TILE_LIB_SS=$(TOP_TILE_LIB_SS) TILE_LIB_TT=$(TOP_TILE_LIB_TT) \
  TILE_LIB_FF=$(TOP_TILE_LIB_FF) TILE_LATENCY_SS=$(TOP_TILE_LATENCY_SS) TILE_LATENCY_TT=$(TOP_TILE_LATENCY_TT) \
  TILE_LATENCY_FF=$(TOP_TILE_LATENCY_FF) SDC_FUNC=$(TOP_SDC) THREADS=$(THREADS) REPORTS=$(TOP)/reports \
  openroad -no_init -no_splash -threads $(THREADS) -exit

TOP_TILE_GDS ?= $(BUILD)/bf_tile/final.gds
TOP_VIEWS := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds $(TOP)/final.spef

.PHONY: top-cts top-route top-eco top-finish
top-cts: $(TOP)/5_cts.odb
top-route: $(TOP)/6_1_route.odb
top-eco: $(TOP)/6_route.odb
top-finish: $(TOP_VIEWS)

# CLOCK TREE

$(TOP)/cts.stamp: FORCE $(TOP)/4_place.odb
	@$(STAMP) $@ $(TOP)/4_place.odb flow/top/cts.tcl flow/common/clock_gates.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_FINISH_VIEWS)

$(TOP)/5_cts.odb: $(TOP)/cts.stamp
	INPUT=$(TOP)/4_place.odb OUTPUT=$@ $(TOP_FINISH_OPENROAD) -log $(TOP)/logs/5_cts.log flow/top/cts.tcl

# ROUTING
# The global route is kept as 6_1_global.odb. Detailed routing follows only when that has no overflow and
# setup is within 5% of the period, and a routed database with violations is kept as 6_1_route.failed.odb.
$(TOP)/route.stamp: FORCE $(TOP)/5_cts.odb
	@$(STAMP) $@ $(TOP)/5_cts.odb flow/top/route.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_FINISH_VIEWS)

$(TOP)/6_1_route.odb $(TOP)/6_1_route.spef &: $(TOP)/route.stamp
	INPUT=$(TOP)/5_cts.odb OUTPUT=$(TOP)/6_1_route.odb OUTPUT_SPEF=$(TOP)/6_1_route.spef \
	  OUTPUT_GLOBAL=$(TOP)/6_1_global.odb OUTPUT_FAILED=$(TOP)/6_1_route.failed.odb \
	  $(TOP_FINISH_OPENROAD) -log $(TOP)/logs/6_1_route.log flow/top/route.tcl

# ECO ON THE ROUTED DATABASE
# Hold, slew and capacitance repair on the extracted parasitics, with only the touched nets routed again.
$(TOP)/eco.stamp: FORCE $(TOP)/6_1_route.odb
	@$(STAMP) $@ $(TOP)/6_1_route.odb $(TOP)/6_1_route.spef flow/top/route_eco.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_FINISH_VIEWS)

$(TOP)/6_route.odb: $(TOP)/eco.stamp
	INPUT=$(TOP)/6_1_route.odb INPUT_SPEF=$(TOP)/6_1_route.spef OUTPUT=$@ OUTPUT_FAILED=$(TOP)/6_route.failed.odb \
	  $(TOP_FINISH_OPENROAD) -log $(TOP)/logs/6_2_eco.log flow/top/route_eco.tcl

# FILL, STREAM AND FINAL VIEWS

$(TOP)/finish.stamp: FORCE $(TOP)/6_route.odb
	@$(STAMP) $@ $(TOP)/6_route.odb flow/top/finish.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_FINISH_VIEWS) $(TOP_TILE_GDS)

$(TOP_VIEWS) &: $(TOP)/finish.stamp
	INPUT=$(TOP)/6_route.odb OUTPUT_DIR=$(TOP) TILE_GDS=$(TOP_TILE_GDS) \
	  $(TOP_FINISH_OPENROAD) -log $(TOP)/logs/7_finish.log flow/top/finish.tcl

# HAND-OFF VIEWS
$(TOP)/handoff.stamp: FORCE $(TOP)/final.odb $(TOP)/final.spef
	@$(STAMP) $@ $(TOP)/final.odb $(TOP)/final.spef flow/top/handoff.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_FINISH_VIEWS)

$(TOP)/bf_top.lef: $(TOP)/handoff.stamp
	INPUT=$(TOP)/final.odb OUTPUT_DIR=$(TOP) TOP_CORNER= \
	  $(TOP_FINISH_OPENROAD) -log $(TOP)/logs/8_abstract_lef.log flow/top/handoff.tcl

$(TOP)/bf_top_%.lib: $(TOP)/handoff.stamp
	INPUT=$(TOP)/final.odb INPUT_SPEF=$(TOP)/final.spef OUTPUT_DIR=$(TOP) TOP_CORNER=$* \
	  $(TOP_FINISH_OPENROAD) -log $(TOP)/logs/8_timing_model_$*.log flow/top/handoff.tcl

# COUPLING BESIDE THE CLOCK RULE
# The clock nets' shapes left below the trunk's double spacing by the hold ECO, with each pair's coupling
# capacitance in sign-off's SS extraction against the clock net's total.
.PHONY: rule-net-coupling
rule-net-coupling:
	python3 scripts/rule_net_coupling.py --spacing $(TOP)/reports/6_eco_rule_nets_drc_spacing.rpt \
	  --spef $(BUILD)/signoff/bf_top/parasitics/SS.spef --report $(TOP)/reports/rule_net_coupling.rpt
