# Registers that drive the rewrite request outputs

# Follow each rw_req_ output back through its buffers to the register that
# launches it.
proc port_registers {pattern} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*df* $master]} {
                if {[lsearch -exact $found $inst] < 0} {
                    lappend found $inst
                }
                break
            }
            if {![string match sg13g2_buf_* $master]} {
                break
            }
            set net [[$inst findITerm A] getNet]
        }
    }
    if {![llength $found]} {
        error "port_registers: no register drives $pattern"
    }
    return $found
}

# The clock pins that feed those registers from the top's tree: a clock
# gate's clock pin where a gate comes between, else the register's own
proc port_clock_sinks {registers} {
    set sinks {}
    foreach inst $registers {
        set pin [$inst findITerm CLK]
        set net [$pin getNet]
        set sink $pin
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
                set sink [[$iterm getInst] findITerm CLK]
            }
        }
        if {[lsearch -exact $sinks $sink] < 0} {
            lappend sinks $sink
        }
    }
    return $sinks
}
