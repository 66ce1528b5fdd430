# rww_quad partition constraints

source /opt/signoff/sdc.tcl

# Select mode
# The flow runs with no SIGNOFF_MODE and times func_full with scan_en left
# free, so that shift paths get hold repair on the same tree.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set views_only [expr {[info exists ::env(ABSTRACT_VIEW)] && $::env(ABSTRACT_VIEW)}]

# Channel clock or shift clock
if {$mode eq "scan_shift"} {
    set clock scan_clk
    set period 40.000
    set setup_uncertainty 1.400
} elseif {$mode eq "func_slow"} {
    set clock clk_chan
    set period 13.020
    set setup_uncertainty 0.456
} else {
    set clock clk_chan
    set period 8.680
    set setup_uncertainty 0.304
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
set_clock_uncertainty -hold 0.050 [get_clocks $clock]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan enable and reset by mode
# In scan shift the top holds the partition reset inactive through scan_mode.
if {$mode eq "scan_shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports rst_n]
} elseif {$mode ne "flow"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drive and load at the boundary
# Timing views are written without a driving cell, which would otherwise be
# counted into every arc of the model.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
if {!$views_only} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets against the mean clock arrival inside the partition
set budget [at_mean_arrival $clock]

# Detector inputs, south edge
# The top gives 4.3 ns max and 0.4 ns min at its ports against the source
# clock at its port. Its own share is the port buffer and about 20 um of wire
# (0.15 ns max, 0.05 ns min). The budget here counts from the reference
# register, which the clock reaches after the top's tree to this pin and the
# partition's own tree below it. At the fast corner, where hold is judged,
# the two take up to about 1.0 and 0.96 ns (partition views of run 18), so
# the min budget is 0.4 + 0.05 - 1.95 = -1.5 ns. At the slow corner, where
# setup is judged, they take at least 1.4 ns to the pin (1.44 to 1.58 ns on
# the global routes of run 19) and 1.8 ns below it (a mean of 1.93 ns), so
# data arrives at most 4.3 + 0.15 - 3.2 = 1.25 ns after the reference
# register's clock, and the max budget is 1.5 ns. Runs 10 to 18 took the
# max as 3.0 ns, with the partition's own tree left out, and the det_*
# paths then had too little room at the slow corner for the hold delay
# that the fast corner needs (run 18: hold -0.143 ns, and the repair on the
# global routes stopped at -0.061 ns on verify_bit[3] for lack of setup
# room). The hold delay on these inputs is placed in the side strip next to
# the input registers.
set detector [get_ports {det_bit[*] det_valid[*] det_dropout[*]}]
set_input_delay {*}$budget -max 1.500 $detector
set_input_delay {*}$budget -min -1.500 $detector

# North inputs from top registers
# The top launches from clk_chan registers balanced with these within 0.7 ns.
# Its share is 0.45 ns clock to output, up to 2.2 ns of buffered route across
# the top strip and the 0.7 ns skew, 3.35 ns in all, given 5.0 ns. The
# partition keeps 8.680 - 0.304 - 5.0 = 3.376 ns to its input registers. The
# min budget is the top's fastest clock to output (0.1 ns), so hold against
# the skew is repaired at the top, which sees this pin's hold arc.
set north_inputs [get_ports {rst_n wr_bit[*] wr_valid wr_tag[*] cfg_*}]
set_input_delay {*}$budget -max 5.000 $north_inputs
set_input_delay {*}$budget -min 0.100 $north_inputs

# North outputs to top registers
# The top's share is up to 2.2 ns of route to the mapper, its 0.1 ns setup
# and the 0.7 ns skew, given 5.0 ns. The output registers keep 3.376 ns for
# clock to output and the port buffer.
set north_outputs [get_ports {rep_valid[*] rep_class[*] rep_tag[*] rep_errors[*] lock_lost[*] locked[*] busy[*]}]
set_output_delay {*}$budget -max 5.000 $north_outputs
set_output_delay {*}$budget -min 0.000 $north_outputs

# Scan ports
# The chain ends feed top ports through the top's buffers. In shift half of
# the 40 ns goes to the top. The top's scan_in ports give 0.4 ns min against
# the mean register arrival of the chip, its buffers to this pin add to it,
# and this partition's mean stands within 0.3 ns of the chip's (the clock
# budget in the specification), so scan_in takes 0.0 ns min here and the top
# pads whatever its own timing of this pin's hold arc still needs. In
# functional modes the chain ends are ordinary register outputs and take the
# north budget. The flow, which times shift and capture on the channel clock,
# takes the functional maximum and the shift minimum.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
    set_input_delay {*}$budget -max 5.000 $scan_inputs
    set_input_delay {*}$budget -min 0.000 $scan_inputs
    set_output_delay {*}$budget -max 5.000 $scan_outputs
    set_output_delay {*}$budget -min 0.000 $scan_outputs
} elseif {$mode eq "scan_shift"} {
    set_input_delay {*}$budget -max 20.000 $scan_inputs
    set_input_delay {*}$budget -min 0.000 $scan_inputs
    set_output_delay {*}$budget -max 20.000 $scan_outputs
    set_output_delay {*}$budget -min 0.000 $scan_outputs
} else {
    set_input_delay {*}$budget -max 5.000 $scan_inputs
    set_input_delay {*}$budget -min 0.100 $scan_inputs
    set_output_delay {*}$budget -max 5.000 $scan_outputs
    set_output_delay {*}$budget -min 0.000 $scan_outputs
}

# Scan enable
# Every sign-off mode holds it by case analysis. In the flow it is left
# free, so that the shift paths into SCD are timed and get hold repair.
if {$mode eq "flow"} {
    set_input_delay {*}$budget 0.000 [get_ports scan_en]
    # Bound scan_en to SCE by the shift cycle, not the channel cycle
    # It only switches between shift and capture, with a 40 ns shift clock
    # of which the partition keeps 20 ns, as for the chain ends. The top
    # bounds the whole path from its port.
    set_max_delay 20.000 -ignore_clock_latency -from [get_ports scan_en]
} else {
    set_input_delay {*}$budget -max 5.000 [get_ports scan_en]
    set_input_delay {*}$budget -min 0.100 [get_ports scan_en]
}
