# lysithea_rww steps after global routing

# The top's own clk_chan groups are balanced again on the global routes, as
# in the partition, and the design and timing repair follows in the same
# session (flow/scripts/route_balance.tcl). The rate mux's own registers are
# clocked ahead of the test mux by design and stay out. The group balance
# moves the groups to their common mean; the partition pins are then matched
# again, and the top's tree as a whole is moved to 0.2 ns ahead of the
# partitions' mean, on the global routes' parasitics, and repaired once
# more. On placement estimates, the step after the tree had set it there,
# and the global routes read the top's registers 0.5 ns earlier (a trial of
# this step on the placement of commit 4606d88).
set ::balance_clock clk_chan
set ::balance_skip_masters {rww_quad}
set ::balance_skip_cells {u_rate_mux/*}
set ::top_scripts [file join [file dirname [file normalize [info script]]] .. scripts]

proc top_grt_estimate {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

proc top_grt_shift {} {
    source [file join $::top_scripts top_balance.tcl]
    set handle [open $::env(QUAD_LATENCY_FILE)]
    set internal [string trim [read $handle]]
    close $handle
    if {![string is double -strict $internal]} {
        error "post_grt: no latency in $::env(QUAD_LATENCY_FILE)"
    }
    set block [ord::get_db_block]

    # Match the partition pins again, at about 0.13 ns a sg13g2_buf_2 stage
    # on the branch (0.105 to 0.149 ns each in a trial)
    global_route -start_incremental
    set arrivals {}
    foreach quad {0 1 2 3} {
        lappend arrivals [balance_pin_latency u_quad$quad/clk]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set pin_stages 0
    foreach quad {0 1 2 3} arrival $arrivals {
        set stages [expr {int(round(($latest - $arrival) / 0.13))}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            balance_stage [list clk_quad${quad}_branch] [expr {300 + $pin_stages}] sg13g2_buf_2
            incr pin_stages
        }
    }
    puts "post_grt: partition pins at [lmap arrival $arrivals {format %.3f $arrival}] ns, $pin_stages stages added"

    # Move the top's tree, at 0.13 ns a sg13g2_buf_4 stage
    set pair {clk_top_trunk}
    set deficit [balance_deficit $internal 0]
    set stages [expr {int(round($deficit / 0.13))}]
    set added 0
    set removed 0
    for {set stage 0} {$stage < $stages} {incr stage} {
        set pair [list [balance_stage $pair [expr {400 + $stage}]]]
        incr added
    }
    while {$stages < 0} {
        set root [$block findInst clk_top_trunk]
        set net [[$root findITerm A] getNet]
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match clk_balance_* [$driver getName]] || [llength [$net getITerms]] != 2} {
            break
        }
        balance_undo [$driver getName]
        incr stages
        incr removed
    }
    detailed_placement
    global_route -end_incremental
    top_grt_estimate
    set left [balance_deficit $internal 0]
    puts [format "post_grt: top tree %+.3f ns from its target, %d stages added, %d taken out, %.3f ns left" \
        $deficit $added $removed $left]
    balance_report "global routes, after the top's shift"

    # Match the hclk tree to the channel tree in shift again
    # The chain ahead of the hclk test mux's scan input was set on placement
    # estimates after the tree, at about 0.14 ns a sg13g2_buf_4 stage, and
    # run 19 missed hold between the two trees in shift by 0.070 ns.
    lassign [balance_mux_output u_chan_test_mux*u_cell] chan_mux chan_out
    lassign [balance_mux_output u_hclk_test_mux*u_cell] hclk_mux hclk_out
    set chan_below [expr {[balance_top_latency] - $chan_out}]
    set hclk_below [expr {[balance_clock_latency hclk 0] - $hclk_out}]
    set scan_pin [balance_scan_pin $hclk_mux $chan_mux]
    set chain {}
    set net [$scan_pin getNet]
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match clk_balance_* [$driver getName]] || [llength [$net getITerms]] != 2} {
            break
        }
        lappend chain [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    set wanted [expr {max(0, int(round(($chan_below - $hclk_below) / 0.14)))}]
    set present [llength $chain]
    global_route -start_incremental
    for {set stage $present} {$stage < $wanted} {incr stage} {
        if {![llength $chain]} {
            error "post_grt: no stage ahead of the hclk test mux's scan input to add to"
        }
        lappend chain [balance_stage [list [lindex $chain end]] [expr {500 + $stage}]]
    }
    for {set stage $present} {$stage > $wanted} {incr stage -1} {
        balance_undo [lindex $chain 0]
        set chain [lrange $chain 1 end]
    }
    detailed_placement
    global_route -end_incremental
    top_grt_estimate
    puts [format "post_grt: trees %.3f and %.3f ns below the test muxes, %d stages ahead of the hclk scan input (were %d)" \
        $chan_below $hclk_below $wanted $present]
}

source [file join $::top_scripts route_balance.tcl]

# Move the top's tree and repair again on it
top_grt_shift
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_design.rpt
top_grt_estimate
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_timing.rpt
top_grt_estimate
balance_report "global routes, after the second repair"
report_worst_slack -max
report_worst_slack -min

# Diodes beside the gates that the second repair put on the nets from
# outside, and beside the partition inputs whose nets it changed
# (flow/scripts/gate_diodes.tcl, flow/scripts/block_pin_diodes.tcl)
source [file join $::top_scripts block_pin_diodes.tcl]
global_route -start_incremental
gate_diodes
block_pin_diodes
global_connect
detailed_placement
global_route -end_incremental
