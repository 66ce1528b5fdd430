# Lysithea-RWW top constraints

source /opt/signoff/sdc.tcl

# Select the mode
# The flow runs with no SIGNOFF_MODE and times func_full with scan_en left
# free, so that shift paths get hold repair on the same trees.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "scan_shift"}]

# Source clocks
# The rate mux keeps its own synchronizers on both sources in every mode.
create_clock -name clk_full -period 8.680 [get_ports clk_full]
create_clock -name clk_slow -period 13.020 [get_ports clk_slow]
set_clock_uncertainty -setup 0.304 [get_clocks clk_full]
set_clock_uncertainty -setup 0.456 [get_clocks clk_slow]

# Fabric clock or shift clock
if {$shift} {
    create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
    set_clock_uncertainty -setup 1.400 [get_clocks scan_clk]
} else {
    create_clock -name hclk -period 10.000 [get_ports hclk]
    set_clock_uncertainty -setup 0.350 [get_clocks hclk]
}

# Rate mux
# The select is a channel register, so each mode is fixed on the enable pin
# of the NAND gate that it turns off, and clk_chan is created from the
# selected source alone. The gate that stays on keeps its gating check.
set rate_mux_out [get_pins u_rate_mux/u_out_nand/u_cell/Y]
if {$mode eq "func_slow"} {
    set source clk_slow
    set source_period 13.020
    # Turn off the clk_full gate, as the slow rate select does
    set_case_analysis 0 [get_pins u_rate_mux/u_full_gate/u_cell/B]
} else {
    set source clk_full
    set source_period 8.680
    # Turn off the clk_slow gate, as the full rate select and a reset do
    set_case_analysis 0 [get_pins u_rate_mux/u_slow_gate/u_cell/B]
}
if {!$shift} {
    # Create clk_chan at the rate mux output from the selected source only
    create_generated_clock -name clk_chan -source [get_ports $source] -master_clock $source \
        -combinational $rate_mux_out
    set_clock_uncertainty -setup [format %.3f [expr {0.035 * $source_period}]] [get_clocks clk_chan]
}
set_clock_uncertainty -hold 0.050 [all_clocks]

# Test muxes
# Select scan_clk on both trees and hold every reset inactive in shift
set_case_analysis $shift [get_ports scan_mode]
if {$mode ne "flow"} {
    # Hold scan enable at its mode's value, which the flow leaves free
    set_case_analysis $shift [get_ports scan_en]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load at the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port clocks
# The specification's rate port budgets count from the selected source at
# its port, and the AHB budgets from hclk at its port. In shift every
# register runs on scan_clk, and those ports, like the scan ports in every
# mode, take budgets of this level that count from the mean clock arrival at
# the registers.
if {$shift} {
    set channel [at_mean_arrival scan_clk]
    set fabric [at_mean_arrival scan_clk]
    set channel_scan $channel
    set fabric_scan $channel
} else {
    set channel [list -clock $source]
    set fabric [list -clock hclk]
    set channel_scan [at_mean_arrival clk_chan]
    set fabric_scan [at_mean_arrival hclk]
}

# Detector inputs
set detector [get_ports {det_bit[*] det_valid[*] det_dropout[*]}]
set_input_delay {*}$channel -max 4.300 $detector
set_input_delay {*}$channel -min 0.400 $detector

# Write formatter inputs and rewrite ready
set formatter [get_ports {fmt_bit[*] fmt_valid fmt_tag[*] rw_req_ready}]
set_input_delay {*}$channel -max 3.500 $formatter
set_input_delay {*}$channel -min 0.400 $formatter

# Rewrite request outputs
set request [get_ports {rw_req_valid rw_req_tag[*] rw_req_mask[*]}]
set_output_delay {*}$channel -max 3.900 $request
set_output_delay {*}$channel -min 0.000 $request

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 4.500 $ahb_inputs
set_input_delay {*}$fabric -min 0.000 $ahb_inputs
set_output_delay {*}$fabric -max 4.500 $ahb_outputs
set_output_delay {*}$fabric -min 0.000 $ahb_outputs

# Scan ports
# Chains 0 to 17 run on the channel tree and chains 18 and 19 on the fabric
# tree. In shift a quarter of the 40 ns goes to the tester on each side. In
# functional modes the chain ends are ordinary register outputs, which
# nothing samples, and keep the budgets of their neighbours.
set channel_scan_in {}
set channel_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend channel_scan_in "scan_in\[$chain\]"
    lappend channel_scan_out "scan_out\[$chain\]"
}
set channel_scan_in [get_ports $channel_scan_in]
set channel_scan_out [get_ports $channel_scan_out]
set fabric_scan_in [get_ports {scan_in[18] scan_in[19]}]
set fabric_scan_out [get_ports {scan_out[18] scan_out[19]}]
if {$shift} {
    set_input_delay {*}$channel_scan -max 10.000 [get_ports {scan_in[*] scan_en scan_mode}]
    set_input_delay {*}$channel_scan -min 0.400 [get_ports {scan_in[*] scan_en scan_mode}]
    set_output_delay {*}$channel_scan -max 10.000 [get_ports {scan_out[*]}]
    set_output_delay {*}$channel_scan -min 0.000 [get_ports {scan_out[*]}]
} else {
    set_input_delay {*}$channel_scan -max 3.500 [get_ports scan_mode]
    set_input_delay {*}$channel_scan -min 0.400 [get_ports scan_mode]
    set_input_delay {*}$channel_scan -max 3.500 $channel_scan_in
    set_input_delay {*}$channel_scan -min 0.400 $channel_scan_in
    set_input_delay {*}$fabric_scan -max 4.500 $fabric_scan_in
    set_input_delay {*}$fabric_scan -min 0.000 $fabric_scan_in
    set_output_delay {*}$channel_scan -max 3.900 $channel_scan_out
    set_output_delay {*}$channel_scan -min 0.000 $channel_scan_out
    set_output_delay {*}$fabric_scan -max 4.500 $fabric_scan_out
    set_output_delay {*}$fabric_scan -min 0.000 $fabric_scan_out
}

# Scan enable
# Every sign-off mode holds it by case analysis. In the flow it is left
# free, so that the shift paths into SCD are timed and get hold repair.
if {$mode eq "flow"} {
    set_input_delay {*}$channel_scan 0.000 [get_ports scan_en]
    # Bound scan_en to SCE by the shift cycle, not the channel cycle
    # It only switches between shift and capture. In shift the tester takes
    # 10 ns of the 40 ns cycle, which leaves 30 ns to every SCE pin, the
    # partitions' 20 ns from their own pins included.
    set_max_delay 30.000 -ignore_clock_latency -from [get_ports scan_en]
} elseif {!$shift} {
    set_input_delay {*}$channel_scan -max 3.500 [get_ports scan_en]
    set_input_delay {*}$channel_scan -min 0.400 [get_ports scan_en]
}

# Asynchronous resets
# Each reset is taken asynchronously by the first stages of its own
# synchronizers, which must all see it within one period of their fastest
# clock. Hold has no meaning for an asynchronous assertion.
# Bound chan_rst_n to the channel, bridge and rate mux synchronizers
set_max_delay 8.680 -ignore_clock_latency -from [get_ports chan_rst_n]
# Drop the hold check of the asynchronous channel reset
set_false_path -hold -from [get_ports chan_rst_n]
# Bound hresetn to the fabric reset synchronizer
set_max_delay 10.000 -ignore_clock_latency -from [get_ports hresetn]
# Drop the hold check of the asynchronous fabric reset
set_false_path -hold -from [get_ports hresetn]

# Crossings between asynchronous clocks
# Each pair below ends in two-flop synchronizers, or in data that its
# handshake holds stable: the rate mux's select copies and enables between
# the sources and clk_chan, and the register bridge between clk_chan and
# hclk. The bound of the faster period keeps the bits of a crossing together,
# and no hold check applies.
set crossings [dict create \
    func_full {clk_full clk_slow clk_slow clk_full clk_chan clk_slow clk_slow clk_chan hclk clk_chan clk_chan hclk} \
    func_slow {clk_full clk_slow clk_slow clk_full clk_chan clk_full hclk clk_chan clk_chan hclk} \
    scan_shift {clk_full clk_slow clk_slow clk_full scan_clk clk_full scan_clk clk_slow clk_full scan_clk}]
dict set crossings flow [dict get $crossings func_full]
set periods [dict create clk_full 8.680 clk_slow 13.020 clk_chan $source_period hclk 10.000 scan_clk 40.000]
foreach {from to} [dict get $crossings $mode] {
    set bound [expr {min([dict get $periods $from], [dict get $periods $to])}]
    # Bound the crossing between asynchronous clocks by the faster period
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Drop the hold check of the crossing
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
