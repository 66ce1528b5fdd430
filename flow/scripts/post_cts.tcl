# Timing repair on the built tree

# Read the constraints again
# Port budgets count from the mean clock arrival at the registers, which
# is measured only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Split clock nets of more than 8 sinks
source [file join [file dirname [file normalize [info script]]] clock_split.tcl]

# Delay the SRAM clocks into the registers' window
# The tree builder puts the SRAMs on a shorter tree of their own, about
# 0.6 ns ahead of the registers. Buffers ahead of each SRAM clock pin bring
# it within 0.6 ns of the latest register, which keeps the skew limit and
# leaves the SRAM read paths part of their early clock.
proc sram_clock_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        set arrival [get_property $pin arrival_max_rise]
        if {[string match RM_* $ref] && ![string match -nocase *inf* $arrival]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc latest_register {} {
    set latest 0.0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        set arrival [get_property $pin arrival_max_rise]
        if {![string match RM_* $ref] && ![string match -nocase *inf* $arrival]} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}

set target [expr {[latest_register] - 0.6}]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_2]
set added 0
for {set round 0} {$round < 12} {incr round} {
    set early {}
    foreach pin [sram_clock_pins] {
        if {[get_property $pin arrival_max_rise] < $target} {
            lappend early $pin
        }
    }
    if {![llength $early]} {
        break
    }
    foreach pin $early {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set name sram_clock_delay_$added
        set inst [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block sram_clock_net_$added]
        $iterm disconnect
        $iterm connect $out
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        $inst setLocation [expr {[$box xMin] + 4000 * $round}] [expr {[$box yMax] + 6000}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr added
    }
    estimate_parasitics -placement
}
foreach pin [sram_clock_pins] {
    puts [format "post_cts: %s clock at %.3f ns, target %.3f ns" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] $target]
}
puts "post_cts: $added delay buffers ahead of the SRAM clocks"
global_connect
detailed_placement

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
report_worst_slack -max
report_worst_slack -min

# Legalize the repair buffers
detailed_placement
check_placement -verbose
