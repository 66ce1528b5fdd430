# Flat timing of one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set mode_corner "$mode $corner:"
set no_spef [expr {$::env(FLAT_NO_SPEF) eq "1"}]
set ideal [expr {$::env(FLAT_IDEAL_CLOCKS) eq "1"}]
set partitions {u_quad0 u_quad1 u_quad2 u_quad3}
file mkdir $out

proc fail {message} {
    puts "flat_timing: FAIL: $::mode_corner $message"
    exit 1
}

# Read the cells and SRAMs of the corner
foreach lib $::env(FLAT_LIBS) {
    if {![file exists $lib]} {
        fail "missing Liberty $lib"
    }
    read_liberty $lib
}

# Read both netlists and link the partitions under the top
foreach netlist [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_QUAD_NETLIST)] {
    if {![file exists $netlist]} {
        fail "missing netlist $netlist"
    }
    read_verilog $netlist
}
sta::redirect_string_begin
set linked [catch {link_design -no_black_boxes lysithea_rww} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$linked} {
    fail "lysithea_rww does not link: $message"
}
if {[regexp -line {^Warning.*$} $link_log warning]} {
    fail "link warning: $warning"
}

# Check that each partition is linked as the rww_quad netlist
foreach name $partitions {
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne "rww_quad" || ![get_property $cell is_hierarchical]} {
        fail "$name is not linked to the netlist of rww_quad"
    }
}
puts "flat_timing: $mode_corner linked [llength [get_cells -hierarchical *]] instances"

# Read a SPEF, prepared with every slash in a name escaped
proc read_parasitics {file args} {
    if {![file exists $file]} {
        fail "missing SPEF $file"
    }
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args $file} message]
    set spef_log [sta::redirect_string_end]
    if {$failed} {
        fail "cannot read $file: $message"
    }

    # Stop at a name that the netlist lacks, since the SPEF then belongs to another layout
    set warnings [regexp -all -line {^Warning} $spef_log]
    if {$warnings} {
        regexp -line {^Warning.*$} $spef_log first
        fail "$file does not match the netlist ($warnings warnings), the first: $first"
    }
}

# Annotate the top, then each partition instance
if {$no_spef} {
    puts "flat_timing: $mode_corner no SPEF, wires taken as zero"
    set parasitics "none, wires zero"
} else {
    read_parasitics $::env(FLAT_TOP_SPEF)
    foreach name $partitions {
        read_parasitics $::env(FLAT_QUAD_SPEF) -path $name
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "no parasitic annotation report"
    }

    # Count only drivers whose net has a load, as extraction leaves floating nets out
    set missed {}
    set unloaded 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver eq "" && [get_ports -quiet $name] ne ""} {
            set driver [sta::get_port_pin [get_ports $name]]
        }
        set loaded 0
        set net [get_nets -quiet -of_objects $driver]
        if {$net ni {"" NULL}} {
            set pins [$net connected_pin_iterator]
            while {!$loaded && [$pins has_next]} {
                set loaded [[$pins next] is_load]
            }
            $pins finish
        }
        if {$loaded} {
            lappend missed $name
        } else {
            incr unloaded
        }
    }
    set listed [expr {[llength $missed] + $unloaded}]
    if {$listed != $unannotated + $partial} {
        fail "$listed drivers listed, $unannotated unannotated and $partial partially annotated reported"
    }
    if {[llength $missed]} {
        set report [open $out/unannotated.rpt w]
        puts $report [join $missed "\n"]
        close $report
        fail "[llength $missed] loaded drivers without parasitics (listed in [file join $out unannotated.rpt])"
    }
    puts "flat_timing: $mode_corner every loaded driver annotated, $unloaded drivers without a load"
    set parasitics SPEF
}

# Constrain the mode
# The SDC names files from the project root and sources /opt/signoff/sdc.tcl,
# which must therefore be installed.
if {![file exists /opt/signoff/sdc.tcl]} {
    fail "missing /opt/signoff/sdc.tcl, which the top SDC sources"
}
set ::env(SIGNOFF_MODE) $mode
if {!$ideal} {
    set ::clock_tree_built 1
}
set here [pwd]
cd $::env(FLAT_ROOT)
if {[catch {uplevel #0 [list source constraints/lysithea_rww.sdc]} message]} {
    fail "constraints/lysithea_rww.sdc: $message"
}
cd $here
set clocks ideal
if {!$ideal} {
    set clocks propagated
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Measure setup at the slow corner and hold at both
set sides {min hold}
if {$corner eq "slow"} {
    set sides {max setup min hold}
}
set figures [dict create setup {- - -} hold {- - -}]
foreach {side check} $sides {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    if {![string is double -strict $worst] || abs($worst) > 1e6 || ![string is double -strict $total]} {
        fail "no $check slack (worst $worst, total $total)"
    }
    dict set figures $check [list [format %.3f $worst] [format %.3f $total] $violations]
    puts [format "flat_timing: %s %s worst %.3f ns, total %.3f ns, %d endpoints violated" \
        $mode_corner $check $worst $total $violations]

    # Report the five worst paths of any group
    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 0 4]
    set options {-format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3}
    sta::parse_report_path_options report_checks options full 0
    sta::redirect_file_begin $out/$check.rpt
    sta::report_path_ends $ends
    sta::redirect_file_end
}

# Collect the leaf pins that a clock tree reaches from its root
proc tree_pins {root} {
    set reached [dict create]
    set front [list $root]
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            set net [get_nets -quiet -of_objects $driver]
            if {$net in {"" NULL}} {
                continue
            }
            set pins [$net connected_pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {![$pin is_leaf] || ![$pin is_load]} {
                    continue
                }
                set name [get_full_name $pin]
                if {[dict exists $reached $name]} {
                    continue
                }
                dict set reached $name 1
                foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction==output"] {
                    if {[sta::is_clock $output]} {
                        lappend next $output
                    }
                }
            }
            $pins finish
        }
        set front $next
    }
    return $reached
}

# Find the sinks of each tree from its test mux output
# In shift both trees carry scan_clk, so a sink's tree is told by its root
# and not by its clock.
set trees [dict create]
foreach {tree root} {clk_chan u_chan_test_mux/u_mux/u_cell/X hclk u_hclk_test_mux/u_mux/u_cell/X} {
    set root_pin [get_pins -quiet $root]
    if {$root_pin eq ""} {
        fail "no pin $root at the root of the $tree tree"
    }
    dict set trees $tree [tree_pins $root_pin]
    puts "flat_timing: $mode_corner $tree tree reaches [dict size [dict get $trees $tree]] pins from $root"
}

# Format one row from the arrivals of a group of sinks
proc clock_row {clock tree arrivals} {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [format "%-10s %-4s %-9s %-8s %7d %8.3f %8.3f %8.3f %8.3f" $::mode $::corner $clock $tree \
        [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}

# Measure each clock's arrival at every register of the chip, by tree
# The rate mux's own flops are left out: they run on the source clocks, and
# its status synchronizer (u_active_sync, two flops) on the mux's output
# ahead of the test mux and the chip's tree, by design. So are clock pins
# that a tie holds. A sink that neither tree reaches goes under the tree
# "none". A clock on more than one tree also gets a row over all its sinks,
# under "both".
set clock_rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create]
    set every {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $name -edge_triggered] -filter "is_clock==1"] {
        set pin_name [get_full_name $pin]
        if {[string match u_rate_mux/* $pin_name]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
            continue
        }
        set tree none
        foreach candidate {clk_chan hclk} {
            if {[dict exists [dict get $trees $candidate] $pin_name]} {
                set tree $candidate
                break
            }
        }
        dict lappend groups $tree $arrival
        lappend every $arrival
    }
    foreach tree {clk_chan hclk none} {
        if {[dict exists $groups $tree]} {
            lappend clock_rows [clock_row $name $tree [dict get $groups $tree]]
        }
    }
    if {[dict size $groups] > 1} {
        lappend clock_rows [clock_row $name both $every]
    }
}
if {![llength $clock_rows]} {
    fail "no clock reaches a register"
}
set handle [open $out/clocks.txt w]
puts $handle [join $clock_rows "\n"]
close $handle

# Write the summary row
# A slack that rounds to -0.000 still counts as a miss, by its violated endpoints.
set result met
foreach check {setup hold} {
    lassign [dict get $figures $check] worst total violations
    if {$worst ne "-" && ($worst < 0 || $violations > 0)} {
        set result MISS
    }
}
set row [open $out/row.txt w]
puts $row [format "%-10s %-4s %9s %12s %6s %9s %12s %6s %-6s %-10s %s" $mode $corner \
    {*}[dict get $figures setup] {*}[dict get $figures hold] $result $clocks $parasitics]
close $row
puts "flat_timing: $mode_corner $result"
