# Insertion delay and skew of one mode and corner
# Reads a database and its level's SDC with the clocks propagated, and prints
# one row per clock: mode, corner, clock, the number of clock pins, the
# smallest and largest latency from the clock's source to a register clock
# pin, and the spread between them. One session serves one mode and corner.
# Environment: CLOCK_DB, CLOCK_SDC, CLOCK_MODE, CLOCK_CORNER, CLOCK_LIBS, CLOCK_SPEF (optional), CLOCK_RC, CLOCK_OUT

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set out [open $::env(CLOCK_OUT) a]

# Tell whether a pin's net is driven by a tie cell
proc tied_pin {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match "sg13g2_tie*" $cell]} {
            return 1
        }
    }
    return 0
}

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    # Estimate wires with the platform's layer resistance and capacitance
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
}

# Measure every clock's sinks
foreach clock [all_clocks] {
    set name [get_name $clock]

    # Collect the clock pins of its registers and macros
    set sinks [get_pins -quiet -of_objects [all_registers -clock $name -edge_triggered] -filter "is_clock==1"]
    if {[llength $sinks] == 0} {
        continue
    }
    set low 1e9
    set high -1e9
    set tied 0

    # Take the latest arrival at each pin
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]

        # Skip clock pins held by a tie cell (the SRAMs' BIST clocks)
        if {[string match -nocase "*inf*" $arrival] && [tied_pin $pin]} {
            incr tied
            continue
        }
        if {$arrival eq "" || [string match -nocase "*inf*" $arrival]} {
            puts stderr "clock_table: FAIL: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    set counted [expr {[llength $sinks] - $tied}]
    puts $out [format "%s %s %s %d %.3f %.3f %.3f" $mode $corner $name $counted $low $high [expr {$high - $low}]]
    puts [format "clock_table: %s %s %s: %d pins, %d tied off, %.3f to %.3f ns" $mode $corner $name $counted $tied $low $high]
}
close $out
