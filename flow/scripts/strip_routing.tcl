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

# Derate Metal2 less in the strip past the SRAMs
# The strip beside SRAMs 1 to 3 holds no cells, so it needs none of the
# platform's Metal2 derate of 0.65 for pin access, and it carries every route
# past them. Metal2 is derated by 0.15 everywhere, as Metal4 is, and the
# difference is taken back by region where cells stand. Regions over an SRAM
# would wrap its zero capacity (GRT-0114).
set pin_access 0.65
set open 0.15
set_global_routing_layer_adjustment Metal2 $open
set taken [expr {1.0 - (1.0 - $pin_access) / (1.0 - $open)}]
foreach area $areas {
    set_global_routing_region_adjustment [lmap value $area {expr {double($value) / $dbu}}] \
        -layer Metal2 -adjustment $taken
}
puts "strip_routing: Metal2 derated by $open in the strip, $pin_access in [llength $areas] areas with cells"
