# Track band regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the SRAMs from south to north
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rams [list [[$inst getBBox] yMin] $inst]
    }
}
set rams [lmap item [lsort -integer -index 0 $rams] {lindex $item 1}]
set last [expr {[llength $rams] - 1}]

# Sort the movable cells into groups
# Band 3 also takes the partition's own registers at the north edge. The
# detector input registers stay free, next to their pins in the side strip.
set members {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^g_track\\?\[(\d+)} $name -> track]} {
        set group band_$track
    } elseif {[string match {u_write_packer[/\\]*} $name]} {
        set group write_packer
    } elseif {[string first / $name] < 0 && ![string match verify_* $name]} {
        set group band_$last
    } else {
        continue
    }
    dict lappend members $group $inst
    if {![dict exists $areas $group]} {
        dict set areas $group 0.0
    }
    dict set areas $group [expr {[dict get $areas $group] + double([$master getWidth]) * [$master getHeight]}]
}

# Find the bands between the SRAM pin halos and the next SRAM's halo
set bands {}
foreach ram $rams {
    set south [expr {[[$ram getBBox] yMax] + round(20.0 * $dbu)}]
    set next [lsearch -exact $rams $ram]
    if {$next < $last} {
        set north [expr {[[[lindex $rams $next+1] getBBox] yMin] - round(10.0 * $dbu)}]
    } else {
        set north [$core yMax]
    }
    lappend bands [list $south $north]
}

# Give the write packer the west end of the band with the most room
# The floorplan makes that band taller by the packer's area, and the packer
# takes the share of its width that its area takes of the band's logic.
set roomiest 0
set most 0
set index 0
foreach band $bands {
    lassign $band south north
    set room [expr {double([$core dx]) * ($north - $south) - [dict get $areas band_$index]}]
    if {$room > $most} {
        set most $room
        set roomiest $index
    }
    incr index
}
set packer [dict get $areas write_packer]
set split [expr {[$core xMin] + round([$core dx] * $packer / ($packer + [dict get $areas band_$roomiest]))}]

# Open the SRAM halos to the placer while the bands are in place
# The placer counts every blockage of the core against the area of each
# region, which leaves a band less than no room (GPL-0305). The rows under
# the SRAMs and their 10 um halos are cut and every cell is fenced but the
# detector registers, so the blockages are set back after global placement.
foreach blockage [$block getBlockages] {
    $blockage setMaxDensity 100
}

# Fence each group into its band
foreach group [dict keys $members] {
    if {$group eq "write_packer"} {
        lassign [lindex $bands $roomiest] south north
        set west [$core xMin]
        set east $split
    } else {
        lassign [lindex $bands [string range $group 5 end]] south north
        set west [expr {[string range $group 5 end] == $roomiest ? $split : [$core xMin]}]
        set east [$core xMax]
    }
    set region [odb::dbRegion_create $block $group]
    odb::dbBox_create $region $west $south $east $north
    set fence [odb::dbGroup_create $region $group]
    foreach inst [dict get $members $group] {
        $fence addInst $inst
    }
    set area [expr {double($east - $west) * ($north - $south)}]
    puts [format "band_regions: %s, %d cells, %.0f um2 in %.1f x %.1f um, %.1f%% filled" $group \
        [llength [dict get $members $group]] [expr {[dict get $areas $group] / $dbu / $dbu}] \
        [expr {double($east - $west) / $dbu}] [expr {double($north - $south) / $dbu}] \
        [expr {100.0 * [dict get $areas $group] / $area}]]
}
