# Output hold in shift against the whole chip's mean clock arrival
#
# Sourced by flow/scripts/eco.tcl after the first extraction, in a session
# of a mode in ECO_CHIP_HOLD_MODES, when ECO_CHIP_BLOCK is set. It sets the
# outputs' hold against the chip's mean arrival (chip_output_hold) and runs
# a round of its own before the stage's rounds (chip_output_round).
#
# In scan_shift the constraints count every output budget from the mean
# clock arrival at the registers (at_mean_arrival, which names the register
# nearest the mean and takes it at its early arrival). A top's session sees
# only the top's own registers, since the partitions are abstracts, while
# over the flat chip the mean takes in every partition register, which hang
# below the partition pins by the partition's own latency (run 37: flat
# timing missed hold at the rw_req_* outputs by 0.067 ns where the top's
# sign-off met it by 0.2 ns). This works the chip's mean out from the layout,
# at the corner ECO_CHIP_HOLD_CORNER, in early arrivals: the top's own
# registers on ECO_CHIP_HOLD_CLOCK, and below each instance of ECO_CHIP_BLOCK
# its clock pin's arrival plus the block's mean register latency from that
# pin (ECO_CHIP_BLOCK_LATENCY, a midpoint, taken at the early derate of the
# constraints, ECO_CHIP_EARLY_DERATE), weighted by the block's register count
# (ECO_CHIP_BLOCK_REGISTERS); both files come from the block's abstract step.
# Early arrivals only, since a generated clock in a session of two corners
# takes the slow corner's latency up to its source into the late side.
# The outputs of ECO_CHIP_HOLD_PORTS then get a minimum output delay from the
# first block pin that asks of them the hold that flat timing asks in
# scan_shift. The mode is the flow's, whose clk_chan runs through the same
# tree below the test mux as scan_clk in shift, with the launch and the
# reference sharing the path above it; there hold repair keeps the outputs'
# setup in function (ECO_HOLD_SETUP_MARGIN). The margin that repair leaves
# on these outputs is ECO_CHIP_HOLD_MARGIN instead of ECO_HOLD_MARGIN. The
# ports must have no other output delay on that clock, since OpenSTA keeps
# one set of delays a clock edge whatever the reference pin (the chain ends
# scan_out[*], whose budgets count from the clock's own mean, lost 1.26 ns of
# setup in a trial).
# repair_timing -hold takes the buffer of the best delay for its area, a
# delay cell on this kit, and inserts it only where the path's setup slack
# exceeds that cell's delay at the session's first corner. These outputs
# have 0.1 to 0.3 ns of setup in function, and a trial of the session on
# run 37's top inserted nothing on any of them; the session therefore bars
# the cells of ECO_CHIP_HOLD_DONT_USE, and hold repair strings plain buffers
# of small delay instead. Setup repair takes no delay cell either way.
# Only this session's timing changes; the constraints that sign-off and the
# views read are not touched.
proc read_number {file what} {
    if {![file exists $file]} {
        error "eco: no $what file $file"
    }
    set handle [open $file]
    set text [string trim [read $handle]]
    close $handle
    if {![string is double -strict $text]} {
        error "eco: $file holds no $what: '$text'"
    }
    return $text
}

# The early arrival of a clock at a pin, at one corner, in seconds
proc early_arrival {pin edge clock corner} {
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] $edge min]
    set key [list $clock $corner $edge]
    if {![dict exists $found $key]} {
        error "eco: no early $clock arrival ($edge) at [get_full_name $pin], $corner corner"
    }
    return [dict get $found $key]
}

proc chip_output_hold {} {
    set clock [env_or ECO_CHIP_HOLD_CLOCK clk_chan]
    set corner [env_or ECO_CHIP_HOLD_CORNER fast]
    set pin_name [env_or ECO_CHIP_BLOCK_PIN clk]
    set margin [env_or ECO_CHIP_HOLD_MARGIN $::hold_margin]
    set derate [env_or ECO_CHIP_EARLY_DERATE 0.95]
    set latency [sta::time_ui_sta [read_number $::env(ECO_CHIP_BLOCK_LATENCY) "block latency"]]
    set registers [read_number $::env(ECO_CHIP_BLOCK_REGISTERS) "block register count"]
    if {$registers < 1} {
        error "eco: block register count $registers"
    }

    # The top's own registers, the macros left out, as at_mean_arrival counts them
    lassign [::clock_arrival::measure $clock] name pins means
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
        set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
        set sum [expr {$sum + [early_arrival $pin $edge $name $corner]}]
        incr count
    }
    if {!$count} {
        error "eco: no register of the top on $clock"
    }
    note [format "chip hold: %d top registers on %s, early at %.3f ns on average, %s corner" $count $clock \
        [sta::time_sta_ui [expr {$sum / $count}]] $corner]

    # Each block instance: its clock pin and the registers below it
    set blocks 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(ECO_CHIP_BLOCK)} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/$pin_name]
        if {$pin eq ""} {
            error "eco: no pin $pin_name on [$inst getName]"
        }
        set early [early_arrival $pin rise $name $corner]
        set sum [expr {$sum + $registers * ($early + $derate * $latency)}]
        set count [expr {$count + $registers}]
        incr blocks
        note [format "chip hold: %s early at %.3f ns, %d registers below it" [get_full_name $pin] \
            [sta::time_sta_ui $early] $registers]
    }
    if {!$blocks} {
        error "eco: no instance of $::env(ECO_CHIP_BLOCK)"
    }
    set required [expr {$sum / $count}]

    # The delay counts from a pin on the tree's trunk above every register,
    # where the launch and the reference share the path, so that the hold
    # check takes the reference at its early arrival
    set reference [get_pins -quiet $::env(ECO_CHIP_REFERENCE_PIN)]
    if {[llength $reference] != 1} {
        error "eco: ECO_CHIP_REFERENCE_PIN $::env(ECO_CHIP_REFERENCE_PIN) names [llength $reference] pins"
    }
    set reference_early [early_arrival $reference rise $name $corner]
    set delay [expr {$reference_early - $required - [sta::time_ui_sta $margin] + [sta::time_ui_sta $::hold_margin]}]
    set ports {}
    foreach port [get_ports $::env(ECO_CHIP_HOLD_PORTS)] {
        if {[get_property $port direction] eq "output"} {
            lappend ports $port
        }
    }
    if {![llength $ports]} {
        error "eco: no output among $::env(ECO_CHIP_HOLD_PORTS)"
    }
    set ::chip_hold_ports $ports
    set_output_delay -min [sta::time_sta_ui $delay] -clock $clock -reference_pin $reference -add_delay $ports
    if {[env_or ECO_CHIP_HOLD_DONT_USE ""] ne ""} {
        set barred [get_lib_cells -quiet $::env(ECO_CHIP_HOLD_DONT_USE)]
        if {![llength $barred]} {
            error "eco: ECO_CHIP_HOLD_DONT_USE $::env(ECO_CHIP_HOLD_DONT_USE) names no cell"
        }
        set_dont_use $barred
        note "chip hold: [llength $barred] cells barred from repair in this session"
    }

    # The hold that flat timing would read at each output: the session's
    # slack, less the repair margin that the delay adds above the flat ask
    set worst ""
    foreach port $ports {
        set ends [find_timing_paths -to $port -path_delay min]
        if {![llength $ends]} {
            error "eco: no hold path to [get_full_name $port] after the chip's minimum output delay"
        }
        set slack [expr {[[lindex $ends 0] slack] - [sta::time_ui_sta $::hold_margin] + [sta::time_ui_sta $margin]}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_port [get_full_name $port]
        }
    }
    note [format "chip hold: as flat timing would read it, worst output hold %.3f ns at %s" \
        [sta::time_sta_ui $worst] $worst_port]
    note [format "chip hold: early mean %.3f ns over %d registers; minimum output delay %.3f ns from %s on %d outputs (margin %.3f ns)" \
        [sta::time_sta_ui $required] $count [sta::time_sta_ui $delay] [get_full_name $reference] [llength $ports] $margin]
    chip_output_round
}

# Rounds of this session's own ahead of the stage's rounds
# The stage's rounds mend output setup misses that repair_timing leaves by
# taking out the clock stage ahead of a launching register, for each missing
# output in one pass. The 33 rewrite request registers share one clock gate
# with two such stages ahead of it, so that in run 37's top two outputs took
# out both (0.23 ns at the slow corner, about 0.09 ns at the fast one), and
# their hold in shift over the flat chip went from -0.01 ns at worst to
# -0.067 ns. These rounds work on extracted timing only, each routed and
# extracted before the next: while a listed output misses setup and no
# output has been padded, a round takes out one clock stage
# (chip_clock_stage); otherwise it pads each listed output still short of
# hold by one step where its setup allows it (chip_output_pad). A round
# that finds a padded output below ECO_SETUP_MARGIN of setup takes its last
# stage out again (chip_unpad) or gives its driver its master back
# (chip_unswap). The rounds end when one has nothing to do, after
# ECO_CHIP_ROUNDS at most. A trial that padded on estimates of the new nets
# read -0.019 ns of setup before routing and -0.162 ns after it, and one
# that took out stages after padding had begun took out the second stage
# for an output that the padding had brought to +0.014 ns.
proc port_slack {port side} {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 4 -sort_by_slack]
    if {![llength $ends]} {
        error "eco: no $side path to [get_full_name $port]"
    }
    return [[lindex $ends 0] slack]
}

proc port_driver {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name in the database"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[$inst findITerm A] eq "NULL"} {
                error "eco: the driver [$inst getName] of $name has no input A"
            }
            return $inst
        }
    }
    error "eco: no driver of $name"
}

# The register that launches an output, ahead of its driver
proc port_register {name} {
    set driver [port_driver $name]
    set net [[$driver findITerm A] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set source "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "NULL"} {
            error "eco: no driver on the path to $name"
        }
        if {[$source findITerm CLK] ne "NULL"} {
            return $source
        }
        set net [[$source findITerm A] getNet]
    }
    error "eco: no register within 8 cells of $name"
}

proc chip_worst {side} {
    set worst ""
    foreach port $::chip_hold_ports {
        set slack [port_slack $port $side]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $port]
        }
    }
    return $worst
}

# Take out the clock stage nearest ahead of the launching register of the
# output with the worst setup: a clock_balance_* buffer with one load, as
# the stage's output_clock_stage finds it. Returns the net that then drives
# the stage's load, which must be routed again, or "" if there is none.
proc chip_clock_stage {port} {
    set name [get_full_name $port]
    set inst [port_register $name]
    for {set depth 0} {$depth < 30} {incr depth} {
        set input "NULL"
        foreach term {CLK A GATE} {
            set iterm [$inst findITerm $term]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match clock_balance_* [$driver getName]] && [llength [$net getITerms]] == 2} {
            set upstream [[$driver findITerm A] getNet]
            set stage [$driver getName]
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $driver setDoNotTouch 0
            $input disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            $input connect $upstream
            $inst setDoNotTouch $touch
            note "chip round: $stage ahead of [$inst getName] taken out, for $name"
            return $upstream
        }
        set inst $driver
    }
    return ""
}

# One step of padding for each listed output that is short of hold, where
# the output's setup, less the step's expected cost, stays at
# ECO_SETUP_MARGIN plus ECO_CHIP_PAD_SETUP_GUARD or more. The step is the
# smallest that covers what is missing, else the largest that the setup
# allows: the output's driver taken one size down (to sg13g2_buf_2, then
# to sg13g2_buf_1), or a stage of
# sg13g2_buf_1 or sg13g2_buf_2 right ahead of the driver. Probes on run
# 37's top read them, at the fast and slow corners, as +0.0075 and
# -0.042 ns, +0.022 and -0.061 ns, and +0.031 and -0.089 ns; the expected
# cost of a stage is that times ECO_CHIP_PAD_COST_FACTOR. An output whose
# last stage was taken out again takes the driver step alone, and one whose
# driver was given its master back takes no driver step again. A stage at the
# register, which then drives the long net to the output's driver, cost
# 0.151 ns of setup in a trial where a probe had read 0.053 ns.
proc chip_output_pad {} {
    set steps {
        {sg13g2_buf_2 swap 0.0075 0.042}
        {sg13g2_buf_1 stage 0.022 0.061}
        {sg13g2_buf_2 stage 0.031 0.089}
    }
    set factor [env_or ECO_CHIP_PAD_COST_FACTOR 1.3]
    set target [sta::time_ui_sta $::hold_margin]
    set floor [sta::time_ui_sta [expr {$::setup_margin + [env_or ECO_CHIP_PAD_SETUP_GUARD 0.0]}]]
    set timed {}
    foreach port $::chip_hold_ports {
        lappend timed [list $port [port_slack $port min] [port_slack $port max]]
    }
    set added 0
    foreach entry $timed {
        lassign $entry port hold setup
        set name [get_full_name $port]
        if {$hold >= $target} {
            continue
        }
        set driver [port_driver $name]
        set current [[$driver getMaster] getName]
        set smaller [expr {$current eq "sg13g2_buf_2" ? "sg13g2_buf_1" : "sg13g2_buf_2"}]
        set swappable [expr {$current ne "sg13g2_buf_1"}]
        set missing [expr {$target - $hold}]
        set allowed {}
        foreach candidate $steps {
            lassign $candidate cell kind gain cost
            if {$kind eq "swap" && (!$swappable || [dict exists $::chip_swap_held $name])} {
                continue
            }
            if {$kind eq "stage" && [dict exists $::chip_pad_held $name]} {
                continue
            }
            set expected [expr {($kind eq "swap" ? 1.0 : $factor) * [sta::time_ui_sta $cost]}]
            if {$setup - $expected >= $floor} {
                lappend allowed $candidate
            }
        }
        if {![llength $allowed]} {
            note [format "chip hold: %s left at hold %.3f ns, setup %.3f ns" $name \
                [sta::time_sta_ui $hold] [sta::time_sta_ui $setup]]
            continue
        }
        set step [lindex $allowed end]
        foreach candidate $allowed {
            if {[sta::time_ui_sta [lindex $candidate 2]] >= $missing} {
                set step $candidate
                break
            }
        }
        lassign $step cell kind
        if {$kind eq "swap"} {
            set cell $smaller
            set old [[$driver getMaster] getName]
            set touch [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $driver swapMaster [$::db findMaster $cell]
            $driver setDoNotTouch $touch
            if {![dict exists $::chip_swapped $name]} {
                dict set ::chip_swapped $name $old
            }
            note [format "chip hold: %s: driver %s from %s to %s, at hold %.3f ns, setup %.3f ns" $name \
                [$driver getName] $old $cell [sta::time_sta_ui $hold] [sta::time_sta_ui $setup]]
        } else {
            set box [$driver getBBox]
            insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$driver getName]/A]] \
                -location [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]] \
                -buffer_name chip_hold_[incr ::chip_pad_count] -net_name chip_hold_net_$::chip_pad_count
            note [format "chip hold: %s: %s ahead of the driver, at hold %.3f ns, setup %.3f ns" $name $cell \
                [sta::time_sta_ui $hold] [sta::time_sta_ui $setup]]
        }
        incr added
    }
    if {$added} {
        set ::chip_padded 1
    }
    return $added
}
set ::chip_pad_count 0
set ::chip_padded 0
set ::chip_swapped [dict create]
set ::chip_swap_held [dict create]

# Give an output's driver its master back; returns 1 if it had been changed
proc chip_unswap {name} {
    if {![dict exists $::chip_swapped $name]} {
        return 0
    }
    set driver [port_driver $name]
    set old [dict get $::chip_swapped $name]
    set touch [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [$::db findMaster $old]
    $driver setDoNotTouch $touch
    dict unset ::chip_swapped $name
    dict set ::chip_swap_held $name 1
    note "chip hold: $name: driver [$driver getName] back to $old"
    return 1
}

# Take out the last padding stage ahead of an output's driver; returns the
# net that then drives the driver, or "" if no stage stands there
proc chip_unpad {name} {
    set driver [port_driver $name]
    set input [$driver findITerm A]
    set net [$input getNet]
    set pad "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq "NULL" || ![string match chip_hold_* [$pad getName]]} {
        return ""
    }
    set upstream [[$pad findITerm A] getNet]
    set stage [$pad getName]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $input connect $upstream
    dict set ::chip_pad_held $name 1
    note "chip hold: $name: $stage taken out again"
    return $upstream
}
set ::chip_pad_held [dict create]

proc chip_output_round {} {
    remove_fillers
    set floor [sta::time_ui_sta $::setup_margin]
    set target [sta::time_ui_sta $::hold_margin]
    set rounds [env_or ECO_CHIP_ROUNDS 10]
    for {set round 1} {$round <= $rounds} {incr round} {
        set before [snapshot]
        global_route -start_incremental
        set upstream ""
        set added 0
        set unpadded {}
        set swapped_back 0
        if {$::chip_padded} {
            foreach port $::chip_hold_ports {
                if {[port_slack $port max] < $floor} {
                    set net [chip_unpad [get_full_name $port]]
                    if {$net ne ""} {
                        lappend unpadded $net
                    } elseif {[chip_unswap [get_full_name $port]]} {
                        incr swapped_back
                    }
                }
            }
        }
        lassign [chip_worst max] slack port
        if {[llength $unpadded] || $swapped_back} {
            set added [expr {[llength $unpadded] + $swapped_back}]
        } elseif {$slack < $floor && !$::chip_padded} {
            set upstream [chip_clock_stage $port]
            if {$upstream eq ""} {
                note [format "chip round %d: no clock stage to take out for %s at setup %.3f ns" $round \
                    [get_full_name $port] [sta::time_sta_ui $slack]]
            }
        } else {
            set added [chip_output_pad]
        }
        if {$upstream eq "" && !$added} {
            global_route -end_incremental
            lassign [chip_worst min] hold hold_port
            note [format "chip round %d: nothing to do; outputs at setup %.3f ns (%s), hold %.3f ns (%s) in this session" \
                $round [sta::time_sta_ui $slack] [get_full_name $port] [sta::time_sta_ui $hold] [get_full_name $hold_port]]
            break
        }
        set changed [legalise_and_route $before]
        foreach net [concat $upstream $unpadded] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
        global_connect
        global_route -end_incremental
        if {$changed > 0} {
            route_detailed
        }
        for {set pass 1} {$pass <= 2 && [check_antennas]} {incr pass} {
            repair_antennas -ratio_margin 5
            global_connect
            route_detailed
        }
        eco_extract chip_round$round
        eco_slacks "chip round $round, extracted"
    }
}
