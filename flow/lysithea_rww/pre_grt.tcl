# lysithea_rww steps ahead of global routing

# Take the clock nets to Metal5 and TopMetal1
# The trunks cross up to 2 mm of the top strip and the branches another
# 1.4 mm, where the two top layers have the least resistance.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-$::env(MAX_ROUTING_LAYER)

# Wire resistance and capacitance of each corner, TopMetal1 included
source [file join [file dirname [file normalize [info script]]] top_rc.tcl]

set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts pin_diodes.tcl]
source [file join $scripts gate_diodes.tcl]
gate_diodes halo
source [file join $scripts block_pin_diodes.tcl]
block_pin_diodes
global_connect
detailed_placement
check_placement -verbose
