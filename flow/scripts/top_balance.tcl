# Top clock balance procedures

# Sourced by the step after the tree (flow/scripts/top_post_cts.tcl) and by
# the step after global routing (flow/lysithea_rww/post_grt.tcl). The
# partitions' registers hang below each partition pin by the mean latency
# that the partition's abstract step measured, and the top's own registers
# are set 0.2 ns ahead of the partitions' mean.

# Late arrivals at the slow corner, where the budget is set
proc balance_pin_latency {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
        error "top_balance: no clock arrival at $name"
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
        error "top_balance: no clk_chan register with a clock arrival"
    }
    return [expr {$sum / $count}]
}

proc balance_deficit {internal {estimate 1}} {
    if {$estimate} {
        estimate_parasitics -placement
    }
    set sum 0.0
    foreach quad {0 1 2 3} {
        set sum [expr {$sum + [balance_pin_latency u_quad$quad/clk]}]
    }
    set partitions [expr {$sum / 4 + $internal}]
    set top [balance_top_latency]
    set target [expr {$partitions - 0.2}]
    puts [format "top_balance: partition registers %.3f ns, top registers %.3f ns, target %.3f ns" \
        $partitions $top $target]
    return [expr {$target - $top}]
}

# Put one delay stage ahead of the given buffers, on their common input net
proc balance_stage {names index {master_name sg13g2_buf_4}} {
    set block [ord::get_db_block]
    set first [$block findInst [lindex $names 0]]
    set net [[$first findITerm A] getNet]
    set box [$first getBBox]
    set master [[ord::get_db] findMaster $master_name]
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
    $inst setLocation [expr {[$box xMin] - 12000 - 3000 * ($index % 10)}] [expr {[$box yMin] + 3780 * (($index % 100) / 10)}]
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

# Mean clock arrival at the registers of one clock
proc balance_clock_latency {clock {estimate 1}} {
    if {$estimate} {
        estimate_parasitics -placement
    }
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
        error "top_balance: no $clock register with a clock arrival"
    }
    return [expr {$sum / $count}]
}

proc balance_mux_output {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
            return [list $inst [get_property $pin arrival_max_rise]]
        }
    }
    error "top_balance: no $pattern"
}

# The hclk test mux's scan input: its input on the scan_clk net that the
# channel test mux shares, through the delay chain once it stands
proc balance_scan_pin {hclk_mux chan_mux} {
    foreach iterm [$hclk_mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "S"} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other getInst] eq $chan_mux} {
                    return $iterm
                }
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match clk_balance_* [$driver getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    error "top_balance: no scan_clk input shared by the test muxes"
}
