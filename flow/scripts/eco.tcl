# ECO on the routed database
#
# Run by make between detailed routing (with its fill cells) and the final
# step, on ECO_INPUT, writing ECO_OUTPUT. The stage extracts the routed
# database as sign-off does (OpenRCX with the kit's pattern rules, the slow
# and fast corners at 1.12 and 0.88 times the capacitance, as sign-off's SPEF
# files give C_UNIT), and mends what that extraction shows and the global
# routes did not:
#   - gate pins over the antenna ratio, whose cumulative rule is lowered by
#     ECO_ANTENNA_MARGIN for the session: the gate's cell is sized up within
#     its family until its gate area brings the ratio under
#     ECO_ANTENNA_TARGET of the lowered rule (a strip repeater reached only
#     by a long strip wire, whose diode the router joins above the layer
#     that breaks the rule), and the flow's diode repair takes the gates
#     that have no larger drive;
#   - setup below ECO_SETUP_MARGIN: repair_timing on the extracted
#     parasitics, with the strip repeaters and the clock tree kept;
#   - hold below ECO_HOLD_MARGIN: repair_timing.
# The session times one mode: ECO_MODE, a sign-off mode of the constraints
# (the top's scan_shift, whose hold between the hclk and channel trees the
# flow's own mode does not time), or the flow's mode (func_full with scan_en
# free) when unset or 'flow'. Make runs one session a mode, each on the
# last one's database.
# Changed and new cells are legalised with every other cell held, their nets'
# wires are taken up, and global and detailed routing run incrementally. The
# antenna check and the extraction follow, and one more sizing round if a
# gate is still over the ratio. Figures go to the log and to
# ECO_REPORT (a short text file that a record may quote).

set scripts [file dirname [file normalize [info script]]]
source [file join $scripts gate_diodes.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ni {"" flow}} {
    set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(ECO_RC_SCRIPT)
# The flow's routing layers and capacity derates for the incremental routes
source $::env(FASTROUTE_TCL)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set setup_margin [env_or ECO_SETUP_MARGIN 0.05]
set hold_margin [env_or ECO_HOLD_MARGIN 0.02]
set antenna_target [env_or ECO_ANTENNA_TARGET 0.8]
# Setup slack that hold repair must leave
set hold_setup_margin [env_or ECO_HOLD_SETUP_MARGIN 0.0]

# Output hold in shift against the whole chip's mean clock arrival
# With ECO_CHIP_BLOCK set, a session of a mode in ECO_CHIP_HOLD_MODES asks
# the outputs of ECO_CHIP_HOLD_PORTS for the hold that flat timing asks of
# them in scan_shift, from the chip's mean clock arrival with the
# partitions' registers counted (flow/scripts/eco_chip_hold.tcl).
set chip_hold_modes [env_or ECO_CHIP_HOLD_MODES flow]
set session_mode [env_or ECO_MODE flow]
set chip_hold [expr {[env_or ECO_CHIP_BLOCK ""] ne "" && $session_mode in $chip_hold_modes}]
set work [file join $::env(RESULTS_DIR) eco]
file mkdir $work
set report_lines {}
proc note {line} {
    puts "eco: $line"
    lappend ::report_lines $line
}

# Extraction as sign-off makes it
# extract_parasitics drops the router's patch wires (the Metal2 to Metal4
# minimum-area patches) from the database it runs on, which left a routed
# database of run 25 with 9,467 minimum-area markers in sign-off's routing
# check. The extraction therefore runs in a session of its own, on a copy of
# this session's database, and only its SPEF is read back here.
proc eco_extract {tag} {
    set copy_db [file join $::work $tag.odb]
    set raw [file join $::work $tag.spef]
    set script [file join $::work extract_$tag.tcl]
    file delete $raw
    write_db_kit_rule $copy_db
    set handle [open $script w]
    puts $handle "read_db {$copy_db}"
    puts $handle "define_process_corner -ext_model_index 0 X"
    puts $handle "extract_parasitics -ext_model_file {$::env(RCX_RULES)}"
    puts $handle "write_spef {$raw}"
    close $handle
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script \
            >& [file join $::work extract_$tag.log]} message] || ![file exists $raw]} {
        error "eco: the extraction of $tag failed (see [file join $::work extract_$tag.log]): $message"
    }
    spef_opens $raw $tag
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set copy $raw.$corner
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $raw > $copy
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
            error "eco: the extraction $raw has no '*C_UNIT 1 PF' line to scale"
        }
        read_spef -corner $corner $copy
        file delete $copy
    }
    file delete $raw $copy_db
}

proc eco_slacks {tag} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    note [format "%s: worst setup %.3f ns, worst hold %.3f ns" $tag $setup $hold]
    return [list $setup $hold]
}

# Nets whose extraction is not whole
# Detailed routing in this session reroutes parts of some nets (the top's
# trunk nets with their wider rule, where its first pass found spacing
# markers) and writes the new part into the net's wire without joining it
# to the old part, or without reaching a port, so the extraction reads the
# net as open (run 26's top: 5 nets with partial parasitics in sign-off's
# parasitics check; run 27's: scan_clk without its port). Such nets are
# taken up whole and routed again. flow/scripts/spef_opens.py reads the
# extraction against the database's pin count of each routed net.
proc spef_opens {spef tag} {
    set expected [file join $::work expected_$tag.txt]
    set handle [open $expected w]
    set count 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2} {
            puts $handle "[$net getName] $pins"
            incr count
        }
    }
    close $handle
    if {[catch {exec python3 $::scripts/spef_opens.py $spef $expected} output]} {
        error "eco: spef_opens.py failed on $spef: $output"
    }
    set lines [split [string trim $output] "\n"]
    if {![regexp {^spef_opens: (\d+) of (\d+) nets open$} [lindex $lines end] -> open total]} {
        error "eco: spef_opens.py gave no count: [lindex $lines end]"
    }
    set nets [dict create]
    foreach name [lrange $lines 0 end-1] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            foreach candidate [$::block getNets] {
                if {[string map {\\ ""} [$candidate getName]] eq $name} {
                    set net $candidate
                    break
                }
            }
        }
        if {$net eq "NULL"} {
            error "eco: spef_opens.py names $name, which is not in the database"
        }
        dict set nets [$net getName] $net
    }
    if {[dict size $nets] != $open} {
        error "eco: spef_opens.py counted $open nets and named [dict size $nets]"
    }
    set ::eco_opens [dict values $nets]
    note "$tag: $open of $total nets open in the extraction"
    dict for {name net} $nets {
        note "  $name"
    }
}

proc partial_nets {} {
    return $::eco_opens
}

# Antenna gate areas of each master's input pins, from the cell LEF
set gate_area [dict create]
foreach lef [concat $::env(SC_LEF)] {
    set handle [open $lef]
    set master ""
    set pin ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area] && $pin ne ""} {
            dict set gate_area $master $pin $area
        }
    }
    close $handle
}
if {[dict size $gate_area] < 50} {
    error "eco: read antenna gate areas of only [dict size $gate_area] masters from $::env(SC_LEF)"
}

# The cumulative antenna rule with a margin
# The kit's metal layers carry only a cumulative rule (CAR 200, no partial
# ratio), and repair_antennas' -ratio_margin scales only the partial ratios,
# so that its margin reaches the vias' partial rule alone. check_antennas
# also leaves out the gate cell's own Metal1, and the stricter antenna deck
# (scripts/check_antenna_strict.sh) read three gate pins of run 39 at 200.1
# to 200.5 that check_antennas read at 199.5 to 199.8. The session checks,
# sizes and repairs against the metal layers' cumulative ratio lowered by
# ECO_ANTENNA_MARGIN (a fraction), and gives the database the kit's rule
# back whenever it writes it.
set antenna_margin [env_or ECO_ANTENNA_MARGIN 0.05]
if {![string is double -strict $antenna_margin] || $antenna_margin < 0.0 || $antenna_margin >= 0.5} {
    error "eco: ECO_ANTENNA_MARGIN of '$antenna_margin' is not a fraction under 0.5"
}
set kit_car {}
set car_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] && [[$layer getDefaultAntennaRule] getCAR] > 0.0} {
        set car [[$layer getDefaultAntennaRule] getCAR]
        lappend kit_car [$layer getDefaultAntennaRule] $car
        lappend car_layers [format "%s %.1f" [$layer getName] [expr {$car * (1.0 - $antenna_margin)}]]
    }
}
if {[llength $kit_car] == 0} {
    error "eco: the technology has no cumulative antenna rule to lower"
}
proc antenna_rule {which} {
    foreach {rule car} $::kit_car {
        if {$which eq "kit"} {
            $rule setCAR $car
        } else {
            $rule setCAR [expr {$car * (1.0 - $::antenna_margin)}]
        }
    }
}
proc write_db_kit_rule {path} {
    antenna_rule kit
    write_db $path
    antenna_rule margin
}
antenna_rule margin
note [format "antenna: cumulative ratio checked %.0f%% under the kit's: %s" [expr {100.0 * $antenna_margin}] \
    [join $car_layers ", "]]

# Gate pins over the ratio, from check_antennas' report: the largest ratio
# over its requirement on any layer, by instance and pin
proc antenna_gates {file} {
    set handle [open $file]
    set gates [dict create]
    set pin ""
    set previous ""
    set lines 0
    foreach line [split [read $handle] "\n"] {
        incr lines
        if {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> pin]} {
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$pin eq "" || ![regexp {Required ratio:\s+([0-9.]+)} $line -> required] ||
                ![regexp {ratio:\s+([0-9.]+)\s*$} $previous -> ratio]} {
                error "eco: cannot read the antenna violation at line $lines of $file"
            }
            if {$required <= 0} {
                error "eco: antenna requirement of 0 at line $lines of $file"
            }
            set factor [expr {$ratio / $required}]
            if {![dict exists $gates $pin] || [dict get $gates $pin] < $factor} {
                dict set gates $pin $factor
            }
        }
        set previous $line
    }
    close $handle
    return $gates
}

proc antenna_check {tag} {
    set file [file join $::work antenna_$tag.rpt]
    check_antennas -report_file $file
    if {![file exists $file]} {
        error "eco: check_antennas wrote no report"
    }
    set gates [antenna_gates $file]
    note "$tag: [dict size $gates] gate pins over the antenna ratio"
    dict for {pin factor} $gates {
        note [format "  %s at %.2f times its ratio" $pin $factor]
    }
    return $gates
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ ""} $name]]
    }
    return $inst
}

# Size each gate up within its family (same name up to the drive suffix)
proc antenna_size {gates} {
    set sized {}
    dict for {pin factor} $gates {
        set slash [string last / $pin]
        set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
        set term [string range $pin [expr {$slash + 1}] end]
        if {$inst eq "NULL"} {
            error "eco: no instance for antenna pin $pin"
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_(\d+)$} $master -> family drive] ||
            ![dict exists $::gate_area $master $term]} {
            note "  $pin: $master has no larger drive to take, left"
            continue
        }
        set area [dict get $::gate_area $master $term]
        # Larger drives of the family by gate area; the first that brings the
        # ratio under the target, else the largest
        set candidates {}
        foreach candidate [dict keys $::gate_area] {
            if {[regexp {^(.*)_(\d+)$} $candidate -> other size] && $other eq $family && $size > $drive &&
                [dict exists $::gate_area $candidate $term] && [$::db findMaster $candidate] ne "NULL" &&
                [dict get $::gate_area $candidate $term] > $area} {
                lappend candidates [list $candidate [dict get $::gate_area $candidate $term]]
            }
        }
        set choice ""
        foreach candidate [lsort -real -index 1 $candidates] {
            lassign $candidate choice new_area
            if {$factor * $area / $new_area <= $::antenna_target} {
                break
            }
        }
        if {$choice eq ""} {
            note "  $pin: no larger $family to take, left"
            continue
        }
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$::db findMaster $choice]
        $inst setDoNotTouch $touch
        note [format "  %s: %s to %s, ratio to %.2f times" $pin $master $choice \
            [expr {$factor * $area / [dict get $::gate_area $choice $term]}]]
        lappend sized [$inst getName]
    }
    return $sized
}

# Cells as they stand, to find what the edits change
proc snapshot {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Legalise the changed cells with every other one held, and take up the
# wires of every net that touches a changed or moved cell. A buffer that the
# round put behind an input port or ahead of an SRAM pin first gets its
# diode (flow/scripts/gate_diodes.tcl).
proc legalise_and_route {before} {
    set diodes [gate_diodes]
    if {$diodes > 0} {
        note "  $diodes diodes beside gates new on nets from outside"
    }
    set changed {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    set held {}
    set changed_names [lmap inst $changed {$inst getName}]
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_names [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set after [snapshot]
    set touched {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend touched $name
            if {[dict exists $before $name]} {
                lassign [dict get $before $name] old_master x0 y0
                lassign $state new_master x1 y1
                note [format "  %s: %s to %s, moved %.1f um" $name $old_master $new_master \
                    [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]]
            } else {
                note "  $name: new [lindex $state 0]"
            }
        }
    }
    set nets [dict create]
    foreach name $touched {
        set inst [$::block findInst $name]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    note "[llength $changed] cells changed or added, [llength $touched] placed anew, [dict size $nets] nets to route again"
    return [dict size $nets]
}

proc route_args {} {
    set args [list -output_drc [file join $::work route_drc.rpt] -verbose 1]
    foreach {variable flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend args $flag $::env($variable)
        }
    }
    return $args
}

# Output setup misses that repair_timing leaves: the launching register's
# clock comes through the top's balance chain (clock_balance_*, single-load
# sg13g2_buf_2 stages that set its group against the others). The last such
# stage ahead of the register is taken out, which brings the launch of the
# register's whole group about one stage earlier, and the net ahead of it
# is routed again (run 29's top: the rw_req_* outputs 6 ps short after
# repair_timing, whose buffering of the register's output failed, RSZ-0075;
# the next drive on that stage made them later, -0.032 ns, in run 30's
# trial). Hold is timed again before the round's hold repair.
set ::extra_nets {}
proc output_clock_stage {} {
    set removed 0
    foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {![$pin is_top_level_port]} {
            continue
        }
        set start [[$path_end path] start_path]
        set launch [sta::sta_to_db_inst [[$start pin] instance]]
        set inst $launch
        for {set depth 0} {$depth < 30 && $inst ne "NULL"} {incr depth} {
            set input ""
            foreach name {CLK A GATE} {
                set term [$inst findITerm $name]
                if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                    set input $term
                    break
                }
            }
            if {$input eq ""} {
                break
            }
            set net [$input getNet]
            set driver "NULL"
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver ne "NULL" && [string match clock_balance_* [$driver getName]] &&
                [llength [$net getITerms]] == 2} {
                set upstream [[$driver findITerm A] getNet]
                set name [$driver getName]
                set touch [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $driver setDoNotTouch 0
                $input disconnect
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                $input connect $upstream
                $inst setDoNotTouch $touch
                lappend ::extra_nets $upstream
                note "  [get_full_name $pin]: $name ahead of [$launch getName] taken out"
                incr removed
                break
            }
            set inst $driver
        }
    }
    return $removed
}

# Close the undo journal of a repair that stopped on an error
# repair_timing keeps a journal of its moves and leaves it open when it stops
# on an error (RSZ-0074, a global route it cannot read). With the journal
# open, taking a net's non-default rule off for the router crashes OpenROAD
# (signal 11 in dbNet::setNonDefaultRule; run 37's top, and a probe on its
# database). Closing a journal that is not open does nothing.
proc close_journal {} {
    odb::dbDatabase_endEco $::block
}

# One round: edits, legalisation, incremental routing, and the flow's own
# diode repair of what the new routes break
proc eco_round {tag gates setup hold opens} {
    set before [snapshot]
    global_route -start_incremental
    antenna_size $gates
    if {$setup < $::setup_margin} {
        if {[catch {repair_timing -setup -setup_margin $::setup_margin -skip_buffer_removal -skip_gate_cloning \
                -max_buffer_percent 1 -max_utilization 90} message]} {
            note "$tag: repair_timing stopped: $message"
            close_journal
        }
        if {[sta::worst_slack -max] < 0.0 && [output_clock_stage] > 0} {
            set hold [sta::worst_slack -min]
        }
    }
    if {$hold < $::hold_margin} {
        if {[catch {repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_setup_margin -max_buffer_percent 1 \
                -max_utilization 90} message]} {
            note "$tag: repair_timing -hold stopped: $message"
            close_journal
        }
    }
    eco_slacks "$tag, after repair (extracted nets, estimates on changed ones)"
    set nets [legalise_and_route $before]
    foreach net $::extra_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr nets
    }
    set ::extra_nets {}
    foreach net $opens {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr nets
    }
    global_connect
    global_route -end_incremental
    if {$nets > 0} {
        route_detailed
    }
    for {set pass 1} {$pass <= 2 && [check_antennas]} {incr pass} {
        repair_antennas -ratio_margin 5
        global_connect
        route_detailed
    }
}

# Detailed routing, with the wires of nets that the router cannot read taken
# up. Reading a routed database, the router rejects some pin-access stubs
# that it wrote itself (DRT-1010, a non-orthogonal wire between two
# orthogonal paths of one layer, at SRAM pins); those nets are routed again.
#
# The router also reads the existing wires of nets with a non-default rule
# (the top's trunks) against that rule's spacing: on the top's unchanged
# routed database of run 26 its first pass found 92 spacing markers (30 on
# Metal5, 40 on Metal1 at the trunk buffers' pins), and 1 with the rules
# taken off, and it rerouted parts of the trunks to clear them (run 28's
# top: output setup -0.103 ns from the rerouted trunk). The rules are taken
# off the nets for the router's run and given back after it, so that the
# router keeps the trunks' routed wires as they are.
proc route_detailed {} {
    set rules {}
    foreach net [$::block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend rules $net $rule
            $net setNonDefaultRule NULL
        }
    }
    set result [catch {route_detailed_attempts} message]
    foreach {net rule} $rules {
        $net setNonDefaultRule $rule
    }
    if {$result} {
        error $message
    }
}

proc route_detailed_attempts {} {
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}[route_args]} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set nets {}
        foreach {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [$::block findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL"} {
                error "eco: detailed routing stopped on net $name, which is not in the database"
            }
            dict set nets [$net getName] $net
        }
        if {[dict size $nets] == 0} {
            error "eco: detailed routing stopped: $message"
        }
        note "detailed routing, attempt $attempt: [dict size $nets] nets that the router cannot read, routed again"
        global_route -start_incremental
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
    }
    error "eco: detailed routing stopped after 4 attempts"
}

# Mend, route and check until the extraction shows no miss
eco_extract routed
if {$chip_hold} {
    source [file join $scripts eco_chip_hold.tcl]
    chip_output_hold
}
lassign [eco_slacks "routed database"] setup hold
set gates [antenna_check routed]
set opens [partial_nets]
remove_fillers
set rounds [env_or ECO_ROUNDS 3]
for {set round 1} {$round <= $rounds} {incr round} {
    if {[dict size $gates] == 0 && $setup >= 0.0 && $hold >= 0.0 && [llength $opens] == 0} {
        note "round $round: nothing to mend"
        break
    }
    eco_round "round $round" $gates $setup $hold $opens
    eco_extract round$round
    lassign [eco_slacks "round $round, extracted"] setup hold
    set gates [antenna_check "round $round"]
    set opens [partial_nets]
}
if {[dict size $gates] > 0 || $setup < 0.0 || $hold < 0.0 || [llength $opens] > 0} {
    note "left after $rounds rounds: [dict size $gates] gate pins over the antenna ratio,\
        [llength $opens] nets without whole parasitics, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
}
filler_placement $::env(FILL_CELLS)
global_connect
eco_slacks "ECO database"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Check the route and write the database
if {![design_is_routed]} {
    error "eco: the ECO database has unrouted nets"
}
set handle [open $::env(ECO_REPORT) w]
puts $handle [join $report_lines "\n"]
close $handle
write_db_kit_rule $::env(ECO_OUTPUT)
puts "eco: wrote $::env(ECO_OUTPUT)"
