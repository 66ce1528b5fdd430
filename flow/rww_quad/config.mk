# rww_quad partition flow settings

export DESIGN_NAME = rww_quad
export DESIGN_NICKNAME = rww_quad
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist
include $(PROJECT_DIR)/flow/common.mk

# Sources and constraints
DESIGN_JSON = $(PROJECT_DIR)/designs/rww_quad.json
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) $(PROJECT_DIR)/flow/scripts/design_files.py $(DESIGN_JSON))
export SDC_FILE = $(PROJECT_DIR)/constraints/rww_quad.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8680

# Keep the write packer a module of its own, so that its cells find band 2
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# Floorplan from the generator
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FLOORPLAN_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/rww_quad/pdn.tcl

# Signals on Metal1 to Metal5, grid on TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Each track is fenced into its band for global placement only.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/band_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/band_release.tcl

# Scan chains: clock root and its chain numbers
export SCAN_DOMAINS = clk 0,1,2,3

# Clock tree and routing, hashed only into their own stages
include $(PROJECT_DIR)/flow/rww_quad/route.mk
