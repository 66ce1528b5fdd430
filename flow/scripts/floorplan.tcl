# Floorplan and scan flops

# Place SRAMs, halos and pins
source $::env(FLOORPLAN_TCL)

# Count flops by kind
proc ::count_masters {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Keep the rate mux flops out of the scan swap
# scan_replace skips dont_touch cells. The mark is taken off again, because
# it would also keep their supply pins out of global_connect and stop port
# buffering on the clock inputs.
set kept {}
foreach pattern [env_var_or_empty SCAN_EXCLUDED] {
    lappend kept {*}[get_cells $pattern]
}
if {[llength $kept]} {
    set_dont_touch $kept
}

# Swap flops for scan flops
# scan_replace fails once the power grid exists, so it runs here.
set flops [::count_masters sg13g2_df*]
scan_replace
puts "scan_replace: [::count_masters sg13g2_sdf*] scan flops, [::count_masters sg13g2_df*] of $flops flops kept"
if {[llength $kept]} {
    unset_dont_touch $kept
}
