# Release of the track bands

set block [ord::get_db_block]

# Drop the band regions
# Only global placement reads them. Left in place they would fence the
# buffers of repair and of the clock tree out of the bands.
foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        odb::dbGroup_destroy $group
    }
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Close the SRAM halos again
foreach blockage [$block getBlockages] {
    $blockage setMaxDensity 0
}
puts "band_release: regions dropped, [llength [$block getBlockages]] halo blockages closed"

# Stitch the scan chains by the placed locations
source [file join [file dirname [info script]] scan_stitch.tcl]
