# Lysithea-RWW build

include flow/flow.mk

# Layout pictures for the run records and the README
# The pictures in runs/images are written by this target from the placed databases.
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: images
images: $(TOP_RESULTS)/3_place.odb $(QUAD_VIEWS)/rww_quad.lef $(QUAD_RESULTS)/3_place.odb
	@mkdir -p $(BUILD_DIR)/images
	echo "read_db $(QUAD_RESULTS)/3_place.odb; write_def $(BUILD_DIR)/images/rww_quad_placed.def; exit" \
	    > $(BUILD_DIR)/images/write_quad_def.tcl
	openroad -no_splash -exit $(BUILD_DIR)/images/write_quad_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py runs/images/rww_quad_placed.png \
	    $(BUILD_DIR)/images/rww_quad_placed.def $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
	    $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
	echo "read_db $(TOP_RESULTS)/3_place.odb; write_def $(BUILD_DIR)/images/lysithea_rww_placed.def; exit" \
	    > $(BUILD_DIR)/images/write_def.tcl
	openroad -no_splash -exit $(BUILD_DIR)/images/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py runs/images/lysithea_rww_placed.png \
	    $(BUILD_DIR)/images/lysithea_rww_placed.def $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
	    $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    $(QUAD_VIEWS)/rww_quad.lef
