# Antenna diodes at the gates that the partitions drive

# The partition's abstract carries no antenna values, so a top route from a
# partition output is checked as if the driver's diffusion protected it from
# the start. A diode beside each gate that a partition drives protects it in
# the merged layout.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
    error "load_diodes: no sg13g2_antennanp"
}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rww_quad"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
                continue
            }
            set box [[$load getInst] getBBox]
            set diode [odb::dbInst_create $block $master "load_diode_$count"]
            [$diode findITerm A] connect $net
            $diode setLocation [$box xMax] [$box yMin]
            $diode setPlacementStatus PLACED
            incr count
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "load_diodes: $count diodes beside the gates that the partitions drive"
