# lysithea_rww steps after global routing

# The top's own clk_chan groups are balanced again on the global routes, as
# in the partition, and the design and timing repair follows in the same
# session. The partitions are balanced against the top's tree by the pin
# matching after the tree, and stay out of the groups.
set ::balance_clock clk_chan
set ::balance_skip_masters {rww_quad}
set ::balance_skip_cells {u_rate_mux/*}
source [file join [file dirname [file normalize [info script]]] .. scripts route_balance.tcl]
