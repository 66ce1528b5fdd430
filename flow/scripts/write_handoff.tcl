# Hand-off views of the top, one mode and corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNERS)
set views $::env(HANDOFF_DIR)

# Read the constraints without a driving cell on the clock ports
set ::env(ABSTRACT_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {![file exists $::env(HANDOFF_SPEF)]} {
    error "write_handoff: no parasitics $::env(HANDOFF_SPEF)"
}
# Stop where the parasitics miss a net, rather than write a view without them
sta::redirect_string_begin
read_spef $::env(HANDOFF_SPEF)
set spef_log [sta::redirect_string_end]
if {[regexp -line {^.*STA-1650.*$} $spef_log first]} {
    error "write_handoff: the parasitics do not match the database, the first: $first"
}
report_parasitic_annotation

# Write the timing model of this mode and corner
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_${mode}_$corner \
    $views/$::env(DESIGN_NAME).$mode.$corner.lib
puts "write_handoff: $views/$::env(DESIGN_NAME).$mode.$corner.lib"

# Write the mode's constraints and, once, the abstract
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/$::env(DESIGN_NAME).$mode.sdc
    puts "write_handoff: $views/$::env(DESIGN_NAME).$mode.sdc"
}
if {$corner eq "slow" && $mode eq "func_full"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    puts "write_handoff: $views/$::env(DESIGN_NAME).lef"
}
