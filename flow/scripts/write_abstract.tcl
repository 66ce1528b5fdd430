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

# Record the registers' mean clock latency from the pin, and their count
# The top balances its own tree against the latency, and its ECO stage
# weighs the partitions' registers by the count in the chip's mean arrival.
# Views of a database without a tree (CI's placed views) have neither: the
# latency reads 0 and no count is written.
set clock [lindex [all_clocks] 0]
set latency [mean_clock_arrival [get_name $clock] $corner]
set handle [open $views/$::env(DESIGN_NAME)_latency_$corner.txt w]
puts $handle [format %.4f $latency]
close $handle
puts "abstract: mean register latency [format %.3f $latency] ns at $corner"
if {$::clock_tree_built} {
    set registers [dict size [lindex [::clock_arrival::measure [get_name $clock]] 1]]
    if {$registers < 1} {
        error "abstract: no register on [get_name $clock]"
    }
    set handle [open $views/$::env(DESIGN_NAME)_registers.txt w]
    puts $handle $registers
    close $handle
    puts "abstract: $registers registers on [get_name $clock]"
}

# Record the latency again with sign-off's capacitance of the corner
# The views and the latency above take the extraction's nominal capacitance
# at every corner, while sign-off extracts the slow corner with 1.12 times
# it and the fast corner with 0.88 times (the C_UNIT of its SPEF files).
# The top's ECO stage counts the partitions' registers into the chip's mean
# arrival with this figure (run 37's partition: 1.037 ns nominal at the fast
# corner, where flat timing put its registers about 0.036 ns earlier).
set signoff_scales {slow 1.12 fast 0.88 typ 1.0}
if {![dict exists $signoff_scales $corner]} {
    error "abstract: no sign-off capacitance scale for the corner $corner"
}
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    set scaled $views/$::env(DESIGN_NAME)_$corner.spef
    set scale [dict get $signoff_scales $corner]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $::env(ABSTRACT_SPEF) > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
        error "abstract: $::env(ABSTRACT_SPEF) has no '*C_UNIT 1 PF' line to scale"
    }
    read_spef $scaled
    file delete $scaled
    set latency [mean_clock_arrival [get_name $clock] $corner]
    set handle [open $views/$::env(DESIGN_NAME)_latency_signoff_$corner.txt w]
    puts $handle [format %.4f $latency]
    close $handle
    puts "abstract: mean register latency [format %.3f $latency] ns at $corner with sign-off's capacitance"
}
