# Antenna diodes at the partition's input pins

# The partition's abstract carries no antenna values, so the top's routes
# to an input pin are checked without the gates behind it. A diode beside
# each input pin protects those gates in the merged layout.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
    error "pin_diodes: no sg13g2_antennanp"
}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    set name [string map {[ _ ] _} "pin_diode_[$bterm getName]"]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
}
global_connect
detailed_placement
check_placement -verbose
puts "pin_diodes: $count diodes at the input pins"
