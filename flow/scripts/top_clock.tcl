# Top clock trunks and partition branches

# The source clocks enter on the west edge, and the rate and test muxes stand
# near the centroid of the four partition clock pins. Each source gets a
# trunk of large buffers about 700 um apart, the test mux output feeds one
# branch of two buffers to each partition pin, and the tree builder makes
# only the trees of the top's own registers below a root at the muxes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::trunk_dbu $dbu
set ::trunk_buffers {}

# Put a buffer on a net ahead of some of its loads, by odb
proc trunk_buffer {net master_name loads x y name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "top_clock: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    if {$inst eq "NULL" || $out eq "NULL"} {
        error "top_clock: cannot create $name"
    }
    foreach load $loads {
        $load disconnect
        $load connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation [expr {round($x * $::trunk_dbu)}] [expr {round($y * $::trunk_dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_buffers $inst
    return $out
}

proc trunk_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc trunk_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "top_clock: [$inst getName] drives nothing"
}

proc trunk_find {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Find the partition clock pins
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [trunk_find u_quad*]]
if {[llength $partitions] != 4} {
    error "top_clock: expected 4 partitions, found [llength $partitions]"
}
set pins {}
set pin_sum 0
set partition_top 0
foreach inst $partitions {
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    lappend pins [list $inst $iterm $x]
    set pin_sum [expr {$pin_sum + $x}]
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
set centre_x [expr {$pin_sum / 4}]
set partition_top [expr {double($partition_top) / $dbu}]
set centre_y [expr {$partition_top + 36.0}]

# Gather the muxes at the centroid
set rate_mux [trunk_find u_rate_mux*]
set chan_mux [lindex [trunk_find u_chan_test_mux*u_cell] 0]
set hclk_mux [lindex [trunk_find u_hclk_test_mux*u_cell] 0]
if {![llength $rate_mux] || $chan_mux eq "" || $hclk_mux eq ""} {
    error "top_clock: rate or test mux not found"
}
set cluster [concat $rate_mux [list $chan_mux $hclk_mux]]
foreach name {clk_full clk_slow scan_clk hclk} {
    foreach iterm [trunk_loads [[$block findBTerm $name] getNet]] {
        if {[lsearch -exact $cluster [$iterm getInst]] < 0} {
            lappend cluster [$iterm getInst]
        }
    }
}
# Take along the gates whose every load is in the mux
# Synthesis leaves some of the handshake's gates outside the mux's hierarchy,
# and a gate left at the west edge would put 2.8 mm of wire between two
# synchronizer stages.
for {set pass 0} {$pass < 4} {incr pass} {
    set added {}
    foreach inst $cluster {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach source [[$iterm getNet] getITerms] {
                set gate [$source getInst]
                if {![$source isOutputSignal] || [lsearch -exact $cluster $gate] >= 0 || [lsearch -exact $added $gate] >= 0} {
                    continue
                }
                set master [$gate getMaster]
                if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || \
                    [string match sg13g2_tie* [$master getName]]} {
                    continue
                }
                set inside 1
                foreach load [[$source getNet] getITerms] {
                    if {[$load isInputSignal] && [lsearch -exact $cluster [$load getInst]] < 0} {
                        set inside 0
                    }
                }
                if {$inside && ![llength [[$source getNet] getBTerms]]} {
                    lappend added $gate
                }
            }
        }
    }
    set cluster [concat $cluster $added]
}

set index 0
foreach inst $cluster {
    set x [expr {$centre_x - 40.0 + ($index % 8) * 10.0}]
    set y [expr {$centre_y + ($index / 8) * 3.78}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
}
puts "top_clock: [llength $cluster] mux cells at ([format %.1f $centre_x], [format %.1f $centre_y])"

# Size up the cells on the clock paths
# A port buffer that port buffering put on a clock input (sg13g2_buf_1 on
# scan_clk took 0.66 ns) becomes a fourth trunk stage at the muxes. The test
# muxes keep mux2_1 for its duty cycle (rtl/common/rww_clock_mux2.sv).
set resized 0
foreach name {clk_full clk_slow scan_clk hclk} {
    foreach iterm [trunk_loads [[$block findBTerm $name] getNet]] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
            incr resized
        }
    }
}
puts "top_clock: $resized cells on the clock paths sized up"

# Build the source trunks
# Stage one drives from the port, stage two stands halfway and stage three
# at the muxes, so that every trunk has the same buffers and lengths.
foreach name {clk_full clk_slow scan_clk hclk} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    set port_y [expr {double([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2 / $dbu}]
    set loads [trunk_loads $net]
    set last [trunk_buffer $net sg13g2_buf_16 $loads [expr {$centre_x - 60.0}] [expr {$centre_y + 8.0}] ${name}_trunk_3]
    set middle [trunk_buffer $net sg13g2_buf_16 [trunk_loads $net] [expr {$centre_x / 2}] $port_y ${name}_trunk_2]
    trunk_buffer $net sg13g2_buf_16 [trunk_loads $net] 12.0 $port_y ${name}_trunk_1
    puts "top_clock: $name trunk of 3 buffers to [llength $loads] loads"
}

# Split the channel clock at the test mux
# One root drives a branch to each partition pin and the root of the top's
# own tree.
set chan_net [trunk_output $chan_mux]
set chan_loads [trunk_loads $chan_net]
set chan_root [trunk_buffer $chan_net sg13g2_buf_16 $chan_loads $centre_x [expr {$centre_y + 12.0}] clk_chan_root]
set partition_loads [lmap item $pins {lindex $item 1}]
set top_loads {}
foreach iterm [trunk_loads $chan_root] {
    if {[lsearch -exact $partition_loads $iterm] < 0} {
        lappend top_loads $iterm
    }
}
set top_trunk [trunk_buffer $chan_root sg13g2_buf_16 $top_loads [expr {$centre_x - 10.0}] [expr {$centre_y + 12.0}] \
    clk_top_trunk]
set top_net [trunk_buffer $top_trunk sg13g2_buf_16 [trunk_loads $top_trunk] [expr {$centre_x - 20.0}] \
    [expr {$centre_y + 12.0}] clk_top_root]

# Give the top's free registers a root of their own
# The tree builder balances the registers on one net against the clock
# gates and SRAM pins of that net, and the gated registers then sit a gate
# and a tree deeper (2.91 to 3.71 ns at the slow corner in run 17). A
# sibling of the top root, beside it, drives the free registers, so that
# clock_balance.tcl can set each group's delay after the tree. Both hang
# below one trunk buffer, where the whole top tree is delayed against the
# partitions.
set free_loads {}
foreach iterm [trunk_loads $top_net] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]]} {
        lappend free_loads $iterm
    }
}
set free_net [trunk_buffer $top_net sg13g2_buf_16 $free_loads [expr {$centre_x - 30.0}] [expr {$centre_y + 12.0}] \
    clk_free_top_buf]
set free_input [[$block findInst clk_free_top_buf] findITerm A]
$free_input disconnect
$free_input connect $top_trunk

set quad 0
foreach item $pins {
    lassign $item inst iterm x
    set near [trunk_buffer $chan_root sg13g2_buf_16 [list $iterm] $x [expr {$partition_top + 8.0}] clk_quad${quad}_pin]
    trunk_buffer $chan_root sg13g2_buf_16 [list [[$block findInst clk_quad${quad}_pin] findITerm A]] \
        [expr {($x + $centre_x) / 2}] [expr {$partition_top + 16.0}] clk_quad${quad}_branch
    incr quad
}
puts "top_clock: branches to 4 partition pins, [llength $top_loads] loads on the top's tree, [llength $free_loads] of them free registers"

# Route the trunks and branches wide
# The clock nets run on Metal5 and TopMetal1 (FASTROUTE_TCL), and these
# get twice the width and spacing.
create_ndr -name clock_trunk -spacing {*2} -width {*2}
set wide 0
foreach inst $::trunk_buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr wide
        }
    }
}
puts "top_clock: $wide trunk and branch nets on the wide rule"

# Keep the trunks and branches out of timing repair
foreach inst $::trunk_buffers {
    $inst setDoNotTouch 1
}

# Nets for the tree builder: the top's own roots and each clock gate
set tree_nets [list $top_net $free_net [trunk_output $hclk_mux]]
set gates 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend tree_nets $net
            incr gates
        }
    }
}
set names [lmap net $tree_nets {$net getName}]
foreach name $names {
    if {[string first " " $name] >= 0 || [string first "\{" $name] >= 0} {
        error "top_clock: net name $name cannot pass to the tree builder"
    }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $names " "]}"
puts "top_clock: trees below 2 roots and $gates clock gates"
