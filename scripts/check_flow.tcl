# Flow check of the placed partition

set database $::env(CHECK_DATABASE)
puts "check_flow: $::env(DESIGN_NAME) from $database"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc pass {message} {
    puts "pass: $message"
}

# Record every object query of the SDC that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::check_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::check_COMMAND {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

# Read the flow's constraints and look for unconstrained endpoints
unset -nocomplain ::env(SIGNOFF_MODE)
set ::unmatched {}
read_sdc $::env(SDC_FILE)
foreach query $::unmatched {
    fail "flow: '$query' matches nothing"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [file join $::env(LOG_DIR) check_flow_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -generated_clocks > $report
set findings [string trim [read [open $report]]]
if {$findings ne ""} {
    foreach line [lrange [split $findings \n] 0 20] {
        puts "  $line"
    }
    fail "check_setup reports unconstrained or unclocked points (see $report)"
} else {
    pass "check_setup clean: every endpoint constrained, every register clocked"
}

# Read the constraints of the other modes on top, for names only
foreach mode {func_full func_slow scan_shift} {
    set ::env(SIGNOFF_MODE) $mode
    set ::unmatched {}
    if {[catch {read_sdc $::env(SDC_FILE)} message]} {
        fail "$mode: the constraints stop with: $message"
    }
    foreach query $::unmatched {
        fail "$mode: '$query' matches nothing"
    }
    if {![llength $::unmatched]} {
        pass "$mode: every query of the constraints matches"
    }
}

# Look for unmatched names in the flow's own logs
set logged 0
foreach log [glob -nocomplain [file join $::env(LOG_DIR) {[1-3]_*.log}]] {
    set stream [open $log]
    foreach line [split [read $stream] \n] {
        if {[regexp {STA-\d+.*not found} $line]} {
            puts "  [file tail $log]: $line"
            incr logged
        }
    }
    close $stream
}
if {$logged} {
    fail "$logged constraint warnings of names not found in the flow logs"
} else {
    pass "no constraint warnings in the flow logs"
}

# Macros: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMax] > [$them xMin] && [$box xMin] < [$them xMax] &&
            [$box yMax] > [$them yMin] && [$box yMin] < [$them yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
pass "[llength $macros] macros checked"

# Standard cells legal
if {[catch {check_placement -verbose} message]} {
    fail "placement not legal: $message"
} else {
    pass "placement legal"
}

# Supplies: every supply pin on its net, every net reaching its pins
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
            if {$loose <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
        }
    }
}
if {$loose} {
    fail "$loose supply pins unconnected"
} else {
    pass "every supply pin connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [file join $::env(LOG_DIR) check_flow_$net.rpt]} message]} {
        fail "grid of $net: $message"
    } else {
        pass "grid of $net connected"
    }
}

if {$failures} {
    puts "check_flow: FAILED ($failures)"
    exit 1
}
puts "check_flow: passed"
