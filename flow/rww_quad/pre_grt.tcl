# rww_quad steps ahead of global routing

set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts corner_rc.tcl]
# The strip's routing capacity is read from the SRAM halo blockages as the
# floorplan drew them, before the diodes' step cuts them
source [file join $scripts strip_routing.tcl]
source [file join $scripts pin_diodes.tcl]
source [file join $scripts gate_diodes.tcl]
gate_diodes halo
global_connect
detailed_placement
check_placement -verbose
