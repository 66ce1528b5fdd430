# Top tree balance and timing repair

# Read the constraints again on the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Split clock nets of more than 8 sinks
source [file join [file dirname [file normalize [info script]]] clock_split.tcl]

# Partition clock latency
# The partition's registers hang below its pin by the mean latency that its
# abstract step measured at the slow corner, so the top's own registers are
# balanced against the pin arrival plus that latency.
set handle [open $::env(QUAD_LATENCY_FILE)]
set internal [string trim [read $handle]]
close $handle
if {![string is double -strict $internal]} {
    error "top_post_cts: no latency in $::env(QUAD_LATENCY_FILE)"
}

# Late arrivals at the slow corner, where the budget is set
proc balance_pin_latency {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
        error "top_post_cts: no clock arrival at $name"
    }
    return $arrival
}

proc balance_top_latency {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk_chan -edge_triggered] -filter "is_clock==1"] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string match -nocase *inf* $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {!$count} {
        error "top_post_cts: no clk_chan register with a clock arrival"
    }
    return [expr {$sum / $count}]
}

proc balance_deficit {internal} {
    estimate_parasitics -placement
    set sum 0.0
    foreach quad {0 1 2 3} {
        set sum [expr {$sum + [balance_pin_latency u_quad$quad/clk]}]
    }
    set partitions [expr {$sum / 4 + $internal}]
    set top [balance_top_latency]
    puts [format "top_post_cts: partition registers %.3f ns, top registers %.3f ns" $partitions $top]
    return [expr {$partitions - $top}]
}

# Put one delay stage ahead of the given buffers, on their common input net
proc balance_stage {names index} {
    set block [ord::get_db_block]
    set first [$block findInst [lindex $names 0]]
    set net [[$first findITerm A] getNet]
    set box [$first getBBox]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set name clk_balance_$index
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    foreach buffer $names {
        set held [$block findInst $buffer]
        $held setDoNotTouch 0
        set iterm [$held findITerm A]
        $iterm disconnect
        $iterm connect $out
        $held setDoNotTouch 1
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation [expr {[$box xMin] - 12000 - 3000 * ($index % 10)}] [expr {[$box yMin] + 3780 * ($index / 10)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $name
}

# Take a stage out again
proc balance_undo {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set net [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    $inst setDoNotTouch 0
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst} {
            set held [$iterm getInst]
            set touch [$held isDoNotTouch]
            $held setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $held setDoNotTouch $touch
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# Delay the top's tree until its registers meet the partitions' within one
# stage. The partitions' own registers come last by design, so a negative
# deficit is reported and left.
set deficit [balance_deficit $internal]
set stages 0
set late_top {clk_top_root}
while {$deficit > 0.07 && $stages < 40} {
    set added [balance_stage $late_top $stages]
    set next [balance_deficit $internal]
    if {abs($next) >= abs($deficit)} {
        balance_undo $added
        puts "top_post_cts: stage $stages overshoots, taken out"
        break
    }
    set late_top [list $added]
    set deficit $next
    incr stages
}
puts [format "top_post_cts: %d balance stages, %.3f ns left" $stages $deficit]

# Delay the hclk tree to the channel registers
# In shift both trees run on scan_clk, and their port registers must lie
# within 3% of the shift period of the mean.
proc balance_clock_latency {clock} {
    estimate_parasitics -placement
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string match -nocase *inf* $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {!$count} {
        error "top_post_cts: no $clock register with a clock arrival"
    }
    return [expr {$sum / $count}]
}
# Put one delay stage on a net, ahead of every load
proc balance_net_stage {net index} {
    set block [ord::get_db_block]
    set name clk_balance_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set out [odb::dbNet_create $block ${name}_net]
    set box ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set held [$iterm getInst]
        set box [$held getBBox]
        set touch [$held isDoNotTouch]
        $held setDoNotTouch 0
        $iterm disconnect
        $iterm connect $out
        $held setDoNotTouch $touch
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation [expr {[$box xMin] - 6000 - 3000 * ($index % 10)}] [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $name
}

set hclk_net ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_hclk_test_mux*u_cell [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set hclk_net [$iterm getNet]
            }
        }
    }
}
if {$hclk_net eq ""} {
    error "top_post_cts: no hclk test mux"
}
set target [balance_top_latency]
set late [expr {$target - [balance_clock_latency hclk]}]
set hclk_stages 0
while {$late > 0.07 && $hclk_stages < 40} {
    set added [balance_net_stage $hclk_net [expr {100 + $hclk_stages}]]
    set next [expr {$target - [balance_clock_latency hclk]}]
    if {abs($next) >= abs($late)} {
        balance_undo $added
        break
    }
    set late $next
    incr hclk_stages
}
puts [format "top_post_cts: %d stages on the hclk tree, %.3f ns from %.3f ns" $hclk_stages $late $target]
detailed_placement

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
report_worst_slack -max
report_worst_slack -min

# Legalize the repair buffers
detailed_placement
check_placement -verbose
