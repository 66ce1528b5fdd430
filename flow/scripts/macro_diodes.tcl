# Antenna diodes at the SRAM address and control pins

# An SRAM address pin carries up to 82 of the 200 antenna ratio inside the
# macro (its LEF's ANTENNAMAXAREACAR), which check_antennas leaves out. A
# diode beside each pin joins the net before the route climbs to its driver.
# The stricter antenna deck read the memory enable and write enable of the
# track 0 SRAM at 211 and 207 (run 16), so the control pins get one too.
# The BIST pins are tied off next to the macro and need none.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
    error "macro_diodes: no sg13g2_antennanp"
}
set count 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || !([string match {*_ADDR\[*} $pin] || [regexp {^[AB]_(MEN|WEN|REN)$} $pin]) || [string match *BIST* $pin]} {
            continue
        }
        set box [$iterm getBBox]
        set name [string map {/ _ [ _ ] _ \\ {}} "macro_diode_[$inst getName]_$pin"]
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect $net
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        incr count
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "macro_diodes: $count diodes beside the SRAM address and control pins"
