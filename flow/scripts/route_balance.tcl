# Clock balance on the global routes

# Sourced after global routing, in its session, ahead of the timing repair.
# The balance after the tree was judged on placement estimates, which missed
# the routed band branches by up to 0.2 ns (0.61 ns of spread extracted
# against 0.24 estimated). Each subtree group gets stages added to or taken
# out of the chain ahead of it, towards the mean of every sink, on the global
# routes' parasitics, at the stage delay that the routed chains show (0.095 ns
# at the slow corner). A balance after detailed routing was tried and left
# nets that the router would not take up again. Ahead of detailed routing,
# in the router's session, the resizer would not repair hold after the
# balance (EST-0104), which left -0.233 ns on the det_* inputs (run 16): the
# repair of the flow's global-route step is therefore held back
# (SKIP_INCREMENTAL_REPAIR) and made here, once the groups stand where they
# are routed.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set ::clock_balance_procedures_only 1
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
foreach inst [$block getInsts] {
    if {[regexp {^clock_balance_(\d+)$} [$inst getName] -> number]} {
        set ::balance_count [expr {max($::balance_count, $number + 1)}]
    }
}
balance_report "global routes, before"

# Move every group towards the mean of all sinks
global_route -start_incremental
set means [balance_groups]
set sum 0.0
set count 0
dict for {key entry} $means {
    lassign $entry mean sinks
    set sum [expr {$sum + $mean * $sinks}]
    incr count $sinks
}
set target [expr {$sum / $count}]
set added 0
set removed 0
dict for {key entry} $means {
    set stages [expr {int(round(($target - [lindex $entry 0]) / 0.095))}]
    set slash [string last / $key]
    set inst [$block findInst [string range $key 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $key [expr {$slash + 1}] end]]
    if {$stages > 0} {
        balance_chain $key $stages
        incr added $stages
    }

    # Take stages out of the chain ahead of a late group
    while {$stages < 0} {
        set net [$iterm getNet]
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match clock_balance_* [$driver getName]] || [llength [$net getITerms]] != 2} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $driver setDoNotTouch 0
        $iterm disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $iterm connect $upstream
        $inst setDoNotTouch $touch
        incr stages
        incr removed
    }
}
puts [format "route_balance: groups to %.3f ns, %d stages added, %d taken out" $target $added $removed]
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_balance_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_route -end_incremental

# The chains were edited in the database, outside the resizer, which leaves
# their nets marked stale; only a placement estimate clears the marks, and
# the resizer refuses to start while any stand (EST-0104). The global
# routes' estimate then replaces it.
estimate_parasitics -placement
estimate_parasitics -global_routing
balance_report "global routes, after"

# Repair on the balanced tree, as the flow's global-route step does
report_worst_slack -max
report_worst_slack -min
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
balance_report "global routes, after repair"
report_worst_slack -max
report_worst_slack -min

# Diodes beside the gates that the repair put on the nets from outside
# (hold buffers behind an input port or ahead of an SRAM pin)
source [file join [file dirname [file normalize [info script]]] gate_diodes.tcl]
global_route -start_incremental
gate_diodes
global_connect
detailed_placement
global_route -end_incremental
