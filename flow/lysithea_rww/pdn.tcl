# Lysithea-RWW top power grid

# Connect supplies
# VDDARRAY! is the SRAM array supply and runs on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1 and TopMetal1 straps that continue the partitions' own
# The strap offset and pitch come from the partition outline, so each top
# strap lines up with a partition power pin. TopMetal2 stays empty for the
# chip's straps, and the keep-out's obstructions cut every strap there.
set strap_pitch $::env(STRAP_PITCH)
set strap_width $::env(STRAP_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross each SRAM's upright Metal4 supplies with Metal5 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -voltage_domains CORE -halo {10 10 10 10}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -spacing 7.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
