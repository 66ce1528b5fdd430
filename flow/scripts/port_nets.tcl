# Port net names

# A strip repeater that takes an output port leaves the port on the
# repeater's net, while the net named after the port stays on the driver's
# side. A netlist written from the database then joins both under the port's
# name. Each port's net takes the port's name back here, and the net that
# held it is renamed.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
        continue
    }
    set holder [$block findNet $name]
    if {$holder ne "NULL"} {
        set index 0
        while {[$block findNet "${name}_driver_$index"] ne "NULL"} {
            incr index
        }
        $holder rename "${name}_driver_$index"
    }
    $net rename $name
    incr renamed
}
puts "port_nets: $renamed port nets renamed to their ports"
