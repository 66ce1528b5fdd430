# rww_quad steps ahead of global routing

set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts corner_rc.tcl]
source [file join $scripts pin_diodes.tcl]
source [file join $scripts macro_diodes.tcl]
source [file join $scripts strip_routing.tcl]
