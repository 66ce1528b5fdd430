# lysithea_rww steps ahead of global routing

# Take the clock nets to Metal5 and TopMetal1
# The trunks cross up to 2 mm of the top strip and the branches another
# 1.4 mm, where the two top layers have the least resistance.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-$::env(MAX_ROUTING_LAYER)

# Give TopMetal1 its resistance and capacitance
# The platform's layer values stop at Metal5, so the estimates on the global
# routes took every TopMetal1 segment as free: the top's registers read
# 0.5 ns earlier on the global routes than on the placement estimate, and
# long nets 1.2 to 1.5 times under sign-off's extraction in the median (run
# 17). The values follow the technology LEF, as the platform's Metal5 values
# do (8.6e-5 pF/um there against 8.9e-5 from the LEF): RPERSQ 0.021 ohm over
# the 1.64 um width, and CPERSQDIST 5.64e-6 pF/um2 over the width plus an
# EDGECAPACITANCE of 5.08e-5 pF/um on each side.
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.10E-04

set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts load_diodes.tcl]
source [file join $scripts macro_diodes.tcl]
source [file join $scripts pin_diodes.tcl]
