# Supply pins of held cells

# global_connect leaves cells marked dont_touch alone, and the clock and
# trunk buffers that the scripts place are marked so. Their supply pins are
# joined here, with the mark lifted for the moment.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
puts "held_supplies: supply pins of [llength $held] held cells joined"
