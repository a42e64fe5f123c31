# RELEASE 1.3 CHANGE: BEAM SATURATION STATUS
# The patch under eco/beam_sat/ is applied to a copy of the RTL, model and testbench under the build folder, so
# that release 1.2's own sources stay as they are and still build release 1.2.
ECO := $(BUILD)/eco/beam_sat
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/beam_sat/beam_sat.patch
space := $(subst ,, )
ECO_BASE_FILES := $(wildcard rtl/*.sv model/*.sv tb/*.sv sim/*.v)

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

$(ECO)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(ECO_BASE_FILES)

$(ECO_SRC)/applied: $(ECO)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb sim $(ECO_SRC)/
	patch --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $(ECO_PATCH)
	touch $@

# MAPPING ONTO THE SPARE MASTERS
ECO_SPARE_CELLS := INVx2_ASAP7_75t_L,BUFx2_ASAP7_75t_L,NAND2x1_ASAP7_75t_L,NOR2x1_ASAP7_75t_L,XOR2x1_ASAP7_75t_L,\
  AO22x1_ASAP7_75t_L,AOI22x1_ASAP7_75t_L,OAI22x1_ASAP7_75t_L,DFFHQNx1_ASAP7_75t_L
ECO_KIT_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)

$(ECO)/spare.lib:
	mkdir -p $(ECO)
	python3 scripts/liberty_subset.py --output $@ --cells $(subst $(space),,$(ECO_SPARE_CELLS)) $(ECO_KIT_LIBS)

$(ECO)/map.stamp: FORCE
	@$(STAMP) $@ eco/beam_sat/logic.v eco/beam_sat/map.ys eco/beam_sat/check_logic.ys

# The centre's cells are checked against their behaviour (bounded, 40 cycles) before they are mapped.
$(ECO)/logic_mapped.v: $(ECO)/map.stamp $(ECO)/spare.lib
	yosys -q -l $(ECO)/check_logic.log eco/beam_sat/check_logic.ys \
	  || { echo "FAIL  centre cells differ from their behaviour, see $(ECO)/check_logic.log"; exit 1; }
	yosys -q -l $(ECO)/map.log eco/beam_sat/map.ys

# NETS OF THE RELEASE BY FUNCTION
$(ECO)/nets.stamp: FORCE $(TOP)/final.v
	@$(STAMP) $@ $(TOP)/final.v eco/beam_sat/find_nets.py scripts/netlist_sim.py

$(ECO)/design_nets.tcl: $(ECO)/nets.stamp
	python3 eco/beam_sat/find_nets.py --netlist $(TOP)/final.v --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --tcl $@ --report $(ECO)/design_nets.rpt

# TAPERED PIECES OF THE CLOCK TRUNK
$(ECO)/tapers.stamp: FORCE $(TOP)/6_1_route.odb
	@$(STAMP) $@ $(TOP)/6_1_route.odb eco/beam_sat/rule_tapers.tcl eco/beam_sat/release_checks.tcl \
	  flow/top/route_eco.tcl

$(ECO)/rule_tapers.tcl: $(ECO)/tapers.stamp
	INPUT=$(TOP)/6_1_route.odb OUTPUT=$@ $(TOP_FINISH_OPENROAD) eco/beam_sat/rule_tapers.tcl

# CLOCK RULE AT THE START
$(ECO)/start.stamp: FORCE $(ECO)/rule_tapers.tcl $(TOP)/final.odb
	@$(STAMP) $@ $(ECO)/rule_tapers.tcl $(TOP)/final.odb eco/beam_sat/start_rule_check.tcl \
	  eco/beam_sat/release_checks.tcl flow/top/route_eco.tcl

$(ECO)/start_rule_spacing.rpt: $(ECO)/start.stamp
	INPUT=$(TOP)/final.odb RULE_TAPERS=$(ECO)/rule_tapers.tcl OUTPUT=$@ REPORTS=$(ECO)/reports \
	  $(subst REPORTS=$(TOP)/reports,,$(TOP_FINISH_OPENROAD)) eco/beam_sat/start_rule_check.tcl

# ECO STAGE
# Release 1.2's routed top, its spare cells connected to the new logic and the changed nets routed again.
ECO_VIEWS := $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.gds $(ECO)/final.spef

.PHONY: eco-route
eco-route: $(ECO_VIEWS)

$(ECO)/eco.stamp: FORCE $(TOP)/final.odb $(ECO)/design_nets.tcl $(ECO)/logic_mapped.v $(ECO)/rule_tapers.tcl \
  $(ECO)/start_rule_spacing.rpt
	@$(STAMP) $@ $(TOP)/final.odb $(TOP)/final.spef $(ECO)/design_nets.tcl $(ECO)/logic_mapped.v $(ECO)/rule_tapers.tcl \
	  $(ECO)/start_rule_spacing.rpt eco/beam_sat/release_checks.tcl \
	  eco/beam_sat/eco.tcl flow/top/route_eco.tcl flow/common/spares.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_FINISH_VIEWS) $(TOP_TILE_GDS)

$(ECO_VIEWS) &: $(ECO)/eco.stamp
	mkdir -p $(ECO)/logs
	INPUT=$(TOP)/final.odb INPUT_SPEF=$(TOP)/final.spef DESIGN_NETS=$(ECO)/design_nets.tcl RULE_TAPERS=$(ECO)/rule_tapers.tcl \
	  START_SPACING=$(ECO)/start_rule_spacing.rpt \
	  MAPPED=$(ECO)/logic_mapped.v OUTPUT_DIR=$(ECO) OUTPUT_FAILED=$(ECO)/eco.failed.odb \
	  TILE_GDS=$(TOP_TILE_GDS) $(subst REPORTS=$(TOP)/reports,REPORTS=$(ECO)/reports,$(TOP_FINISH_OPENROAD)) \
	  -log $(ECO)/logs/eco.log eco/beam_sat/eco.tcl

# SYNTHESIS OF THE PATCHED RTL
# The top's own synthesis on the patched copy, for sign-off's comparison with the ECO netlist.
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/, $(TOP_RTL_FILES))

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

$(ECO)/synth.stamp: FORCE $(ECO_SRC)/applied $(TOP_TILE_VIEWS)
	@$(STAMP) $@ $(ECO_RTL_FILES) flow/top/sources.mk flow/top/config.mk flow/tile/sources.mk $(TOP_SDC) \
	  $(TOP_TILE_VIEWS)

$(ECO)/1_synth.v: $(ECO)/synth.stamp
	rm -rf $(ECO)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  VERILOG_FILES='$(abspath $(ECO_RTL_FILES))' \
	  TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_LIB_SS=$(abspath $(TOP_TILE_LIB_SS)) synth
	cp $(ECO)/orfs/results/asap7/bf_top/base/1_2_yosys.v $@

# SIGN-OFF OF THE CHANGE AND ITS OWN CHECKS
.PHONY: eco signoff-eco checks-eco
eco: eco-synth eco-route

signoff-eco: eco
	signoff run signoff/bf_top_beam_sat.toml --out $(BUILD)/signoff/bf_top_beam_sat

checks-eco: eco-route eco-source
	$(MAKE) --no-print-directory eco-gds-diff
	$(MAKE) --no-print-directory -j1 checks CHECKS=$(BUILD)/own-checks-eco CHECK_TILE_ODB=$(TILE)/final.odb \
	  CHECK_TOP_ODB=$(ECO)/final.odb FLAT_TOP_NETLIST=$(ECO)/final.v FLAT_TOP_SPEF=$(ECO)/final.spef \
	  CHECK_DESIGN=designs/bf_top_beam_sat.json CHECK_SPARES_USED=$(ECO)/spares_used.txt

# MASKS OF THE CHANGE
# The GDS layers that differ from release 1.2's top, by a layer-by-layer XOR. Only the routing layers and vias
# that the ECO routes on may differ.
ECO_MASKS := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7

.PHONY: eco-gds-diff
eco-gds-diff: $(ECO)/final.gds
	$(MAKE) --no-print-directory gds-diff GDS_BEFORE=$(TOP)/final.gds GDS_AFTER=$(ECO)/final.gds GDS_TOP=bf_top \
	  GDS_DIFF_REPORT=$(ECO)/reports/gds_layer_diff.rpt GDS_EXPECT_LAYERS=$(ECO_MASKS)

# COUPLING BESIDE THE CLOCK RULE
# The clock nets' shapes left below the trunk's double spacing by release 1.2's hold ECO, with each pair's
# coupling capacitance in sign-off's SS extraction against the clock net's total.
.PHONY: rule-net-coupling
rule-net-coupling:
	python3 scripts/rule_net_coupling.py --spacing $(TOP)/reports/6_eco_rule_nets_drc_spacing.rpt \
	  --spef $(BUILD)/signoff/bf_top/parasitics/SS.spef --report $(TOP)/reports/rule_net_coupling.rpt
