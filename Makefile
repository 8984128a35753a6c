# penwortham_pid build

LANES ?= 2
NUM_CORES ?= 8
export LANES NUM_CORES

include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export STAGE_DIR := $(CURDIR)/build/lanes$(LANES)
ORFS_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
SCRIPTS = flow/scripts

.PHONY: all synth floorplan scan pdn place check_floorplan early picture clean FORCE
all: place

# Input fingerprints
# A stage runs again only when the checksum of its inputs changes, so a rewritten
# file with the same content, or a fresh checkout, does not force a rebuild.
define fingerprint
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_SETTINGS = LANES VERILOG_TOP_PARAMS SYNTH_HDL_FRONTEND SYNTH_SLANG_ARGS SYNTH_HIERARCHICAL SYNTH_KEEP_MODULES \
  ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDITIONAL_LIBS DONT_USE_CELLS
FLOORPLAN_SETTINGS = REMOVE_ABC_BUFFERS CORE_UTILIZATION DIE_ASPECT_RATIO CORE_MARGIN MACRO_HALO TABLE_PLACE TABLE_CHANNEL DIE_WIDTH DIE_HEIGHT \
  HIT_CORRIDOR MIN_ROUTING_LAYER MAX_ROUTING_LAYER TIE_SEPARATION ADDITIONAL_LEFS
SCAN_SETTINGS = SCAN_CHAINS
PLACE_SETTINGS = FLOW_MAX_SLEW PLACE_DENSITY SLICE_GAP SLICE_CHUNK SLICE_CHUNK_GAP SETUP_SLACK_MARGIN SCAN_CHAINS

$(STAGE_DIR)/synth.inputs: FORCE
	$(call fingerprint,design.json $(VERILOG_FILES) $(SCRIPTS)/array_names.py,$(SYNTH_SETTINGS))

$(STAGE_DIR)/floorplan.inputs: $(STAGE_DIR)/synth.v FORCE
	$(call fingerprint,$(STAGE_DIR)/synth.v $(SCRIPTS)/corners.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(STAGE_DIR)/scan.inputs: $(STAGE_DIR)/1_floorplan.odb FORCE
	$(call fingerprint,$(STAGE_DIR)/1_floorplan.odb $(SCRIPTS)/corners.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/scan.tcl,$(SCAN_SETTINGS))

$(STAGE_DIR)/pdn.inputs: $(STAGE_DIR)/2_scan.odb FORCE
	$(call fingerprint,$(STAGE_DIR)/2_scan.odb $(SCRIPTS)/pdn.tcl,TABLE_PLACE)

$(STAGE_DIR)/place.inputs: $(STAGE_DIR)/3_pdn.odb FORCE
	$(call fingerprint,$(STAGE_DIR)/3_pdn.odb constraints/func.sdc $(SCRIPTS)/corners.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/slices.tcl $(SCRIPTS)/slice_sizes.tcl $(SCRIPTS)/scan.tcl $(SCRIPTS)/place.tcl,$(PLACE_SETTINGS))

# Synthesis
synth: $(STAGE_DIR)/synth.v
SRAM_CELLS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# Lint with a port-only model of the clock-gate cell, because Verilator cannot
# read the kit's cell models
$(STAGE_DIR)/synth.v: $(STAGE_DIR)/synth.inputs
	@echo "== lint, LANES=$(LANES)"
	printf 'module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);\nendmodule\n' > $(STAGE_DIR)/lint_cells.v
	verilator --lint-only -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-EOFNEWLINE \
	  --top-module $(DESIGN_NAME) -GLANES=$(LANES) $(VERILOG_FILES) $(STAGE_DIR)/lint_cells.v $(SRAM_DIR)/verilog/*.v
	@echo "== synth, LANES=$(LANES)"
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/config.mk clean_synth synth
	@echo "== synth, array register names"
	yosys -q -l $(STAGE_DIR)/arrays.log -p "read_slang -D SYNTHESIS --compat=vcs --ignore-assertions \
	  $(foreach cell,sg13g2_slgcp_1 $(SRAM_CELLS),--blackboxed-module $(cell)) \
	  --top $(DESIGN_NAME) -G LANES=$(LANES) $(VERILOG_FILES) $(STAGE_DIR)/lint_cells.v $(SRAM_DIR)/verilog/*.v; \
	  hierarchy -top $(DESIGN_NAME); proc; flatten; memory_collect; write_json $(STAGE_DIR)/arrays.json"
	python3 $(SCRIPTS)/array_names.py $(STAGE_DIR)/arrays.json $(ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan, scan replacement, power grid, placement
floorplan: $(STAGE_DIR)/1_floorplan.odb
scan: $(STAGE_DIR)/2_scan.odb
pdn: $(STAGE_DIR)/3_pdn.odb
place: $(STAGE_DIR)/4_place.odb

$(STAGE_DIR)/1_floorplan.odb: $(STAGE_DIR)/floorplan.inputs
	@echo "== floorplan"
	$(OPENROAD) -log $(STAGE_DIR)/floorplan.log $(SCRIPTS)/floorplan.tcl

$(STAGE_DIR)/2_scan.odb: $(STAGE_DIR)/scan.inputs
	@echo "== scan"
	$(OPENROAD) -log $(STAGE_DIR)/scan.log $(SCRIPTS)/scan.tcl

$(STAGE_DIR)/3_pdn.odb: $(STAGE_DIR)/pdn.inputs
	@echo "== pdn"
	$(OPENROAD) -log $(STAGE_DIR)/pdn.log $(SCRIPTS)/pdn.tcl

$(STAGE_DIR)/4_place.odb: $(STAGE_DIR)/place.inputs
	@echo "== place"
	FLOW_MAX_SLEW=$(FLOW_MAX_SLEW) $(OPENROAD) -log $(STAGE_DIR)/place.log $(SCRIPTS)/place.tcl

# Checks of the placed design
check_floorplan: $(STAGE_DIR)/4_place.odb
	$(OPENROAD) -log $(STAGE_DIR)/check_floorplan.log $(SCRIPTS)/check_floorplan.tcl

picture: $(STAGE_DIR)/4_place.odb
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(STAGE_DIR)/4_place.shapes $(STAGE_DIR)/placed.png

early: $(STAGE_DIR)/4_place.odb
	signoff run signoff/penwortham_pid.toml --early $(STAGE_DIR)/4_place.odb --out build/signoff_early

clean:
	rm -rf $(STAGE_DIR) $(WORK_HOME)/*/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

FORCE:

# Simulation checks and the stages after placement
include flow/checks.mk
include flow/backend.mk
include flow/signoff.mk

# Continuous integration
.PHONY: ci
ci:
	tests/ci.sh
