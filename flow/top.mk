TOP := $(BUILD)/bf_top
TOP_WORK := $(BUILD)/flow-top
TOP_ORFS := $(TOP_WORK)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/bf_top/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/asap7/bf_top/base
TOP_SDC := constraints/bf_top.func.sdc
TOP_SHIFT_SDC := constraints/bf_top.shift.sdc
TOP_COMMON := flow/top/views.tcl flow/common/asap7.tcl flow/common/checks.tcl flow/common/stages.tcl

# The tile enters as its abstract and its Liberty views.
TOP_TILE_LEF ?= $(BUILD)/bf_tile/bf_tile.lef
TOP_TILE_LIB_SS ?= $(BUILD)/bf_tile/bf_tile_ss.lib
TOP_TILE_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS)

PROJECT_ROOT := $(CURDIR)
include flow/top/sources.mk

# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN. The platform sets this list, so it must be given here.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_PLACE_DENSITY ?= 0.6

TOP_OPENROAD = TILE_LEF=$(TOP_TILE_LEF) TILE_LIB_SS=$(TOP_TILE_LIB_SS) SDC_FUNC=$(TOP_SDC) THREADS=$(THREADS) \
  openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: top-synth top-floorplan top-pdn top-place
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

# SYNTHESIS

$(TOP)/synth.stamp: FORCE $(TOP_TILE_VIEWS)
	@$(STAMP) $@ $(TOP_RTL_FILES) flow/top/sources.mk flow/top/config.mk flow/tile/sources.mk $(TOP_SDC) \
	  $(TOP_TILE_VIEWS)

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP_ORFS) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_LIB_SS=$(abspath $(TOP_TILE_LIB_SS)) synth
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP)/1_synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN

$(TOP)/floorplan.stamp: FORCE $(TOP)/1_synth.v
	@$(STAMP) $@ $(TOP)/1_synth.v flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_VIEWS)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	mkdir -p $(TOP)/logs
	NETLIST=$(TOP)/1_synth.v OUTPUT=$@ OUTPUT_FAILED=$(TOP)/2_floorplan.failed.odb \
	  $(TOP_OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/top/floorplan.tcl

# POWER GRID

$(TOP)/pdn.stamp: FORCE $(TOP)/2_floorplan.odb
	@$(STAMP) $@ $(TOP)/2_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON)

$(TOP)/3_pdn.odb: $(TOP)/pdn.stamp
	INPUT=$(TOP)/2_floorplan.odb OUTPUT=$@ OUTPUT_FAILED=$(TOP)/3_pdn.failed.odb \
	  $(TOP_OPENROAD) -log $(TOP)/logs/3_pdn.log flow/top/pdn.tcl

# PLACEMENT

$(TOP)/place.stamp: FORCE $(TOP)/3_pdn.odb
	@$(STAMP) $@ $(TOP)/3_pdn.odb flow/top/place.tcl flow/top/modes.tcl flow/common/scan_swap.tcl flow/common/spares.tcl flow/common/clock_gates.tcl $(TOP_COMMON) \
	  $(TOP_SDC) $(TOP_SHIFT_SDC)

$(TOP)/4_place.odb: $(TOP)/place.stamp
	INPUT=$(TOP)/3_pdn.odb OUTPUT=$@ OUTPUT_FAILED=$(TOP)/4_place.failed.odb REPORTS=$(TOP)/reports \
	  PLACE_DENSITY=$(TOP_PLACE_DENSITY) $(TOP_OPENROAD) -log $(TOP)/logs/4_place.log flow/top/place.tcl
	INPUT=$@ SDC_MODE=$(TOP_SHIFT_SDC) REPORTS=$(TOP)/reports \
	  $(TOP_OPENROAD) -log $(TOP)/logs/4_place_shift.log flow/top/modes.tcl

# IR ANALYSIS SOURCES
# The bump array's source points follow the top's M9 straps. The file is committed, since sign-off reads it.
.PHONY: power-sources
power-sources: $(TOP)/3_pdn.odb
	ODB=$< OUTPUT=signoff/bf_top.power.toml openroad -no_init -no_splash -exit scripts/bump_sources.tcl
