# Wire resistance and capacitance of each corner for the flow's estimates

# Sign-off extracts the slow corner with 1.12 times the nominal capacitance
# and the fast corner with 0.88 times (the C_UNIT of its SPEF files), while
# the platform's setRC.tcl gives every corner the nominal values. Run 18's
# hold misses on the det_* inputs (-0.143 ns at the fast corner, +0.03 ns on
# the global routes) and its setup misses on the long strip nets (-0.043 ns,
# +0.03 ns on the global routes) lie inside that difference. The platform's
# commands are read from its file and given again for each corner with the
# capacitance scaled, so that repair sees the corners that sign-off times.
# A caller may add its own layers in ::corner_rc_extra, as lines of the
# same form.
set corner_rc_scales {slow 1.12 fast 0.88}
set handle [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set corner_rc_lines [split [read $handle] "\n"]
close $handle
if {[info exists ::corner_rc_extra]} {
    set corner_rc_lines [concat $corner_rc_lines $::corner_rc_extra]
}
set corner_rc_count 0
foreach {corner scale} $corner_rc_scales {
    foreach line $corner_rc_lines {
        set line [string trim $line]
        if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
            continue
        }
        set arguments [regexp -all -inline {\S+} $arguments]
        set index [lsearch -exact $arguments -capacitance]
        if {$index >= 0} {
            set value [lindex $arguments $index+1]
            if {![string is double -strict $value]} {
                error "corner_rc: cannot read the capacitance of '$line'"
            }
            lset arguments $index+1 [expr {$value * $scale}]
        }
        $command {*}$arguments -corner $corner
        incr corner_rc_count
    }
}
if {$corner_rc_count < 2 * 8} {
    error "corner_rc: only $corner_rc_count settings read from the platform"
}
puts "corner_rc: $corner_rc_count settings, capacitance scaled by $corner_rc_scales"
