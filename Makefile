# Saury-BF build: RTL checks, flow stages of both levels, hand-off views and sign-off.

SHELL := /bin/bash
BUILD := build
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all FORCE
all: tile-place top-place

FORCE:

# Content stamps: a stage is redone when the content of its inputs changes.
STAMP = scripts/content_stamp

-include flow/tile.mk
-include flow/top.mk
-include flow/tile_finish.mk
-include flow/checks.mk
-include flow/top_finish.mk
-include flow/handoff.mk
-include flow/pictures.mk
-include flow/gds_diff.mk
-include tests/crossing/crossing.mk

# The kit's RAMs that the top instantiates.
RAM_MASTERS := fakeregfile_128x64 fakeram_256x64

# SIGN-OFF GROUPS RUN ON EVERY LANDING

LEVELS := bf_tile bf_top
CI_CHECKS ?= lock,design,bench,mutants,coverage

# The early checks take the tile's views from its placed database, since CI does not route the tile.
.PHONY: ci bench early check-floorplan
ci: bench check-command-crossing check-command-crossing-mutants
	$(MAKE) --no-print-directory early check-floorplan TILE_VIEW_STAGE=place

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) --out $(BUILD)/signoff-ci/$$level || exit 1; \
	done

early: tile-place tile-abstract top-synth
	signoff run signoff/bf_tile.toml --early $(BUILD)/bf_tile/4_place.odb
	signoff run signoff/bf_top.toml --early $(BUILD)/bf_top/1_synth.v

# The floorplan check reads the placed tile and its abstract as they stand.
check-floorplan: tile-place tile-abstract
	$(MAKE) --no-print-directory floorplan-tile

.PHONY: floorplan-tile floorplan-top
floorplan-tile:
	LEVEL=tile ODB=$(CHECK_TILE_ODB) LEF=$(BUILD)/bf_tile/bf_tile.lef CONFIG=flow/tile/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

floorplan-top:
	LEVEL=top ODB=$(CHECK_TOP_ODB) SPARES_USED=$(CHECK_SPARES_USED) openroad -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl

# FULL SIGN-OFF, OUTSIDE CI
# Each level is rebuilt to GDS, its ECO stage included, and signed off. The tile's sign-off runs beside the top's
# flow, which reads only its views, and ends long before the top's sign-off, which reads its verdict. The project's
# own checks run beside the top's sign-off, on the final databases and netlists, one at a time.
.PHONY: signoff signoff-tile signoff-top checks-final
signoff:
	$(MAKE) --no-print-directory tile-finish tile-abstract
	$(MAKE) --no-print-directory -j2 signoff-tile top-finish
	$(MAKE) --no-print-directory -j2 signoff-top checks-final
	$(MAKE) --no-print-directory rule-net-coupling

signoff-tile:
	signoff run signoff/bf_tile.toml --out $(BUILD)/signoff/bf_tile

signoff-top:
	signoff run signoff/bf_top.toml --out $(BUILD)/signoff/bf_top

checks-final:
	$(MAKE) --no-print-directory -j1 checks CHECK_TILE_ODB=$(TILE)/final.odb CHECK_TOP_ODB=$(TOP)/final.odb
