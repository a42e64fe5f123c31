CHECKS := $(BUILD)/own-checks
CHECK_TILE_ODB ?= $(BUILD)/bf_tile/4_place.odb
CHECK_TOP_ODB ?= $(BUILD)/bf_top/4_place.odb
CHECK_DESIGN ?= design.json
CHECK_SPARES_USED ?=
FLAT_TILE_NETLIST ?= $(BUILD)/bf_tile/final.v
FLAT_TILE_SPEF ?= $(BUILD)/bf_tile/final.spef
FLAT_TOP_NETLIST ?= $(BUILD)/bf_top/final.v
FLAT_TOP_SPEF ?= $(BUILD)/bf_top/final.spef
FLAT_CORNERS ?= SS FF

.PHONY: checks check-vt check-xprop check-reset-sync check-scan-shift check-flat-timing check-flat-skew
checks: check-vt check-xprop check-reset-sync check-command-crossing check-scan-shift floorplan-tile floorplan-top check-flat-timing check-flat-skew

# SLVT SHARE

check-vt:
	@TILE_ODB=$(CHECK_TILE_ODB) TOP_ODB=$(CHECK_TOP_ODB) \
	  timeout 300 openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_vt.tcl \
	  || { echo "FAIL  check-vt did not pass"; exit 1; }

# FOUR-STATE SIMULATION AFTER RESET

check-xprop:
	@timeout 600 python3 scripts/check_xprop.py --design $(CHECK_DESIGN) --work $(CHECKS)/xprop \
	  || { echo "FAIL  check-xprop did not pass"; exit 1; }

# RING RESET SYNCHRONIZER ON THE RTL AND A MUTANT

check-reset-sync:
	@timeout 900 python3 scripts/check_reset_sync.py --design $(CHECK_DESIGN) --work $(CHECKS)/reset-sync \
	  || { echo "FAIL  check-reset-sync did not pass"; exit 1; }

# SCAN SHIFT OF ALL CHAINS

check-scan-shift:
	@timeout 600 python3 scripts/check_scan_shift.py --tile-odb $(CHECK_TILE_ODB) --top-odb $(CHECK_TOP_ODB) \
	  --work $(CHECKS)/scan-shift || { echo "FAIL  check-scan-shift did not pass"; exit 1; }

# FLAT TIMING AND SKEW OF TILES AND TOP
# Each corner is its own sta session, and every corner runs even when an earlier one fails. An empty corner
# list fails.

FLAT_STA = TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) REPORT=$(CHECKS)/flat timeout 600 sta -no_init -no_splash -threads $(THREADS) -exit

check-flat-timing:
	@status=$(if $(strip $(FLAT_CORNERS)),0,1); for corner in $(FLAT_CORNERS); do \
	  CORNER=$$corner $(FLAT_STA) scripts/flat_timing.tcl || status=1; \
	done; \
	[ $$status = 0 ] || { echo "FAIL  check-flat-timing did not pass"; exit 1; }

check-flat-skew:
	@status=$(if $(strip $(FLAT_CORNERS)),0,1); for corner in $(FLAT_CORNERS); do \
	  CORNER=$$corner $(FLAT_STA) scripts/flat_skew.tcl || status=1; \
	done; \
	[ $$status = 0 ] || { echo "FAIL  check-flat-skew did not pass"; exit 1; }
