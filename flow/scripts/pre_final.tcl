# Steps ahead of the final database

set scripts [file dirname [file normalize [info script]]]
source [file join $scripts held_supplies.tcl]
source [file join $scripts port_nets.tcl]
source [file join $scripts halo_fill.tcl]
