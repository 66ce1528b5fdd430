# Partition abstract, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints without a driving cell
# A driving cell on the clock port would be counted into every arc.
set ::env(ABSTRACT_VIEW) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this session's corner and the LEF
set corner $::env(CORNERS)
set views $::env(ABSTRACT_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
    $views/$::env(DESIGN_NAME)_$corner.lib
puts "abstract: $views/$::env(DESIGN_NAME)_$corner.lib"
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
puts "abstract: $views/$::env(DESIGN_NAME).lef"
