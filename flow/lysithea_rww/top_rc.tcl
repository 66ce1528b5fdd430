# lysithea_rww wire resistance and capacitance of each corner

# Give TopMetal1 its resistance and capacitance
# The platform's layer values stop at Metal5, so the estimates on the global
# routes took every TopMetal1 segment as free, and long nets read 1.2 to 1.5
# times under sign-off's extraction in the median (run 17). The values
# follow the technology LEF, as the platform's Metal5 values do (8.6e-5
# pF/um there against 8.9e-5 from the LEF): RPERSQ 0.021 ohm over the
# 1.64 um width, and CPERSQDIST 5.64e-6 pF/um2 over the width plus an
# EDGECAPACITANCE of 5.08e-5 pF/um on each side. corner_rc.tcl scales the
# capacitance of each corner as sign-off's extraction does.
set ::corner_rc_extra [list "set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.10E-04"]
source [file join [file dirname [file normalize [info script]]] .. scripts corner_rc.tcl]
