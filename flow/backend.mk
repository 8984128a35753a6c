# Clock tree, routing, ECO, fill and hand-off views

# Placed database
# Set PLACED_DB to start the later stages from another placement.
export PLACED_DB ?= $(STAGE_DIR)/4_place.odb

# Hold margin of every repair after the tree
# Extraction and the router add delay that the estimates miss, so hold is
# repaired 50 ps past zero.
export HOLD_SLACK_MARGIN ?= 0.05

# Sign-off's extraction for the ECO stage: the parasitics folder of a sign-off run
# on the same routed database. Empty: the route stage's extraction.
export SIGNOFF_PARASITICS ?=

# Shift mode's constraints, for its hold repair
export SHIFT_SDC_FILE = $(CURDIR)/constraints/shift.sdc
SIGNOFF_SPEF = $(wildcard $(SIGNOFF_PARASITICS)/*.spef)
VIEWS_DIR = $(STAGE_DIR)/views

CTS_SETTINGS = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN DONT_USE_CELLS SLOW_LIB_FILES FAST_LIB_FILES
ROUTE_SETTINGS = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  HIT_CORRIDOR RCX_RULES
ECO_SETTINGS = SIGNOFF_PARASITICS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN DONT_USE_CELLS RCX_RULES
FINAL_SETTINGS = FILL_CELLS GDS_FILES ADDITIONAL_LEFS KLAYOUT_TECH_FILE RCX_RULES
VIEWS_SETTINGS = SLOW_LIB_FILES FAST_LIB_FILES

.PHONY: cts route eco final views power-sources routed-picture unit-picture

$(STAGE_DIR)/cts.inputs: $(PLACED_DB) FORCE
	$(call fingerprint,$(PLACED_DB) constraints/func.sdc constraints/shift.sdc $(SCRIPTS)/corners.tcl $(SCRIPTS)/wire_rc.tcl \
	  $(SCRIPTS)/cts.tcl $(SCRIPTS)/join_slices.tcl $(SCRIPTS)/hold_shift.tcl,$(CTS_SETTINGS))

$(STAGE_DIR)/route.inputs: $(STAGE_DIR)/5_cts.odb FORCE
	$(call fingerprint,$(STAGE_DIR)/5_cts.odb constraints/func.sdc $(SCRIPTS)/corners.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/route.tcl,$(ROUTE_SETTINGS))

$(STAGE_DIR)/eco.inputs: $(STAGE_DIR)/6_route.odb FORCE
	$(call fingerprint,$(STAGE_DIR)/6_route.odb $(STAGE_DIR)/6_route.spef $(SIGNOFF_SPEF) constraints/func.sdc \
	  constraints/shift.sdc $(SCRIPTS)/corners.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/eco.tcl,$(ECO_SETTINGS))

$(STAGE_DIR)/final.inputs: $(STAGE_DIR)/7_eco.odb FORCE
	$(call fingerprint,$(STAGE_DIR)/7_eco.odb constraints/func.sdc $(SCRIPTS)/corners.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/final.tcl,$(FINAL_SETTINGS))

$(STAGE_DIR)/views.inputs: $(STAGE_DIR)/8_final.odb FORCE
	$(call fingerprint,$(STAGE_DIR)/8_final.odb $(STAGE_DIR)/8_final.spef constraints/func.sdc $(SCRIPTS)/views.tcl,$(VIEWS_SETTINGS))

# Clock tree and timing repair
# Hold is repaired against func mode's constraints with the tree, and then
# against shift mode's in a second session.
cts: $(STAGE_DIR)/5_cts.odb

$(STAGE_DIR)/5_cts.odb: $(STAGE_DIR)/cts.inputs
	@echo "== cts"
	$(OPENROAD) -log $(STAGE_DIR)/cts.log $(SCRIPTS)/cts.tcl
	@echo "== cts, shift-mode hold"
	HOLD_IN_DB=$(STAGE_DIR)/5_cts_func.odb HOLD_OUT_DB=$@ \
	  $(OPENROAD) -log $(STAGE_DIR)/cts_shift.log $(SCRIPTS)/hold_shift.tcl

# Global route, antennas and detailed route
route: $(STAGE_DIR)/6_route.odb

$(STAGE_DIR)/6_route.odb $(STAGE_DIR)/6_route.spef &: $(STAGE_DIR)/route.inputs
	@echo "== route"
	$(OPENROAD) -log $(STAGE_DIR)/route.log $(SCRIPTS)/route.tcl

# Timing ECO on the routed database
# The first round repairs against func mode's constraints and the second against
# shift mode's, each in a session of its own. A round with nothing to repair
# keeps its input.
eco: $(STAGE_DIR)/7_eco.odb

$(STAGE_DIR)/7_eco.odb $(STAGE_DIR)/7_eco.spef &: $(STAGE_DIR)/eco.inputs
	@echo "== eco, func mode"
	ECO_IN=$(STAGE_DIR)/6_route ECO_OUT=$(STAGE_DIR)/7_eco_func ECO_SDC=$(SDC_FILE) ECO_PARASITICS=$(SIGNOFF_PARASITICS) \
	  $(OPENROAD) -log $(STAGE_DIR)/eco.log $(SCRIPTS)/eco.tcl
	@echo "== eco, shift mode"
	ECO_IN=$(STAGE_DIR)/7_eco_func ECO_OUT=$(STAGE_DIR)/7_eco ECO_SDC=$(SHIFT_SDC_FILE) ECO_PARASITICS= \
	  $(OPENROAD) -log $(STAGE_DIR)/eco_shift.log $(SCRIPTS)/eco.tcl

# Fill, database, DEF, netlist, GDS and SPEF
final: $(STAGE_DIR)/8_final.gds

$(STAGE_DIR)/8_final.odb $(STAGE_DIR)/8_final.def $(STAGE_DIR)/8_final.v $(STAGE_DIR)/8_final.gds \
  $(STAGE_DIR)/8_final.spef &: $(STAGE_DIR)/final.inputs
	@echo "== final"
	$(OPENROAD) -log $(STAGE_DIR)/final.log $(SCRIPTS)/final.tcl

# Hand-off views, one session a corner
views: $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib

$(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).sdc &: \
  $(STAGE_DIR)/views.inputs
	@echo "== views, slow"
	VIEW_CORNER=slow $(OPENROAD) -log $(STAGE_DIR)/views_slow.log $(SCRIPTS)/views.tcl

$(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib: $(STAGE_DIR)/views.inputs
	@echo "== views, fast"
	VIEW_CORNER=fast $(OPENROAD) -log $(STAGE_DIR)/views_fast.log $(SCRIPTS)/views.tcl

# Supply feed points for sign-off's drop analysis
CHIP_STRAP_PITCH ?= 100
power-sources: $(STAGE_DIR)/3_pdn.odb
	CHIP_STRAP_PITCH=$(CHIP_STRAP_PITCH) POWER_SOURCES=signoff/penwortham_pid.power.toml \
	  $(OPENROAD) -log $(STAGE_DIR)/power_sources.log $(SCRIPTS)/power_sources.tcl

# Picture of the routed layout
routed-picture: $(STAGE_DIR)/8_final.gds
	$(PYTHON_EXE) $(SCRIPTS)/routed_picture.py $(STAGE_DIR)/8_final.gds $(STAGE_DIR)/routed.png

# Floorplan picture with the cells coloured by unit
unit-picture: $(STAGE_DIR)/8_final.def
	$(PYTHON_EXE) $(SCRIPTS)/unit_picture.py $(STAGE_DIR)/8_final.def $(STAGE_DIR)/units.png
