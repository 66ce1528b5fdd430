# Lysithea-RWW build

include flow/flow.mk

# Layout pictures for the run records and the README
# The top's picture draws the partition's cells from the partition's own final
# DEF inside each instance, so the two DEFs must agree on the partition's size.
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
IMAGE_LEFS := --lef $(KIT_LEF)/sg13g2_stdcell.lef \
    --lef $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
    --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
IMAGE_CAPTION = commit $(shell git -C $(PROJECT_DIR) describe --always --dirty)

.PHONY: images
images: $(QUAD_RESULTS)/6_filled.gds $(TOP_RESULTS)/6_filled.gds
	$(PYTHON_EXE) scripts/layout_image.py $(QUAD_RESULTS)/6_final.def $(IMAGE_LEFS) \
	    --width 560 --caption "$(IMAGE_CAPTION)" --out runs/images/rww_quad_routed.png
	$(PYTHON_EXE) scripts/layout_image.py $(TOP_RESULTS)/6_final.def $(IMAGE_LEFS) \
	    --lef $(QUAD_VIEWS)/rww_quad.lef --partition $(QUAD_RESULTS)/6_final.def \
	    --width 1200 --caption "$(IMAGE_CAPTION)" --out runs/images/lysithea_rww_routed.png

# Sign-off of both levels
# Every stage runs at one thread count, so that a rebuild repeats the layout.
SIGNOFF_THREADS ?= 8
QUAD_SIGNOFF_OUT := $(BUILD_DIR)/signoff/rww_quad
TOP_SIGNOFF_OUT := $(BUILD_DIR)/signoff/lysithea_rww

.PHONY: signoff measure clock-tables layout-checks
signoff:
	$(MAKE) NUM_CORES=$(SIGNOFF_THREADS) quad-final
	signoff run signoff/rww_quad.toml -j $(SIGNOFF_THREADS)
	$(MAKE) NUM_CORES=$(SIGNOFF_THREADS) top-final
	signoff run signoff/lysithea_rww.toml -j $(SIGNOFF_THREADS)
	$(MAKE) measure

# The project's own measurements of the final layouts
measure: clock-tables layout-checks antenna-strict flat-timing scan-sim switch-sim-netlist

clock-tables:
	@mkdir -p $(BUILD_DIR)/clock_table
	$(PYTHON) scripts/clock_table.py rww_quad $(QUAD_RESULTS)/6_final.odb \
	    $(QUAD_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(QUAD_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	    > $(BUILD_DIR)/clock_table/rww_quad.log
	$(PYTHON) scripts/clock_table.py lysithea_rww $(TOP_RESULTS)/6_final.odb \
	    $(TOP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(TOP_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	    > $(BUILD_DIR)/clock_table/lysithea_rww.log

# The stricter antenna deck on each level's filled GDS, the top with the
# partitions merged (scripts/check_antenna_strict.sh)
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict antenna-strict-quad antenna-strict-top
antenna-strict: antenna-strict-quad antenna-strict-top
antenna-strict-quad:
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/check_antenna_strict.sh $(QUAD_RESULTS)/6_filled.gds rww_quad \
	    $(BUILD_DIR)/antenna_strict/rww_quad $(QUAD_RESULTS)/6_final.def
antenna-strict-top:
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/check_antenna_strict.sh $(TOP_RESULTS)/6_filled.gds lysithea_rww \
	    $(BUILD_DIR)/antenna_strict/lysithea_rww $(TOP_RESULTS)/6_final.def $(QUAD_RESULTS)/6_final.def

layout-checks:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(QUAD_RESULTS)/6_filled.gds rww_quad
	$(PYTHON_EXE) scripts/check_topmetal2.py $(TOP_RESULTS)/6_filled.gds lysithea_rww \
	    --keep-out $(TOP_WORK)/floorplan/outline.json
	$(ORFS_QUAD) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	    CHECK_DATABASE=$(QUAD_RESULTS)/6_final.odb CHECK_OUTLINE=$(QUAD_WORK)/floorplan/outline.json
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	    CHECK_DATABASE=$(TOP_RESULTS)/6_final.odb CHECK_OUTLINE=$(TOP_WORK)/floorplan/outline.json

include flow/handoff.mk
include flow/power.mk
