# Routing capacity of the side strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find where cells stand: between the SRAM halo blockages, and beside a
# halo that leaves the strip open
set areas {}
set south [$core yMin]
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box yMin] [$box yMax] [$box xMin]]
}
foreach blockage [lsort -integer -index 0 $blockages] {
    lassign $blockage low high west
    if {$low > $south} {
        lappend areas [list [$core xMin] $south [$core xMax] $low]
    }
    if {$west > [$core xMin]} {
        lappend areas [list [$core xMin] $low $west $high]
    }
    set south [expr {max($south, $high)}]
}
if {$south < [$core yMax]} {
    lappend areas [list [$core xMin] $south [$core xMax] [$core yMax]]
}

# Derate Metal2 and Metal3 by region
# The strip beside SRAMs 1 to 3 holds no cells, so it needs none of the
# platform's Metal2 derate of 0.65 for pin access, and it carries every route
# past them. Every net between bands also turns at the strip end of a band,
# through the strip repeaters, so the 130 um of each band next to the strip
# keep more Metal2 and Metal3. Metal2 and Metal3 are derated by the least
# value everywhere, and the rest is taken back by one region for each
# rectangle where cells stand, since region adjustments multiply the layer's.
# Regions over an SRAM would wrap its zero capacity (GRT-0114).
proc strip_taken {layer_value region_value} {
    return [expr {1.0 - (1.0 - $region_value) / (1.0 - $layer_value)}]
}
proc strip_region {box dbu layer adjustment} {
    lassign $box west south east north
    if {$east <= $west || $north <= $south || $adjustment <= 0.0} {
        return
    }
    set_global_routing_region_adjustment [lmap value $box {expr {double($value) / $dbu}}] \
        -layer $layer -adjustment $adjustment
}

set metal2 [dict create open 0.15 turn 0.30 cells 0.65]
set metal3 [dict create open 0.35 turn 0.35 cells 0.50]
set_global_routing_layer_adjustment Metal2 [dict get $metal2 open]
set_global_routing_layer_adjustment Metal3 [dict get $metal3 open]

set reach [expr {round(130.0 * $dbu)}]
set strip_east [tcl::mathfunc::min {*}[lmap blockage $blockages {lindex $blockage 2}]]
set corner_east [expr {$strip_east + round(30.0 * $dbu)}]
set turns 0
foreach area $areas {
    lassign $area west south east north
    set boxes [list [list cells $area]]
    if {$west == [$core xMin] && $east > $corner_east && $north - $south > 2 * $reach} {
        set boxes [list \
            [list cells [list $corner_east $south $east $north]] \
            [list turn [list $west $south $corner_east [expr {$south + $reach}]]] \
            [list cells [list $west [expr {$south + $reach}] $corner_east [expr {$north - $reach}]]] \
            [list turn [list $west [expr {$north - $reach}] $corner_east $north]]]
        incr turns 2
    }
    foreach item $boxes {
        lassign $item kind box
        strip_region $box $dbu Metal2 [strip_taken [dict get $metal2 open] [dict get $metal2 $kind]]
        strip_region $box $dbu Metal3 [strip_taken [dict get $metal3 open] [dict get $metal3 $kind]]
    }
}
puts "strip_routing: Metal2 derated by 0.15 in the strip and 0.30 in $turns band ends, 0.65 elsewhere with cells"
