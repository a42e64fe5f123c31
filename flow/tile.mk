TILE := $(BUILD)/bf_tile
TILE_WORK := $(BUILD)/flow-tile
TILE_ORFS := $(TILE_WORK)/orfs
TILE_ORFS_RESULTS := $(TILE_ORFS)/results/asap7/bf_tile/base
TILE_ORFS_REPORTS := $(TILE_ORFS)/reports/asap7/bf_tile/base
TILE_SDC := constraints/bf_tile.func.sdc
TILE_COMMON := flow/common/asap7.tcl flow/common/checks.tcl

include flow/tile/sources.mk

# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN. The platform sets this list, so it must be given here.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE_OPENROAD = TILE_BUILD=$(TILE) TILE_SDC=$(TILE_SDC) openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-abstract
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-place: $(TILE)/4_place.odb
tile-abstract: $(TILE)/bf_tile.lef $(foreach corner,ss tt ff,$(TILE)/bf_tile_$(corner).lib $(TILE)/bf_tile_$(corner).latency)

.DELETE_ON_ERROR:

# SYNTHESIS

$(TILE)/synth.stamp: FORCE
	@$(STAMP) $@ $(TILE_RTL_FILES) flow/tile/sources.mk flow/tile/config.mk

$(TILE)/1_synth.v: $(TILE)/synth.stamp
	rm -rf $(TILE_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	  WORK_HOME=$(CURDIR)/$(TILE_ORFS) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)' synth
	cp $(TILE_ORFS_REPORTS)/synth_stat.txt $(TILE)/1_synth_stat.txt
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN

$(TILE)/floorplan.stamp: FORCE $(TILE)/1_synth.v
	@$(STAMP) $@ $(TILE)/1_synth.v flow/tile/floorplan.tcl $(TILE_COMMON) $(TILE_SDC)

$(TILE)/2_floorplan.odb: $(TILE)/floorplan.stamp
	mkdir -p $(TILE)/logs $(TILE)/reports
	$(TILE_OPENROAD) -log $(TILE)/logs/2_floorplan.log flow/tile/floorplan.tcl

# POWER GRID

$(TILE)/pdn.stamp: FORCE $(TILE)/2_floorplan.odb
	@$(STAMP) $@ $(TILE)/2_floorplan.odb flow/tile/pdn.tcl $(TILE_COMMON)

$(TILE)/3_pdn.odb: $(TILE)/pdn.stamp
	$(TILE_OPENROAD) -log $(TILE)/logs/3_pdn.log flow/tile/pdn.tcl

# PLACEMENT

$(TILE)/place.stamp: FORCE $(TILE)/3_pdn.odb
	@$(STAMP) $@ $(TILE)/3_pdn.odb flow/tile/place.tcl flow/common/scan_swap.tcl flow/common/clock_gates.tcl flow/common/spares.tcl $(TILE_COMMON) $(TILE_SDC)

$(TILE)/4_place.odb: $(TILE)/place.stamp
	$(TILE_OPENROAD) -log $(TILE)/logs/4_place.log flow/tile/place.tcl

# VIEWS FOR THE TOP

# The top and the hand-off take the tile's views from its routed database, with its own clock tree and its
# extracted parasitics. CI's early checks take them from the placed tile (TILE_VIEW_STAGE=place), which has no
# tree yet. Both write the same files, and the stamp follows the database they come from.
TILE_VIEW_STAGE ?= final
ifeq ($(TILE_VIEW_STAGE),place)
TILE_VIEW_INPUTS := $(TILE)/4_place.odb
TILE_VIEW_ENV := TILE_VIEW_ODB=$(TILE)/4_place.odb TILE_VIEW_SPEF=
else
TILE_VIEW_INPUTS := $(TILE)/final.odb $(TILE)/final.spef
TILE_VIEW_ENV := TILE_VIEW_ODB=$(TILE)/final.odb TILE_VIEW_SPEF=$(TILE)/final.spef
endif

$(TILE)/abstract.stamp: FORCE $(TILE_VIEW_INPUTS)
	@$(STAMP) $@ $(TILE_VIEW_INPUTS) flow/tile/abstract_lef.tcl flow/tile/timing_model.tcl $(TILE_COMMON) $(TILE_SDC)

$(TILE)/bf_tile.lef: $(TILE)/abstract.stamp
	$(TILE_VIEW_ENV) $(TILE_OPENROAD) -log $(TILE)/logs/8_abstract_lef.log flow/tile/abstract_lef.tcl

# One session a corner, since with several corners loaded every view gets the slow clock-to-output. Each also
# writes the latency of the tile's registers behind its clock pin at that corner, which the top's tree matches.
$(TILE)/bf_tile_%.lib $(TILE)/bf_tile_%.latency: $(TILE)/abstract.stamp
	TILE_CORNER=$* $(TILE_VIEW_ENV) $(TILE_OPENROAD) -log $(TILE)/logs/8_timing_model_$*.log flow/tile/timing_model.tcl
