# Clock nets of more than 8 sinks

# The tree builder leaves a clock gate's small tree as one buffer driving
# every sink, and the Liberty fanout limit of 8 binds clock nets too.
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split 0
foreach net [$block getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] <= 8 || [llength [$net getBTerms]]} {
        continue
    }
    set source [$driver getInst]
    if {![string match clkbuf_* [$source getName]] && ![string match sg13g2_*lgcp* [[$source getMaster] getName]]} {
        continue
    }
    set ordered [lsort -integer -index 1 [lmap sink $sinks {
        list $sink [expr {[[[$sink getInst] getBBox] xMin] + [[[$sink getInst] getBBox] yMin]}]
    }]]
    set groups [expr {([llength $ordered] + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lmap item [lrange $ordered [expr {$group * 8}] [expr {$group * 8 + 7}]] {lindex $item 0}]
        set name clock_split_$split
        set inst [odb::dbInst_create $block $split_master $name]
        set out [odb::dbNet_create $block clock_split_net_$split]
        set x 0
        set y 0
        foreach member $members {
            $member disconnect
            $member connect $out
            set x [expr {$x + [[[$member getInst] getBBox] xMin]}]
            set y [expr {$y + [[[$member getInst] getBBox] yMin]}]
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        $inst setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $inst setPlacementStatus PLACED
        incr split
    }
}
puts "clock_split: $split buffers split clock nets of more than 8 sinks"
global_connect
estimate_parasitics -placement
