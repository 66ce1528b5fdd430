# Lysithea-RWW top flow settings

export DESIGN_NAME = lysithea_rww
export DESIGN_NICKNAME = lysithea_rww
# The track SRAM's views serve the track SRAM wrapper, which is read with the
# shared RTL.
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Partition abstract
QUAD_VIEWS ?= $(WORK_HOME)/../rww_quad/abstract
BLOCK_SLOW_VIEWS = $(QUAD_VIEWS)/rww_quad_slow.lib
BLOCK_FAST_VIEWS = $(QUAD_VIEWS)/rww_quad_fast.lib
BLOCK_TYP_VIEWS = $(QUAD_VIEWS)/rww_quad_typ.lib
export ADDITIONAL_LEFS = $(QUAD_VIEWS)/rww_quad.lef
QUAD_GDS ?= $(WORK_HOME)/../rww_quad/results/ihp-sg13g2/rww_quad/base/6_final.gds
include $(PROJECT_DIR)/flow/common.mk

# Merge the routed partition into the top's GDS
export ADDITIONAL_GDS += $(QUAD_GDS)

# Sources and constraints
# The partition's module is read from its Liberty view as a black box.
DESIGN_JSON = $(PROJECT_DIR)/designs/lysithea_rww.json
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) $(PROJECT_DIR)/flow/scripts/design_files.py $(DESIGN_JSON) --drop rtl/quad)
export SDC_FILE = $(PROJECT_DIR)/constraints/lysithea_rww.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8680

# Floorplan from the generator
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export FLOORPLAN_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/lysithea_rww/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/partition_bridges.tcl

# Rate mux flops stay out of the chains
export SCAN_EXCLUDED = u_rate_mux/*

# Signals up to TopMetal1, nothing on TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.55

# Scan chains: clock root and its chain numbers
export SCAN_DOMAINS = u_chan_test_mux/u_mux/u_cell/X 16,17 u_hclk_test_mux/u_mux/u_cell/X 18,19
include $(PROJECT_DIR)/flow/lysithea_rww/route.mk
