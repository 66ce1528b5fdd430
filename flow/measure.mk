# Flat timing and scan shift simulation of the final netlists

# Final netlists and parasitics from the sign-off runs of both levels
TOP_SIGNOFF := $(BUILD_DIR)/signoff/lysithea_rww
QUAD_SIGNOFF := $(BUILD_DIR)/signoff/rww_quad
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
QUAD_NETLIST ?= $(QUAD_SIGNOFF)/layout/final.v

# Parasitics with the metal filler
# Sign-off extracts from the database, which holds no filler, so flat timing
# reads its own extraction of each level with the filler added as grounded
# wires: the same extractor and rules, and sign-off's corners, which scale
# the nominal extraction through the units in the SPEF header. FILL=0 times
# sign-off's own SPEF instead.
FILL ?= 1
FILL_SPEF_DIR := $(BUILD_DIR)/fill_parasitics
FILL_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ifeq ($(FILL),1)
TOP_SPEF_SLOW ?= $(FILL_SPEF_DIR)/lysithea_rww.slow_1p08V_125C.spef
TOP_SPEF_FAST ?= $(FILL_SPEF_DIR)/lysithea_rww.fast_1p32V_m40C.spef
QUAD_SPEF_SLOW ?= $(FILL_SPEF_DIR)/rww_quad.slow_1p08V_125C.spef
QUAD_SPEF_FAST ?= $(FILL_SPEF_DIR)/rww_quad.fast_1p32V_m40C.spef
else
TOP_SPEF_SLOW ?= $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
TOP_SPEF_FAST ?= $(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
QUAD_SPEF_SLOW ?= $(QUAD_SIGNOFF)/parasitics/slow_1p08V_125C.spef
QUAD_SPEF_FAST ?= $(QUAD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
endif
FILL_SPEFS := $(sort $(TOP_SPEF_SLOW) $(TOP_SPEF_FAST) $(QUAD_SPEF_SLOW) $(QUAD_SPEF_FAST))

# Give a level's nominal extraction the units of sign-off's SPEF of a corner
define corner_units
	units=$(BUILD_DIR)/signoff/$(1)/parasitics/$(2).spef; \
	capacitance=$$(grep -m1 '^\*C_UNIT' $$units) && resistance=$$(grep -m1 '^\*R_UNIT' $$units) || \
	    { echo "fill_parasitics: FAIL: no units in $$units"; exit 1; }; \
	sed -e "s/^\*C_UNIT .*/$$capacitance/" -e "s/^\*R_UNIT .*/$$resistance/" $< > $@.part && mv $@.part $@; \
	echo "fill_parasitics: $@ with $$capacitance, $$resistance"
endef

$(FILL_SPEF_DIR)/rww_quad.%.spef: $(FILL_SPEF_DIR)/rww_quad.spef
	$(call corner_units,rww_quad,$*)

$(FILL_SPEF_DIR)/lysithea_rww.%.spef: $(FILL_SPEF_DIR)/lysithea_rww.spef
	$(call corner_units,lysithea_rww,$*)

FILL_SCRIPTS := $(PROJECT_DIR)/scripts/fill_parasitics.tcl $(PROJECT_DIR)/flow/scripts/fill_wires.tcl
$(FILL_SPEF_DIR)/rww_quad.spef: $(QUAD_SIGNOFF)/layout/final.odb $(QUAD_RESULTS)/6_fill.txt $(FILL_SCRIPTS)
	@mkdir -p $(FILL_SPEF_DIR)
	FILL_DATABASE=$(QUAD_SIGNOFF)/layout/final.odb FILL_RECTANGLES=$(QUAD_RESULTS)/6_fill.txt FILL_SPEF=$@ \
	    FILL_RCX_RULES=$(FILL_RCX_RULES) timeout 3600 openroad -no_splash -no_init -threads $(NUM_CORES) -exit \
	    $(PROJECT_DIR)/scripts/fill_parasitics.tcl > $(FILL_SPEF_DIR)/rww_quad.log 2>&1 || \
	    { tail -20 $(FILL_SPEF_DIR)/rww_quad.log; exit 1; }

$(FILL_SPEF_DIR)/lysithea_rww.spef: $(TOP_SIGNOFF)/layout/final.odb $(TOP_RESULTS)/6_fill.txt $(FILL_SCRIPTS)
	@mkdir -p $(FILL_SPEF_DIR)
	FILL_DATABASE=$(TOP_SIGNOFF)/layout/final.odb FILL_RECTANGLES=$(TOP_RESULTS)/6_fill.txt FILL_SPEF=$@ \
	    FILL_RCX_RULES=$(FILL_RCX_RULES) timeout 3600 openroad -no_splash -no_init -threads $(NUM_CORES) -exit \
	    $(PROJECT_DIR)/scripts/fill_parasitics.tcl > $(FILL_SPEF_DIR)/lysithea_rww.log 2>&1 || \
	    { tail -20 $(FILL_SPEF_DIR)/lysithea_rww.log; exit 1; }

# NO_SPEF=1 takes every wire as zero, IDEAL_CLOCKS=1 keeps clocks ideal
NO_SPEF ?= 0
IDEAL_CLOCKS ?= 0
FLAT_JOBS ?= 3

# Cell and SRAM Liberty of each corner, as the flow reads them
MEASURE_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
MEASURE_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
MEASURE_RAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLAT_SLOW_LIBS := $(MEASURE_CELLS)_slow_1p08V_125C.lib \
    $(foreach ram,$(MEASURE_RAMS),$(MEASURE_SRAMS)/$(ram)_slow_1p08V_125C.lib)
FLAT_FAST_LIBS := $(MEASURE_CELLS)_fast_1p32V_m40C.lib \
    $(foreach ram,$(MEASURE_RAMS),$(MEASURE_SRAMS)/$(ram)_fast_1p32V_m55C.lib)

FLAT_OPTIONS := --top-netlist $(TOP_NETLIST) --quad-netlist $(QUAD_NETLIST) \
    --libs slow="$(FLAT_SLOW_LIBS)" --libs fast="$(FLAT_FAST_LIBS)" \
    --out $(BUILD_DIR)/flat_timing --jobs $(FLAT_JOBS)
ifeq ($(NO_SPEF),1)
FLAT_OPTIONS += --no-spef
else
FLAT_OPTIONS += --top-spef slow=$(TOP_SPEF_SLOW) --top-spef fast=$(TOP_SPEF_FAST) \
    --quad-spef slow=$(QUAD_SPEF_SLOW) --quad-spef fast=$(QUAD_SPEF_FAST)
endif
ifeq ($(IDEAL_CLOCKS),1)
FLAT_OPTIONS += --ideal-clocks
endif

.PHONY: flat-timing clock-limits scan-sim switch-sim-netlist

# Time the top with its four partitions flat, in every mode and corner
# The script fails on a negative slack in any mode and corner.
flat-timing: $(filter $(FILL_SPEF_DIR)/%,$(FILL_SPEFS))
	bash $(PROJECT_DIR)/scripts/flat_timing.sh $(FLAT_OPTIONS)

# Hold the flat chip's clock table to the insertion delay and skew limits
measure: clock-limits
clock-limits: flat-timing
	$(PYTHON) $(PROJECT_DIR)/scripts/check_clock_limits.py $(BUILD_DIR)/flat_timing/clocks.txt

# Flush every chain of the partition alone, then of the whole chip
scan-sim:
	$(PYTHON) $(PROJECT_DIR)/tests/scan/run_scan_shift.py --level rww_quad --quad-netlist $(QUAD_NETLIST)
	$(PYTHON) $(PROJECT_DIR)/tests/scan/run_scan_shift.py --level lysithea_rww --top-netlist $(TOP_NETLIST) \
	    --quad-netlist $(QUAD_NETLIST)

# Rate-switch simulation of the top's netlist at every corner
SWITCH_OUT := $(BUILD_DIR)/switch
SWITCH_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SWITCH_MIN_PHASE := 4.3
SWITCH_MAX_CYCLES := 8
WRITE_SDF := timeout 3600 sta -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/write_sdf.tcl

# The kit's only fast SRAM views are at -55 C, so they stand in for -40 C.
SWITCH_RAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
SWITCH_RAM_CORNER_typ_1p20V_25C := typ_1p20V_25C
SWITCH_RAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
switch_libs = $(MEASURE_CELLS)_$(1).lib \
    $(foreach ram,$(MEASURE_RAMS),$(MEASURE_SRAMS)/$(ram)_$(SWITCH_RAM_CORNER_$(1)).lib)

.PHONY: $(addprefix switch-sim-,$(SWITCH_CORNERS))

# Tabulate the corners, and fail on a miss or a corner that did not run
switch-sim-netlist: $(addprefix switch-sim-,$(SWITCH_CORNERS))
	$(PYTHON) $(PROJECT_DIR)/tests/clock/switch_corners.py --out $(SWITCH_OUT)/corners.txt \
	    --min-phase $(SWITCH_MIN_PHASE) --max-switch-cycles $(SWITCH_MAX_CYCLES) \
	    $(foreach corner,$(SWITCH_CORNERS),--corner $(corner) $(SWITCH_OUT)/$(corner))

# Write one corner's SDF and simulate the mux with it
# Both steps go on through a failure, so every corner runs and the table names the one that failed.
$(addprefix switch-sim-,$(SWITCH_CORNERS)): switch-sim-%:
	rm -rf $(SWITCH_OUT)/$*
	mkdir -p $(SWITCH_OUT)/$*
	SDF_LIBS="$(call switch_libs,$*)" SDF_TOP_NETLIST=$(TOP_NETLIST) SDF_QUAD_NETLIST=$(QUAD_NETLIST) \
	    SDF_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$*.spef SDF_QUAD_SPEF=$(QUAD_SIGNOFF)/parasitics/$*.spef \
	    SDF_OUT=$(SWITCH_OUT)/$*/lysithea_rww.sdf $(WRITE_SDF) 2>&1 | tee $(SWITCH_OUT)/$*/write_sdf.log
	bash $(PROJECT_DIR)/tests/clock/run_switch_sim.sh --netlist $(TOP_NETLIST) --sdf $(SWITCH_OUT)/$*/lysithea_rww.sdf \
	    --min-phase $(SWITCH_MIN_PHASE) --max-switch-cycles $(SWITCH_MAX_CYCLES) --out $(SWITCH_OUT)/$*/sim \
	    2>&1 | tee $(SWITCH_OUT)/$*/switch_sim.log
