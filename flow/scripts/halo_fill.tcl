# Filler between the SRAM pin diodes in the halos
#
# flow/scripts/gate_diodes.tcl places the SRAM pins' diodes FIRM in the
# macro's placement halo, where the flow's filler step leaves the sites
# between them empty. Two diodes one site apart leave their NWells 0.48 um
# apart, under the 0.62 um of rule NW.b (sign-off's drc on the first
# partition built with them: 8 markers). Each run of rows that holds such
# diodes beside one SRAM is filled from the first diode to the last, two
# sites beyond each, and on to the next cell where that is less than four
# sites further, with sg13g2_fill_2 and sg13g2_fill_1, placed FIRM; the halo
# blockage is cut round the filler as it is round the diodes.

source [file join [file dirname [file normalize [info script]]] gate_diodes.tcl]

proc halo_fill {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set fill1 [[ord::get_db] findMaster sg13g2_fill_1]
    set fill2 [[ord::get_db] findMaster sg13g2_fill_2]
    if {$fill1 eq "NULL" || $fill2 eq "NULL"} {
        error "halo_fill: no sg13g2_fill_1 or sg13g2_fill_2"
    }
    set near [expr {25 * $dbu}]

    # Rows by their south edge, and the cells standing in each
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lassign [$row getOrigin] x y
        dict set rows [$box yMin] [list [$box yMax] $x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]]
    }
    set cells [dict create]
    set srams {}
    set diodes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match RM_IHPSG13_* [$master getName]]} {
            lappend srams $inst
            continue
        }
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
        if {[$master getType] eq "CORE_ANTENNACELL" && [$inst getPlacementStatus] eq "FIRM"} {
            lappend diodes $box
        }
    }

    set count 0
    set next 0
    set filled {}
    foreach sram $srams {
        set macro [$sram getBBox]
        set mine {}
        foreach box $diodes {
            if {[gate_diodes_near $macro $box $near]} {
                lappend mine $box
            }
        }
        if {![llength $mine]} {
            continue
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $mine {$box xMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $mine {$box xMax}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $mine {$box yMin}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $mine {$box yMax}]]
        dict for {ry0 row} $rows {
            lassign $row ry1 ox site sites orient
            if {$ry0 < $y0 || $ry1 > $y1} {
                continue
            }
            set taken {}
            if {[dict exists $cells $ry0]} {
                set taken [lsort -integer -index 0 [dict get $cells $ry0]]
            }
            set start [expr {$x0 - 2 * $site}]
            set end [expr {$x1 + 2 * $site}]
            # On to a cell less than four sites beyond either end
            foreach span $taken {
                lassign $span a b
                if {$a >= $end && $a - $end < 4 * $site} {
                    set end $a
                }
                if {$b <= $start && $start - $b < 4 * $site} {
                    set start $b
                }
            }
            set start [expr {max($ox, $ox + int(ceil(double($start - $ox) / $site)) * $site)}]
            set end [expr {min($ox + $sites * $site, $ox + int(floor(double($end - $ox) / $site)) * $site)}]
            # Free runs of sites between the cells
            set x $start
            foreach span [concat $taken [list [list $end $end]]] {
                lassign $span a b
                if {$b <= $x} {
                    continue
                }
                set stop [expr {min($a, $end)}]
                set run_start $x
                while {$x + $site <= $stop} {
                    if {$x + 2 * $site <= $stop} {
                        set master $fill2
                    } else {
                        set master $fill1
                    }
                    set inst [odb::dbInst_create $block $master "halo_fill_$next"]
                    incr next
                    $inst setOrient $orient
                    $inst setLocation $x $ry0
                    $inst setPlacementStatus FIRM
                    set x [expr {$x + [$master getWidth]}]
                    incr count
                }
                if {$x > $run_start} {
                    lappend filled [list $run_start $ry0 $x $ry1]
                }
                set x [expr {max($x, $b)}]
                if {$x >= $end} {
                    break
                }
            }
        }
    }

    # Cut the blockages round the filler
    set pieces 0
    if {[llength $filled]} {
        foreach blockage [$block getBlockages] {
            set box [gate_diodes_box [$blockage getBBox]]
            set rects [list $box]
            foreach rect $filled {
                set rects [gate_diodes_cut $rects $rect]
            }
            if {$rects ne [list $box]} {
                odb::dbBlockage_destroy $blockage
                foreach rect $rects {
                    odb::dbBlockage_create $block {*}$rect
                    incr pieces
                }
            }
        }
    }
    global_connect
    puts "halo_fill: $count filler cells in [llength $filled] runs beside the SRAM pin diodes,\
        blockages cut into $pieces pieces"
    return $count
}

halo_fill
