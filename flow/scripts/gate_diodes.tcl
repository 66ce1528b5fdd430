# Antenna diodes beside the gates that a route from outside the cell reaches
#
# A hardened partition's abstract and an SRAM's LEF give the router and
# check_antennas no gate area behind a pin, and the top's route into a
# partition input can climb to a layer above the one where the partition's
# pin diode joins it. The kit's antenna rule counts a diode or driver only
# from the metal that joins it, so only a diode beside the gate itself
# protects the gate from the first metal on. gate_diodes places one, with
# the sg13g2_antennanp cell, beside each
#   - cell input on the net of an input port of this level (the gates that an
#     input of a hardened block drives; each port also has its pin diode,
#     flow/scripts/pin_diodes.tcl);
#   - cell input on a net that a partition instance's output drives (at the
#     top);
#   - SRAM input that logic drives (the pins that tie cells hold are left
#     out): the SRAM's own wire takes up to 41% of the rule behind the pin
#     (its LEF's ANTENNAMAXAREACAR of up to 82 against 200), which
#     check_antennas leaves out.
# A gate whose net already has a diode within 10 um of the cell (30 um of an
# SRAM pin) is left as it is, so the step can run again after every edit:
# timing repair that puts a buffer ahead of a gate leaves the old diode on
# the driver's net and the buffer without one.
# A cell's diode is left PLACED at the cell, for the caller to legalise.
# With the argument "halo" (ahead of global routing), an SRAM pin's diode is
# placed FIRM on the free site nearest the pin in the rows 5 to 20 um out
# from the macro edge nearest the pin, inside the macro's placement halo,
# and the halo's blockage is cut around it. Legalised from the pin instead,
# the diodes of pins near an SRAM's corner landed up to 48 um away in the
# strip's turn into the band, and their wires overflowed the global routes
# there (a trial of this step). Without the argument, and for a pin whose
# halo has no free site, the diode is left PLACED at the pin for the caller
# to legalise.
# gate_diodes returns the number of diodes that it placed.

proc gate_diodes_near {box other limit} {
    set dx [expr {max(0, max([$box xMin] - [$other xMax], [$other xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$other yMax], [$other yMin] - [$box yMax]))}]
    return [expr {$dx + $dy <= $limit}]
}

proc gate_diodes_is_sram {master} {
    return [string match RM_IHPSG13_* [$master getName]]
}

# Cell inputs on a net, leaving out diodes and blocks
proc gate_diodes_cell_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {![$term isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        lappend loads $term
    }
    return $loads
}

proc gate_diodes_tied {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc gate_diodes_box {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc gate_diodes_overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# A rectangle list less one box
proc gate_diodes_cut {rects box} {
    lassign $box x0 y0 x1 y1
    set out {}
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$x0 >= $rx1 || $rx0 >= $x1 || $y0 >= $ry1 || $ry0 >= $y1} {
            lappend out $rect
            continue
        }
        if {$ry0 < $y0} {
            lappend out [list $rx0 $ry0 $rx1 $y0]
        }
        if {$y1 < $ry1} {
            lappend out [list $rx0 $y1 $rx1 $ry1]
        }
        set sy0 [expr {max($ry0, $y0)}]
        set sy1 [expr {min($ry1, $y1)}]
        if {$rx0 < $x0} {
            lappend out [list $rx0 $sy0 $x0 $sy1]
        }
        if {$x1 < $rx1} {
            lappend out [list $x1 $sy0 $rx1 $sy1]
        }
    }
    return $out
}

# A free site {x y orient} in the halo beside the pin box, or "" when there
# is none: rows 5 to 20 um out from the macro edge nearest the pin, sites
# within 25 um of the pin along the edge, the nearest to the pin first. The
# boxes hold the cells near the macro and the blockages other than its halo.
proc gate_diodes_halo_spot {macro pin master rows boxes_var dbu} {
    upvar $boxes_var boxes
    set width [$master getWidth]
    set height [$master getHeight]
    set gap [expr {5 * $dbu}]
    set reach [expr {20 * $dbu}]
    set side [expr {25 * $dbu}]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edge [lindex [lsort -integer -index 0 [list \
        [list [expr {$cx - [$macro xMin]}] west] [list [expr {[$macro xMax] - $cx}] east] \
        [list [expr {$cy - [$macro yMin]}] south] [list [expr {[$macro yMax] - $cy}] north]]] 0 1]
    switch $edge {
        north {
            set lo_y [expr {[$macro yMax] + $gap}]
            set hi_y [expr {[$macro yMax] + $reach}]
            set lo_x [expr {$cx - $side}]
            set hi_x [expr {$cx + $side}]
        }
        south {
            set lo_y [expr {[$macro yMin] - $reach}]
            set hi_y [expr {[$macro yMin] - $gap}]
            set lo_x [expr {$cx - $side}]
            set hi_x [expr {$cx + $side}]
        }
        east {
            set lo_x [expr {[$macro xMax] + $gap}]
            set hi_x [expr {[$macro xMax] + $reach}]
            set lo_y [expr {$cy - $side}]
            set hi_y [expr {$cy + $side}]
        }
        west {
            set lo_x [expr {[$macro xMin] - $reach}]
            set hi_x [expr {[$macro xMin] - $gap}]
            set lo_y [expr {$cy - $side}]
            set hi_y [expr {$cy + $side}]
        }
    }
    set best ""
    foreach row $rows {
        lassign $row ry0 ry1 ox site count orient
        if {$ry0 < $lo_y || $ry0 + $height > $hi_y} {
            continue
        }
        set first [expr {max(0, int(ceil(double($lo_x - $ox) / $site)))}]
        set last [expr {min($count - $width / $site, int(floor(double($hi_x - $width - $ox) / $site)))}]
        for {set k $first} {$k <= $last} {incr k} {
            set x [expr {$ox + $k * $site}]
            set cost [expr {abs($x + $width / 2 - $cx) + abs($ry0 + $height / 2 - $cy)}]
            if {$best ne "" && $cost >= [lindex $best 0]} {
                continue
            }
            if {![gate_diodes_overlaps $boxes $x $ry0 [expr {$x + $width}] [expr {$ry0 + $height}]]} {
                set best [list $cost $x $ry0 $orient]
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best cost x y orient
    lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    return [list $x $y $orient]
}

proc gate_diodes {{mode cells}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "gate_diodes: no sg13g2_antennanp"
    }
    if {$mode ni {cells halo}} {
        error "gate_diodes: unknown mode $mode"
    }
    set cell_limit [expr {10 * $dbu}]
    set sram_limit [expr {30 * $dbu}]

    # The diodes on each net, and the next free name
    set diodes [dict create]
    set next 0
    foreach inst [$block getInsts] {
        if {[regexp {^gate_diode_(\d+)$} [$inst getName] -> number]} {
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

    # Gates to protect: input term, the box a diode must lie near, its limit
    set targets [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        foreach term [gate_diodes_cell_loads $net] {
            dict set targets $term [list [[$term getInst] getBBox] $cell_limit]
        }
    }
    set srams {}
    foreach inst [$block getInsts] {
        set inst_master [$inst getMaster]
        if {![$inst_master isBlock]} {
            continue
        }
        if {[gate_diodes_is_sram $inst_master]} {
            lappend srams $inst
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[gate_diodes_is_sram $inst_master]} {
                if {[$iterm isInputSignal] && ![gate_diodes_tied $net]} {
                    dict set targets $iterm [list [$iterm getBBox] $sram_limit]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach term [gate_diodes_cell_loads $net] {
                    dict set targets $term [list [[$term getInst] getBBox] $cell_limit]
                }
            }
        }
    }

    # In halo mode: each SRAM's halo blockages (those that hold the macro),
    # and the cells and other blockages within 25 um of it
    set halo_rects [dict create]
    set near [dict create]
    if {$mode eq "halo"} {
        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            lassign [$row getOrigin] x y
            lappend rows [list [$box yMin] [$box yMax] $x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]]
        }
        set margin [expr {25 * $dbu}]
        set obstacles {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
                lappend obstacles [gate_diodes_box [$inst getBBox]]
            }
        }
        foreach sram $srams {
            dict set halo_rects $sram {}
            dict set near $sram {}
        }
        foreach blockage [$block getBlockages] {
            set box [gate_diodes_box [$blockage getBBox]]
            lassign $box bx0 by0 bx1 by1
            set own 0
            foreach sram $srams {
                set macro [$sram getBBox]
                if {$bx0 <= [$macro xMin] && $by0 <= [$macro yMin] && $bx1 >= [$macro xMax] && $by1 >= [$macro yMax]} {
                    dict lappend halo_rects $sram [list $blockage $box]
                    set own 1
                }
            }
            if {!$own} {
                lappend obstacles $box
            }
        }
        foreach box $obstacles {
            lassign $box bx0 by0 bx1 by1
            foreach sram $srams {
                set macro [$sram getBBox]
                if {$bx1 > [$macro xMin] - $margin && $bx0 < [$macro xMax] + $margin &&
                    $by1 > [$macro yMin] - $margin && $by0 < [$macro yMax] + $margin} {
                    dict lappend near $sram $box
                }
            }
        }
    }

    # A diode beside each gate that has none
    set placed 0
    set in_halo 0
    set halo_diodes [dict create]
    dict for {term entry} $targets {
        lassign $entry box limit
        set net [$term getNet]
        set covered 0
        if {[dict exists $diodes [$net getName]]} {
            foreach other [dict get $diodes [$net getName]] {
                if {[gate_diodes_near $box $other $limit]} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            continue
        }
        set inst [$term getInst]
        set status PLACED
        set orient ""
        set spot ""
        if {[[$inst getMaster] isBlock]} {
            if {$mode eq "halo" && [llength [dict get $halo_rects $inst]] > 0} {
                set boxes [dict get $near $inst]
                set spot [gate_diodes_halo_spot [$inst getBBox] $box $master $rows boxes $dbu]
                dict set near $inst $boxes
            }
            if {$spot ne ""} {
                lassign $spot x y orient
                set status FIRM
                dict lappend halo_diodes $inst [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
                incr in_halo
            } else {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        } else {
            set x [$box xMax]
            set y [$box yMin]
        }
        set diode [odb::dbInst_create $block $master "gate_diode_$next"]
        incr next
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $touch
        if {[[$diode findITerm A] getNet] eq "NULL"} {
            error "gate_diodes: [$diode getName] did not join [$net getName]"
        }
        if {$orient ne ""} {
            $diode setOrient $orient
        }
        $diode setLocation $x $y
        $diode setPlacementStatus $status
        dict lappend diodes [$net getName] [$diode getBBox]
        incr placed
    }

    # Cut each halo blockage around the diodes placed in it
    set pieces 0
    dict for {sram cuts} $halo_diodes {
        foreach entry [dict get $halo_rects $sram] {
            lassign $entry blockage box
            set rects [list $box]
            foreach cut $cuts {
                set rects [gate_diodes_cut $rects $cut]
            }
            odb::dbBlockage_destroy $blockage
            foreach rect $rects {
                odb::dbBlockage_create $block {*}$rect
                incr pieces
            }
        }
    }
    puts "gate_diodes: [dict size $targets] gates to protect, $placed diodes placed,\
        $in_halo of them in SRAM halos (halo blockages cut into $pieces pieces)"
    return $placed
}
