# Antenna diodes beside the inputs of the hardened partitions, at the top
#
# The partition's abstract gives the top's router and check_antennas no gate
# area behind an input pin, so the top's route to the pin is checked as if
# nothing were behind it. block_pin_diodes places an sg13g2_antennanp on the
# top's net beside each input pin of each partition instance (the blocks
# that are not SRAMs), where the top's route meets the pin, so that the
# top's metal is joined to a diode as it reaches the partition. Inside the
# partition each input also has its pin diode and a diode beside each gate
# that it drives (flow/scripts/pin_diodes.tcl, flow/scripts/gate_diodes.tcl).
# A pin whose net already has a diode within 20 um is left as it is, so the
# step can run again after timing repair. The diodes are left PLACED at the
# pins, for the caller to legalise. block_pin_diodes returns the number of
# diodes that it placed.

proc block_pin_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "block_pin_diodes: no sg13g2_antennanp"
    }
    set limit [expr {20 * $dbu}]

    set diodes [dict create]
    set next 0
    foreach inst [$block getInsts] {
        if {[regexp {^block_pin_diode_(\d+)$} [$inst getName] -> number]} {
            set next [expr {max($next, $number + 1)}]
        }
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            dict lappend diodes [$net getName] [$inst getBBox]
        }
    }

    set pins 0
    set placed 0
    foreach inst [$block getInsts] {
        set inst_master [$inst getMaster]
        if {![$inst_master isBlock] || [string match RM_IHPSG13_* [$inst_master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            incr pins
            set box [$iterm getBBox]
            set covered 0
            if {[dict exists $diodes [$net getName]]} {
                foreach other [dict get $diodes [$net getName]] {
                    set dx [expr {max(0, max([$box xMin] - [$other xMax], [$other xMin] - [$box xMax]))}]
                    set dy [expr {max(0, max([$box yMin] - [$other yMax], [$other yMin] - [$box yMax]))}]
                    if {$dx + $dy <= $limit} {
                        set covered 1
                        break
                    }
                }
            }
            if {$covered} {
                continue
            }
            set diode [odb::dbInst_create $block $master "block_pin_diode_$next"]
            incr next
            set touch [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$diode findITerm A] connect $net
            $net setDoNotTouch $touch
            if {[[$diode findITerm A] getNet] eq "NULL"} {
                error "block_pin_diodes: [$diode getName] did not join [$net getName]"
            }
            $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $diode setPlacementStatus PLACED
            dict lappend diodes [$net getName] [$diode getBBox]
            incr placed
        }
    }
    puts "block_pin_diodes: $pins partition input pins, $placed diodes placed"
    return $placed
}
