# Settings shared by both levels

export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8
export OR_SEED = 7

# Kit views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell
export ADDITIONAL_LEFS += $(foreach ram,$(SRAMS),$(SRAM_VIEWS)/lef/$(ram).lef)
export ADDITIONAL_GDS += $(foreach ram,$(SRAMS),$(SRAM_VIEWS)/gds/$(ram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib \
    $(foreach ram,$(SRAMS),$(SRAM_VIEWS)/lib/$(ram)_slow_1p08V_125C.lib) $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib \
    $(foreach ram,$(SRAMS),$(SRAM_VIEWS)/lib/$(ram)_fast_1p32V_m55C.lib) $(BLOCK_FAST_VIEWS)
export TYP_LIB_FILES = $(STDCELL_LIB)_typ_1p20V_25C.lib \
    $(foreach ram,$(SRAMS),$(SRAM_VIEWS)/lib/$(ram)_typ_1p20V_25C.lib) $(BLOCK_TYP_VIEWS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Read macros as black boxes from their Liberty views
export ADDITIONAL_LIBS = $(foreach ram,$(SRAMS),$(SRAM_VIEWS)/lib/$(ram)_typ_1p20V_25C.lib) $(BLOCK_TYP_VIEWS)

# Synthesis
# The slang front end reads the RTL's concurrent assertions and drops them.
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PROJECT_DIR)/flow/platform/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/platform/fastroute.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/tapcell.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/detail_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and timing repair
export HOLD_SLACK_MARGIN = 0.03
