# penwortham_pid synthesis settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = penwortham_pid
export PLATFORM = ihp-sg13g2
export LANES ?= 2
export FLOW_VARIANT = lanes$(LANES)
export WORK_HOME = $(PROJECT_ROOT)/build/orfs

# Read the file list from design.json so that every tool sees the same sources
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PROJECT_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Corners
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang

# Unpacked arrays become registers, not memories
# With implicit memories, Yosys merged the elements of small arrays (the loader's
# per-lane last_start, the lane's delta) into wide words and named their
# registers after those, last_start[0][9] for lane 1's bit 0, and sign-off's rtl
# check paired 748 registers wrongly. Without them each array is one vector, and
# flow/scripts/array_names.py names each of its registers after its element.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HIERARCHICAL = 0

# Keep each lane as a module so that its registers keep the names the slice plan
# uses. slang names a parameterised module after its instance path.
LANE_INDICES := $(shell seq 0 $$(($(LANES) - 1)))
export SYNTH_KEEP_MODULES = $(foreach lane,$(LANE_INDICES),pid_lane$$penwortham_pid.g_lane[$(lane)].u_lane)
# ABC's target, the grade's clk period. The area script below maps without
# regard to it: 8,000, 6,000 and 4,500 ps gave the same netlist
# (runs/grade125-trials.rst), with carry chains in the saturating adders.
export ABC_CLOCK_PERIOD_IN_PS ?= 8000

# Slew limit of the repairs at placement, the tree and global route
# (constraints/func.sdc), in ns. The ECO stage, the final reports and the views
# keep the Liberty's limits, as sign-off does, so it is passed to those three
# stages alone.
FLOW_MAX_SLEW ?= 0.75

# The speed script leaves slow logic on this kit, and the area script maps for delay
export ABC_AREA = 1

# ABC leaves its buffers in the netlist. The floorplan stage removes them before
# the die is sized, and the cell counts leave them out.
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export CORE_UTILIZATION = 53
export DIE_ASPECT_RATIO = 1.5

# Outline frozen at RTL freeze, sized for 53% starting utilization
export DIE_WIDTH = 2090.88
export DIE_HEIGHT = 1393.92
export CORE_MARGIN = 17.5
export MACRO_HALO = 20
export HIT_CORRIDOR = 110

# Channel between the track table and the west edge, for wires between the halves
export TABLE_CHANNEL = 120

# Where the track table lies: west (upright on the west edge, pins east) or band
# (south of the corridor, pins up, TABLE_CHANNEL from the west edge)
export TABLE_PLACE ?= west
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TIE_SEPARATION = 5

# Placement
export PLACE_DENSITY = 0.62

# Six rows of logic between the tiers of a slice
export SLICE_GAP = 22.68

# Two rows of logic after every six registers of a deep tier
export SLICE_CHUNK = 6
export SLICE_CHUNK_GAP = 2
export SETUP_SLACK_MARGIN = 0.0

# Scan
export SCAN_CHAINS = 8
