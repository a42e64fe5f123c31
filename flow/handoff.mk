# HAND-OFF VIEWS
# GDS, abstract, Liberty and SPEF per corner, netlist and the SDC of each mode of both levels, one folder each.
# ASAP7 has one set of extraction rules, so the SPEF of every corner is the flow's final.spef.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := bf_tile bf_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

# Run names for the SDC headers, for example HANDOFF_TILE_RUN=tile-r2; without them the headers name the databases.
HANDOFF_TILE_RUN ?=
HANDOFF_TOP_RUN ?=

HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level).$(mode).sdc))

.PHONY: views check-handoff
views: tile-finish tile-abstract top-finish $(TOP)/bf_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/bf_top_$(corner).lib) \
  $(HANDOFF_SDCS)
	for level in $(HANDOFF_LEVELS); do \
	  dir=$(BUILD)/$$level; out=$(HANDOFF)/$$level; \
	  find $$out -maxdepth 1 -type f $(foreach mode,$(HANDOFF_MODES),! -name $$level.$(mode).sdc) -delete || exit 1; \
	  cp $$dir/final.gds $$out/$$level.gds || exit 1; \
	  cp $$dir/final.v $$out/$$level.v || exit 1; \
	  cp $$dir/$$level.lef $$out/ || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$dir/$${level}_$$corner.lib $$out/ || exit 1; \
	    cp $$dir/final.spef $$out/$${level}_$$corner.spef || exit 1; \
	  done; \
	done
	ls -l $(HANDOFF)/*

# CLOCK GATE VIEWS
# The kit's SEQ libraries without the condition on the clock gates' CLK to GCLK arc. With that condition and
# scan_en held at 1, the timer disables the unconditional arc beside it, and no rising clock edge reaches a
# gated register in shift.
ICG_VIEW_DIR := $(BUILD)/icg_views
ICG_VIEWS := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,$(ICG_VIEW_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: icg-views
icg-views: $(ICG_VIEWS)
$(ICG_VIEW_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed -z 's/\(timing_type : combinational_fall;\n *\)when : "(ENA) + (!ENA \* SE)";/\1/g' $< > $@.part
	! grep -A1 'timing_type : combinational_fall;' $@.part | grep -q 'when : "(ENA)'
	mv $@.part $@

# HAND-OFF CONSTRAINTS
# The sign-off SDC with its port budgets written against the reference register arrivals of the final tree,
# which one openroad session a corner measures afresh on the final database.
HANDOFF_ARRIVALS = $(foreach corner,SS TT FF,ARRIVAL_$(corner)=$(BUILD)/$(1)/handoff_$(2)_$(corner).arrival)

HANDOFF_MEASURES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,\
  $(BUILD)/$(level)/handoff_$(mode)_$(corner))))
.SECONDARY: $(HANDOFF_MEASURES:=.stamp) $(HANDOFF_MEASURES:=.arrival)

$(TILE)/handoff_%.stamp: FORCE $(TILE)/final.odb $(TILE)/final.spef $(ICG_VIEWS)
	@$(STAMP) $@ constraints/bf_tile.$(firstword $(subst _, ,$*)).sdc $(TILE)/final.odb $(TILE)/final.spef \
	  scripts/handoff_sdc.tcl $(TILE_COMMON) $(ICG_VIEWS)

$(TOP)/handoff_%.stamp: FORCE $(TOP)/final.odb $(TOP)/final.spef $(ICG_VIEWS)
	@$(STAMP) $@ constraints/bf_top.$(firstword $(subst _, ,$*)).sdc $(TOP)/final.odb $(TOP)/final.spef \
	  scripts/handoff_sdc.tcl $(TILE_COMMON) $(ICG_VIEWS) $(foreach corner,ss tt ff,$(TILE)/bf_tile_$(corner).lib)

# The stem is MODE_CORNER, for example func_SS.
$(BUILD)/%.arrival: $(BUILD)/%.stamp
	LEVEL=$(*D) MODE=$(firstword $(subst _, ,$(*F:handoff_%=%))) CORNER=$(lastword $(subst _, ,$*)) \
	  SDC=constraints/$(*D).$(firstword $(subst _, ,$(*F:handoff_%=%))).sdc ODB=$(BUILD)/$(*D)/final.odb \
	  SPEF=$(BUILD)/$(*D)/final.spef ICG_VIEWS=$(ICG_VIEW_DIR) OUTPUT=$@ \
	  TILE_LIB_SS=$(TILE)/bf_tile_ss.lib TILE_LIB_TT=$(TILE)/bf_tile_tt.lib TILE_LIB_FF=$(TILE)/bf_tile_ff.lib \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(BUILD)/$(*D)/logs/9_$(*F).log scripts/handoff_sdc.tcl

$(HANDOFF)/bf_tile/bf_tile.%.sdc: constraints/bf_tile.%.sdc scripts/handoff_sdc.tcl \
  $(foreach corner,SS TT FF,$(TILE)/handoff_%_$(corner).arrival)
	LEVEL=bf_tile MODE=$* SDC=$< ODB=$(TILE)/final.odb RUN=$(HANDOFF_TILE_RUN) OUTPUT=$@ \
	  $(call HANDOFF_ARRIVALS,bf_tile,$*) tclsh scripts/handoff_sdc.tcl

$(HANDOFF)/bf_top/bf_top.%.sdc: constraints/bf_top.%.sdc scripts/handoff_sdc.tcl \
  $(foreach corner,SS TT FF,$(TOP)/handoff_%_$(corner).arrival)
	LEVEL=bf_top MODE=$* SDC=$< ODB=$(TOP)/final.odb RUN=$(HANDOFF_TOP_RUN) OUTPUT=$@ \
	  $(call HANDOFF_ARRIVALS,bf_top,$*) tclsh scripts/handoff_sdc.tcl

# HAND-OFF CONSTRAINTS CHECK
# A clean sta session for each level, mode and corner reads the hand-off netlist, SPEF and SDC with the kit's
# cells and RAM views, and the top the tile's hand-off Liberty view. Every session runs even when one fails.
HANDOFF_CHECKED ?= $(HANDOFF)
HANDOFF_CHECK_REPORT ?= $(BUILD)/own-checks/handoff
HANDOFF_CHECK_CORNERS ?= SS FF

check-handoff: $(ICG_VIEWS)
	@status=$(if $(strip $(HANDOFF_CHECK_CORNERS)),0,1); \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CHECK_CORNERS); do \
	  HANDOFF=$(HANDOFF_CHECKED) ICG_VIEWS=$(ICG_VIEW_DIR) LEVEL=$$level MODE=$$mode CORNER=$$corner REPORT=$(HANDOFF_CHECK_REPORT) \
	    timeout 600 sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl || status=1; \
	done; done; done; \
	[ $$status = 0 ] || { echo "FAIL  check-handoff did not pass"; exit 1; }
