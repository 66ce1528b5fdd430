# Physical flow of both levels

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 8
BUILD_DIR := $(PROJECT_DIR)/build

QUAD_WORK := $(BUILD_DIR)/rww_quad
QUAD_RESULTS := $(QUAD_WORK)/results/ihp-sg13g2/rww_quad/base
QUAD_REPORTS := $(QUAD_WORK)/reports/ihp-sg13g2/rww_quad/base
QUAD_VIEWS := $(QUAD_WORK)/abstract
TOP_WORK := $(BUILD_DIR)/lysithea_rww
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/lysithea_rww/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/lysithea_rww/base

QUAD_RTL ?= $(shell $(PYTHON) $(PROJECT_DIR)/flow/scripts/design_files.py $(PROJECT_DIR)/designs/rww_quad.json)
# The top reads the partition as a black box from its Liberty view, so the
# partition's own RTL stays out of the top's synthesis.
TOP_RTL ?= $(shell $(PYTHON) $(PROJECT_DIR)/flow/scripts/design_files.py $(PROJECT_DIR)/designs/lysithea_rww.json \
    --drop rtl/quad)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(NUM_CORES)
ORFS_QUAD = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/rww_quad/config.mk WORK_HOME=$(QUAD_WORK) \
    VERILOG_FILES="$(QUAD_RTL)"
# The top merges the partition's filled GDS into its own
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/lysithea_rww/config.mk WORK_HOME=$(TOP_WORK) \
    VERILOG_FILES="$(TOP_RTL)" QUAD_VIEWS=$(QUAD_VIEWS) QUAD_GDS=$(QUAD_RESULTS)/6_filled.gds

# Floorplan steps
# The floorplan script places every macro, so the macro placer's step is a
# copy. The placer would otherwise reject the fixed SRAMs' halos (MPL-0065).
define floorplan
	$(1) do-2_1_floorplan
	cp $(2)/2_1_floorplan.odb $(2)/2_2_floorplan_macro.odb
	$(1) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
endef

# Settings of the ECO stage of each level
include $(PROJECT_DIR)/flow/rww_quad/eco.mk $(PROJECT_DIR)/flow/lysithea_rww/eco.mk

# Stage inputs, hashed by content
FLOW_COMMON := $(PROJECT_DIR)/flow/common.mk $(wildcard $(PROJECT_DIR)/flow/platform/*.tcl)
SYNTH_INPUTS := $(FLOW_COMMON) $(PROJECT_DIR)/flow/scripts/synth.tcl
FLOORPLAN_INPUTS := $(FLOW_COMMON) $(addprefix $(PROJECT_DIR)/floorplan/,views.py netlist.py rww_quad.py) \
    $(PROJECT_DIR)/flow/scripts/floorplan.tcl \
    $(PROJECT_DIR)/flow/scripts/tapcell.tcl
PLACE_INPUTS := $(FLOW_COMMON) $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl $(PROJECT_DIR)/flow/scripts/detail_place.tcl
QUAD_INPUTS := $(PROJECT_DIR)/flow/rww_quad/config.mk $(PROJECT_DIR)/constraints/rww_quad.sdc
TOP_INPUTS := $(PROJECT_DIR)/flow/lysithea_rww/config.mk $(PROJECT_DIR)/constraints/lysithea_rww.sdc

# Write a stamp whose date moves only when the hash of its inputs changes
define stamp
	@mkdir -p $(dir $(1))
	@for file in $(sort $(2)); do echo "$$file"; cat "$$file"; done | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1)) changed"; fi
endef

.PHONY: FORCE quad-synth quad-floorplan quad-place quad-cts quad-grt quad-route quad-final quad-abstract \
    top-synth top-floorplan top-place top-cts top-grt top-route top-final quad-report top-report check-floorplan check-flow early-quad early-top
FORCE:

$(QUAD_WORK)/stamps/%: FORCE
	$(call stamp,$@,$(QUAD_INPUTS) $(QUAD_STAMP_$*))
QUAD_STAMP_synth = $(SYNTH_INPUTS) $(QUAD_RTL)
QUAD_STAMP_floorplan = $(FLOORPLAN_INPUTS) $(PROJECT_DIR)/flow/rww_quad/pdn.tcl
QUAD_STAMP_place = $(PLACE_INPUTS) $(addprefix $(PROJECT_DIR)/flow/scripts/,band_regions.tcl band_release.tcl)
QUAD_STAMP_abstract = $(PROJECT_DIR)/flow/scripts/write_abstract.tcl
QUAD_BACKEND = $(FLOW_COMMON) $(PROJECT_DIR)/flow/rww_quad/route.mk
QUAD_STAMP_cts = $(QUAD_BACKEND) $(addprefix $(PROJECT_DIR)/flow/scripts/,clock_spine.tcl post_cts.tcl clock_split.tcl clock_balance.tcl \
    corner_rc.tcl)
QUAD_STAMP_grt = $(QUAD_BACKEND) $(PROJECT_DIR)/flow/rww_quad/pre_grt.tcl \
    $(addprefix $(PROJECT_DIR)/flow/scripts/,pin_diodes.tcl gate_diodes.tcl strip_routing.tcl route_balance.tcl clock_balance.tcl \
    corner_rc.tcl)
QUAD_STAMP_route = $(QUAD_BACKEND) $(addprefix $(PROJECT_DIR)/flow/scripts/,antenna_margin.tcl)
QUAD_STAMP_eco = $(QUAD_BACKEND) $(PROJECT_DIR)/flow/rww_quad/eco.mk \
    $(addprefix $(PROJECT_DIR)/flow/scripts/,eco.tcl gate_diodes.tcl spef_opens.py corner_rc.tcl)
QUAD_STAMP_final = $(QUAD_BACKEND) $(addprefix $(PROJECT_DIR)/flow/scripts/,pre_final.tcl held_supplies.tcl port_nets.tcl halo_fill.tcl gate_diodes.tcl)
QUAD_STAMP_fill = $(addprefix $(PROJECT_DIR)/flow/scripts/,fill.py fill_keepout.tcl)

$(TOP_WORK)/stamps/%: FORCE
	$(call stamp,$@,$(TOP_INPUTS) $(TOP_STAMP_$*))
TOP_STAMP_synth = $(SYNTH_INPUTS) $(TOP_RTL)
TOP_STAMP_floorplan = $(FLOORPLAN_INPUTS) $(PROJECT_DIR)/floorplan/lysithea_rww.py $(PROJECT_DIR)/flow/lysithea_rww/pdn.tcl \
    $(PROJECT_DIR)/flow/scripts/partition_bridges.tcl
TOP_STAMP_place = $(PLACE_INPUTS)
TOP_BACKEND = $(FLOW_COMMON) $(PROJECT_DIR)/flow/lysithea_rww/route.mk
TOP_STAMP_cts = $(TOP_BACKEND) $(addprefix $(PROJECT_DIR)/flow/scripts/,top_clock.tcl top_post_cts.tcl top_balance.tcl \
    clock_split.tcl clock_balance.tcl corner_rc.tcl) $(PROJECT_DIR)/flow/lysithea_rww/top_rc.tcl
TOP_STAMP_grt = $(TOP_BACKEND) $(addprefix $(PROJECT_DIR)/flow/lysithea_rww/,pre_grt.tcl post_grt.tcl top_rc.tcl) \
    $(addprefix $(PROJECT_DIR)/flow/scripts/,gate_diodes.tcl block_pin_diodes.tcl pin_diodes.tcl route_balance.tcl clock_balance.tcl \
    top_balance.tcl corner_rc.tcl)
TOP_STAMP_route = $(TOP_BACKEND) $(PROJECT_DIR)/flow/scripts/antenna_margin.tcl
TOP_STAMP_eco = $(TOP_BACKEND) $(addprefix $(PROJECT_DIR)/flow/lysithea_rww/,eco.mk top_rc.tcl) \
    $(addprefix $(PROJECT_DIR)/flow/scripts/,eco.tcl eco_chip_hold.tcl gate_diodes.tcl spef_opens.py corner_rc.tcl) \
    $(QUAD_VIEWS)/rww_quad_latency_signoff_fast.txt $(QUAD_VIEWS)/rww_quad_registers.txt
TOP_STAMP_final = $(TOP_BACKEND) $(addprefix $(PROJECT_DIR)/flow/scripts/,pre_final.tcl held_supplies.tcl port_nets.tcl halo_fill.tcl gate_diodes.tcl)
TOP_STAMP_fill = $(addprefix $(PROJECT_DIR)/flow/scripts/,fill.py fill_keepout.tcl)

# Partition
quad-synth: $(QUAD_RESULTS)/1_synth.odb
quad-floorplan: $(QUAD_RESULTS)/2_floorplan.odb
quad-place: $(QUAD_RESULTS)/3_place.odb
quad-abstract: $(QUAD_VIEWS)/rww_quad.lef

$(QUAD_RESULTS)/1_synth.odb: $(QUAD_WORK)/stamps/synth
	$(ORFS_QUAD) do-yosys-canonicalize do-yosys do-1_synth

$(QUAD_RESULTS)/2_floorplan.odb: $(QUAD_RESULTS)/1_synth.odb $(QUAD_WORK)/stamps/floorplan
	$(PYTHON) $(PROJECT_DIR)/floorplan/rww_quad.py --stat $(QUAD_REPORTS)/synth_stat.txt \
	    --netlist $(QUAD_RESULTS)/1_2_yosys.v --out $(QUAD_WORK)/floorplan
	$(call floorplan,$(ORFS_QUAD),$(QUAD_RESULTS))

$(QUAD_RESULTS)/3_place.odb: $(QUAD_RESULTS)/2_floorplan.odb $(QUAD_WORK)/stamps/place
	$(ORFS_QUAD) do-place

# Clock tree, routing and GDS of the partition
quad-cts: $(QUAD_RESULTS)/4_cts.odb
quad-grt: $(QUAD_RESULTS)/5_1_grt.odb
quad-route: $(QUAD_RESULTS)/5_route.odb
quad-final: $(QUAD_RESULTS)/6_filled.gds

$(QUAD_RESULTS)/4_cts.odb: $(QUAD_RESULTS)/3_place.odb $(QUAD_WORK)/stamps/cts
	$(ORFS_QUAD) do-cts

$(QUAD_RESULTS)/5_1_grt.odb: $(QUAD_RESULTS)/4_cts.odb $(QUAD_WORK)/stamps/grt
	$(ORFS_QUAD) do-5_1_grt

$(QUAD_RESULTS)/5_3_fillcell.odb: $(QUAD_RESULTS)/5_1_grt.odb $(QUAD_WORK)/stamps/route
	$(ORFS_QUAD) do-5_2_route do-5_3_fillcell

# The ECO stage on the routed database (flow/scripts/eco.tcl) writes the
# routed database that the final step reads
$(QUAD_RESULTS)/5_route.odb: $(QUAD_RESULTS)/5_3_fillcell.odb $(QUAD_WORK)/stamps/eco
	$(ORFS_QUAD) $(QUAD_ECO_ARGS) ECO_INPUT=$(QUAD_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(QUAD_RESULTS)/5_route.odb \
	    ECO_REPORT=$(QUAD_REPORTS)/5_4_eco.txt ECO_RC_SCRIPT=$(PROJECT_DIR)/flow/scripts/corner_rc.tcl \
	    run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS_QUAD) do-5_route.sdc

$(QUAD_RESULTS)/6_final.gds: $(QUAD_RESULTS)/5_route.odb $(QUAD_WORK)/stamps/final
	$(ORFS_QUAD) PRE_FINAL_REPORT_TCL=$(PROJECT_DIR)/flow/scripts/pre_final.tcl do-finish do-gds

# Add the density filler to the GDS
# The filler floats and stays in the GDS. Extraction takes it from the
# rectangle list (scripts/fill_parasitics.tcl, the hand-off's SPEF). It
# keeps clear of the clock nets and of the nets on setup paths within
# FILL_KEEP_SLACK, since grounded filler everywhere cost the partition's
# worst path 0.24 ns.
FILL_KEEP_SLACK ?= 0.3
$(QUAD_RESULTS)/6_fill_keep.txt: $(QUAD_RESULTS)/6_final.gds $(QUAD_WORK)/stamps/fill
	$(ORFS_QUAD) KEEPOUT_DATABASE=$(QUAD_RESULTS)/6_final.odb KEEPOUT_SPEF=$(QUAD_RESULTS)/6_final.spef \
	    KEEPOUT_SLACK=$(FILL_KEEP_SLACK) KEEPOUT_OUT=$@ run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/fill_keepout.tcl \
	    RUN_LOG_NAME_STEM=6_fill_keepout

$(QUAD_RESULTS)/6_filled.gds: $(QUAD_RESULTS)/6_fill_keep.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/scripts/fill.py $(QUAD_RESULTS)/6_final.gds --top rww_quad \
	    --outline $(QUAD_WORK)/floorplan/outline.json --macro-cells RM_IHPSG13_2P_512x32_c2_bm_bist \
	    --keep-nets $< --def $(QUAD_RESULTS)/6_final.def \
	    --out $@.part --report $(QUAD_REPORTS)/6_fill.json --rectangles $(QUAD_RESULTS)/6_fill.txt
	mv $@.part $@

# Timing views are written one corner a session, since a session with
# several corners gives every view the slow clock to output
QUAD_ABSTRACT_SOURCE ?= $(QUAD_RESULTS)/6_final.odb
QUAD_ABSTRACT_SPEF ?= $(QUAD_RESULTS)/6_final.spef
QUAD_ABSTRACT_TREE ?= 1
# Views of the final database take its GDS among their prerequisites too:
# the database has no recipe of its own, so make would not see it renewed in
# the same run. Views of an earlier database (CI's placed views) do not.
QUAD_ABSTRACT_DEPS = $(QUAD_ABSTRACT_SOURCE) \
    $(if $(filter $(QUAD_RESULTS)/6_final.odb,$(QUAD_ABSTRACT_SOURCE)),$(QUAD_RESULTS)/6_final.gds)
$(QUAD_VIEWS)/rww_quad.lef: $(QUAD_ABSTRACT_DEPS) $(QUAD_WORK)/stamps/abstract
	@mkdir -p $(QUAD_VIEWS)
	for corner in slow fast typ; do \
	    $(ORFS_QUAD) CORNERS=$$corner ABSTRACT_DIR=$(QUAD_VIEWS) ABSTRACT_SOURCE_DB=$(QUAD_ABSTRACT_SOURCE) \
	        ABSTRACT_SPEF=$(QUAD_ABSTRACT_SPEF) ABSTRACT_TREE=$(QUAD_ABSTRACT_TREE) run \
	        RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

$(QUAD_RESULTS)/6_final.odb: $(QUAD_RESULTS)/6_final.gds

# Top
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

# The top reads the partition's views from synthesis on, so it is rebuilt
# when their content changes, not when they are only written again
QUAD_VIEW_FILES = $(QUAD_VIEWS)/rww_quad.lef \
    $(foreach corner,slow fast typ,$(QUAD_VIEWS)/rww_quad_$(corner).lib $(QUAD_VIEWS)/rww_quad_latency_$(corner).txt)
$(TOP_WORK)/stamps/quad_views: $(QUAD_VIEWS)/rww_quad.lef FORCE
	$(call stamp,$@,$(QUAD_VIEW_FILES))

$(TOP_RESULTS)/1_synth.odb: $(TOP_WORK)/stamps/quad_views $(TOP_WORK)/stamps/synth
	$(ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/stamps/floorplan
	$(PYTHON) $(PROJECT_DIR)/floorplan/lysithea_rww.py --stat $(TOP_REPORTS)/synth_stat.txt \
	    --netlist $(TOP_RESULTS)/1_2_yosys.v --partition $(QUAD_WORK)/floorplan/outline.json \
	    --partition-lef $(QUAD_VIEWS)/rww_quad.lef --out $(TOP_WORK)/floorplan
	$(call floorplan,$(ORFS_TOP),$(TOP_RESULTS))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/stamps/place
	$(ORFS_TOP) do-place

# Clock tree, routing and GDS of the top
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_filled.gds

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/stamps/cts
	$(ORFS_TOP) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/stamps/grt
	$(ORFS_TOP) do-5_1_grt

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_WORK)/stamps/route
	$(ORFS_TOP) do-5_2_route do-5_3_fillcell

# The top's stage runs one session a mode (TOP_ECO_MODES), each on the last
# one's database
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_WORK)/stamps/eco
	input=$(TOP_RESULTS)/5_3_fillcell.odb; \
	for mode in $(TOP_ECO_MODES); do \
	    $(ORFS_TOP) $(TOP_ECO_ARGS) ECO_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=$(TOP_RESULTS)/5_4_eco_$$mode.odb \
	        ECO_REPORT=$(TOP_REPORTS)/5_4_eco_$$mode.txt ECO_RC_SCRIPT=$(PROJECT_DIR)/flow/lysithea_rww/top_rc.tcl \
	        run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode || exit 1; \
	    input=$(TOP_RESULTS)/5_4_eco_$$mode.odb; \
	done; \
	cp $$input $(TOP_RESULTS)/5_route.odb
	$(ORFS_TOP) do-5_route.sdc

# The top's GDS holds the partition's, so a new partition GDS is merged again
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/stamps/final $(QUAD_RESULTS)/6_filled.gds
	$(ORFS_TOP) PRE_FINAL_REPORT_TCL=$(PROJECT_DIR)/flow/scripts/pre_final.tcl do-finish do-gds

# Fill the top around the partitions, which hold their own filler
$(TOP_RESULTS)/6_fill_keep.txt: $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/stamps/fill
	$(ORFS_TOP) KEEPOUT_DATABASE=$(TOP_RESULTS)/6_final.odb KEEPOUT_SPEF=$(TOP_RESULTS)/6_final.spef \
	    KEEPOUT_SLACK=$(FILL_KEEP_SLACK) KEEPOUT_OUT=$@ run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/fill_keepout.tcl \
	    RUN_LOG_NAME_STEM=6_fill_keepout

$(TOP_RESULTS)/6_filled.gds: $(TOP_RESULTS)/6_fill_keep.txt
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/scripts/fill.py $(TOP_RESULTS)/6_final.gds --top lysithea_rww \
	    --outline $(TOP_WORK)/floorplan/outline.json --exclude-cells rww_quad \
	    --macro-cells RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
	    --keep-nets $< --def $(TOP_RESULTS)/6_final.def \
	    --out $@.part --report $(TOP_REPORTS)/6_fill.json --rectangles $(TOP_RESULTS)/6_fill.txt
	mv $@.part $@

# Timing and congestion of the placed levels
quad-report: $(QUAD_RESULTS)/3_place.odb
	$(ORFS_QUAD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place

top-report: $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Checks on the placed levels
check-floorplan: $(QUAD_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	$(ORFS_QUAD) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_DATABASE=$(QUAD_RESULTS)/3_place.odb CHECK_OUTLINE=$(QUAD_WORK)/floorplan/outline.json
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_DATABASE=$(TOP_RESULTS)/3_place.odb CHECK_OUTLINE=$(TOP_WORK)/floorplan/outline.json

check-flow: $(QUAD_RESULTS)/3_place.odb
	$(ORFS_QUAD) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	    CHECK_DATABASE=$(QUAD_RESULTS)/3_place.odb

early-quad: $(QUAD_RESULTS)/3_place.odb
	signoff run signoff/rww_quad.toml --early $(QUAD_RESULTS)/3_place.odb --out $(BUILD_DIR)/signoff/rww_quad.early

early-top: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/lysithea_rww.toml --early $(TOP_RESULTS)/3_place.odb --out $(BUILD_DIR)/signoff/lysithea_rww.early

# Flat timing and scan shift simulation
include $(PROJECT_DIR)/flow/measure.mk
