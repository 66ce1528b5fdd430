# TopMetal1 bridges to the partitions' supply pins

# The top's TopMetal1 straps stand on the same pitch as the partitions' own,
# which are the partitions' supply pins, but pdngen stops them short of each
# partition. A strap-wide TopMetal1 piece across each gap joins them.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set overlap 2000
set bridges 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rww_quad"} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "partition_bridges: [$inst getName] is not placed R0"
    }
    lassign [$inst getOrigin] origin_x origin_y
    set box [$inst getBBox]
    foreach name {VDD VSS} {
        set net [$block findNet $name]

        # Top straps of this net on TopMetal1
        set straps {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq $layer} {
                    lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }

        # Full-height pins of the partition
        set mterm [[$inst getMaster] findMTerm $name]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $layer || [$shape yMax] - [$shape yMin] < [$box getDY] / 2} {
                    continue
                }
                set x1 [expr {[$shape xMin] + $origin_x}]
                set x2 [expr {[$shape xMax] + $origin_x}]
                set above ""
                set below ""
                foreach strap $straps {
                    lassign $strap sx1 sy1 sx2 sy2
                    if {$sx1 != $x1 || $sx2 != $x2} {
                        continue
                    }
                    if {$sy1 >= [$box yMax] && ($above eq "" || $sy1 < $above)} {
                        set above $sy1
                    }
                    if {$sy2 <= [$box yMin] && ($below eq "" || $sy2 > $below)} {
                        set below $sy2
                    }
                }
                set swire [odb::dbSWire_create $net ROUTED]
                if {$above ne ""} {
                    odb::dbSBox_create $swire $layer $x1 [expr {[$box yMax] - $overlap}] $x2 [expr {$above + $overlap}] STRIPE
                    incr bridges
                }
                if {$below ne ""} {
                    odb::dbSBox_create $swire $layer $x1 [expr {$below - $overlap}] $x2 [expr {[$box yMin] + $overlap}] STRIPE
                    incr bridges
                }
            }
        }
    }
}
if {!$bridges} {
    error "partition_bridges: no strap met a partition pin"
}
puts "partition_bridges: $bridges TopMetal1 bridges to the partitions' supply pins"
