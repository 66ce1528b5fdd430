# Top tree balance and timing repair

# Read the constraints again on the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source [file join [file dirname [file normalize [info script]]] .. lysithea_rww top_rc.tcl]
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

# Balance procedures shared with the step after global routing
source [file join [file dirname [file normalize [info script]]] top_balance.tcl]

# Match the four partition pins
# A small stage ahead of each early branch buffer, until every pin is within
# 0.09 ns of the latest one.
estimate_parasitics -placement
set pin_stages 0
for {set round 0} {$round < 8} {incr round} {
    set arrivals {}
    foreach quad {0 1 2 3} {
        lappend arrivals [balance_pin_latency u_quad$quad/clk]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set early {}
    foreach quad {0 1 2 3} arrival $arrivals {
        if {$arrival < $latest - 0.09} {
            lappend early $quad
        }
    }
    puts "top_post_cts: partition pins at [lmap arrival $arrivals {format %.3f $arrival}] ns"
    if {![llength $early]} {
        break
    }
    foreach quad $early {
        balance_stage [list clk_quad${quad}_branch] [expr {200 + $pin_stages}] sg13g2_buf_2
        incr pin_stages
    }
    estimate_parasitics -placement
}
puts "top_post_cts: $pin_stages stages match the partition pins"

# Balance the top's own groups
# Each clock gate, the free registers' root and each SRAM clock pin gets a
# chain that brings its sinks' mean to the latest group's, as in the
# partition. Only clk_chan counts, and the partitions stand apart. The rate
# mux's own registers are clocked at its output, ahead of the test mux, by
# design, and stay out as well.
set ::balance_clock clk_chan
set ::balance_skip_masters {rww_quad}
set ::balance_skip_cells {u_rate_mux/*}
estimate_parasitics -placement
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
global_connect
detailed_placement

# Delay the top's tree until its registers sit 0.2 ns ahead of the
# partitions' mean, which keeps the rewrite request registers under the
# 3.70 ns of their output budget. The stages go ahead of the trunk buffer
# above the top root and the free registers' root.
set deficit [balance_deficit $internal]
set stages 0
set late_top {clk_top_trunk}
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

# Delay scan_clk into the hclk test mux
# In shift both trees run on scan_clk, and their port registers must lie
# within 2% of the shift period of the mean. Functional modes need no such
# relation, and every AHB-Lite input pays the hclk tree's insertion in hold
# delay, so the delay goes on the scan input of the hclk test mux alone.
# Its length is the difference of the two trees below their muxes, at about
# 0.14 ns a stage.
lassign [balance_mux_output u_chan_test_mux*u_cell] chan_mux chan_out
lassign [balance_mux_output u_hclk_test_mux*u_cell] hclk_mux hclk_out
set chan_below [expr {[balance_top_latency] - $chan_out}]
set hclk_below [expr {[balance_clock_latency hclk] - $hclk_out}]

set scan_pin [balance_scan_pin $hclk_mux $chan_mux]
set hclk_stages [expr {max(0, int(round(($chan_below - $hclk_below) / 0.14)))}]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set box [$hclk_mux getBBox]
set held [$hclk_mux isDoNotTouch]
$hclk_mux setDoNotTouch 0
for {set stage 0} {$stage < $hclk_stages} {incr stage} {
    set net [$scan_pin getNet]
    set name clk_balance_[expr {100 + $stage}]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $scan_pin disconnect
    $scan_pin connect $out
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation [expr {[$box xMin] - 6000 - 3000 * ($stage % 10)}] [expr {[$box yMin] + 3780 * ($stage / 10)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}
$hclk_mux setDoNotTouch $held
puts [format "top_post_cts: %d stages ahead of the hclk test mux's scan input, trees %.3f and %.3f ns below the muxes" \
    $hclk_stages $chan_below $hclk_below]
global_connect
detailed_placement

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
report_worst_slack -max
report_worst_slack -min

# Legalize the repair buffers
detailed_placement
check_placement -verbose
