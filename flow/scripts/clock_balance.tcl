# Partition clock balance

# The tree builder balances each net that it is given on its own. The
# registers behind a clock gate sit a gate and two or three buffers deeper
# than the free ones, and the bands' branches differ by the spine's wire.
# Each subtree root (a band's free tree, a clock gate, an SRAM clock pin)
# gets a chain of buffers ahead of it that brings the mean arrival of its
# sinks to the latest group's mean, so that the whole partition shares one
# window. Delay is only added, never taken out.
#
# A caller may narrow the sinks before sourcing this file: ::balance_clock
# names the one clock whose registers count, and ::balance_skip_masters lists
# masters whose clock pins are left out (the top leaves its partitions,
# which are balanced against the top's tree separately), and
# ::balance_skip_cells lists instance name patterns that stay out.
set block [ord::get_db_block]
set ::balance_master [[ord::get_db] findMaster sg13g2_buf_2]
set ::balance_count 0

# The clock pins that count
proc balance_pins {} {
    if {[info exists ::balance_clock]} {
        set registers [all_registers -clock $::balance_clock -edge_triggered]
    } else {
        set registers [all_registers -edge_triggered]
    }
    set pins {}
    foreach pin [get_pins -of_objects $registers -filter "is_clock==1"] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[info exists ::balance_skip_masters] && [lsearch -exact $::balance_skip_masters [$master getName]] >= 0} {
            continue
        }
        if {[info exists ::balance_skip_cells]} {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[llength [lmap pattern $::balance_skip_cells {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
                continue
            }
        }
        lappend pins $pin
    }
    return $pins
}

# Find the subtree root above a clock pin
# Returns the iterm where delay goes: a clock gate's CLK, a free tree
# buffer's A, or the pin itself for an SRAM.
proc balance_root {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
    }
    set current $iterm
    for {set depth 0} {$depth < 24} {incr depth} {
        set net [$current getNet]
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            return [$inst findITerm CLK]
        }
        if {[string match clk_free_*_buf [$inst getName]]} {
            return [$inst findITerm A]
        }
        set current [$inst findITerm A]
        if {$current eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Mean sink arrival of every subtree root
proc balance_groups {} {
    set groups [dict create]
    foreach pin [balance_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set root [balance_root $iterm]
        if {$root eq ""} {
            error "clock_balance: no subtree root above [get_full_name $pin]"
        }
        set key "[[$root getInst] getName]/[[$root getMTerm] getName]"
        dict lappend groups $key $arrival
    }
    set means [dict create]
    dict for {key arrivals} $groups {
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        dict set means $key [list [expr {$sum / [llength $arrivals]}] [llength $arrivals]]
    }
    return $means
}

# Put a chain of buffers ahead of one pin
proc balance_chain {key stages} {
    set block [ord::get_db_block]
    set slash [string last / $key]
    set inst [$block findInst [string range $key 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $key [expr {$slash + 1}] end]]
    # Stand the chain beside the pin, on the logic's side of an SRAM
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set step 4000
    if {[[$inst getMaster] isBlock]} {
        set body [$inst getBBox]
        if {[$box yMin] > ([$body yMin] + [$body yMax]) / 2} {
            set y [expr {[$body yMax] + 2000}]
        } else {
            set y [expr {[$body yMin] - 6000}]
            set step -4000
        }
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [$iterm getNet]
        set name clock_balance_$::balance_count
        set buffer [odb::dbInst_create $block $::balance_master $name]
        set out [odb::dbNet_create $block clock_balance_net_$::balance_count]
        $iterm disconnect
        $iterm connect $out
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation $x [expr {$y + $step * $stage}]
        $buffer setPlacementStatus PLACED
        incr ::balance_count
    }
    $inst setDoNotTouch $held
}

# Report the window
proc balance_report {label} {
    set low 1e9
    set high -1e9
    foreach pin [balance_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
            continue
        }
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    puts [format "clock_balance: %s: sinks from %.3f to %.3f ns, spread %.3f ns" $label $low $high [expr {$high - $low}]]
}

# The closing repair sources this file for its procedures only
if {[info exists ::clock_balance_procedures_only] && $::clock_balance_procedures_only} {
    return
}

# Add delay in rounds, measuring the stage delay as it goes
balance_report "before"
# Early rounds count a stage as 0.13 ns, longer than a buf_2 stage
# measures, so that no group overshoots the target and lifts it; the last
# round rounds to the nearest stage at 0.10 ns.
set rounds 4
for {set round 0} {$round < $rounds} {incr round} {
    if {$round < $rounds - 1} {
        set stage_delay 0.13
        set rounding 0.0
    } else {
        set stage_delay 0.10
        set rounding 0.5
    }
    set means [balance_groups]
    set target -1e9
    dict for {key entry} $means {
        set target [expr {max($target, [lindex $entry 0])}]
    }
    set chains {}
    dict for {key entry} $means {
        set stages [expr {int(floor(($target - [lindex $entry 0]) / $stage_delay + $rounding))}]
        if {$stages > 0} {
            dict set chains $key $stages
        }
    }
    set latest [lrange [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap {key entry} $means {list $key [lindex $entry 0]}]]] 0 7]
    puts "clock_balance: latest groups $latest"
    puts [format "clock_balance: round %d, target %.3f ns, %d groups, %d to delay" $round $target \
        [dict size $means] [dict size $chains]]
    if {![dict size $chains]} {
        break
    }
    dict for {key stages} $chains {
        puts [format "clock_balance:   %s at %.3f ns (%d sinks), %d stages" $key \
            [lindex [dict get $means $key] 0] [lindex [dict get $means $key] 1] $stages]
        balance_chain $key $stages
    }
    global_connect
    estimate_parasitics -placement
}
balance_report "after"

# Keep the chains out of timing repair
foreach inst [$block getInsts] {
    if {[string match clock_balance_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "clock_balance: $::balance_count delay buffers"
