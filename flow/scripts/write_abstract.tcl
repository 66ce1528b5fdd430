# Partition abstract, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_SOURCE_DB)

# Read the constraints without a driving cell
# A driving cell on the clock port would be counted into every arc.
set ::env(ABSTRACT_VIEW) 1
set ::clock_tree_built $::env(ABSTRACT_TREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    read_spef $::env(ABSTRACT_SPEF)
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this session's corner and the LEF
set corner $::env(CORNERS)
set views $::env(ABSTRACT_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
    $views/$::env(DESIGN_NAME)_$corner.lib
puts "abstract: $views/$::env(DESIGN_NAME)_$corner.lib"
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
puts "abstract: $views/$::env(DESIGN_NAME).lef"

# Record the registers' mean clock latency from the pin
# The top balances its own tree against this figure.
set clock [lindex [all_clocks] 0]
set latency [mean_clock_arrival [get_name $clock] $corner]
set handle [open $views/$::env(DESIGN_NAME)_latency_$corner.txt w]
puts $handle [format %.4f $latency]
close $handle
puts "abstract: mean register latency [format %.3f $latency] ns at $corner"
