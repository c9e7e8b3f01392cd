# Registers with wide loads

read_db $::env(FANOUT_ODB)
set limit $::env(FANOUT_LIMIT)

proc driven_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    return $nets
}

# Count load pins, looking through buffers and inverters
# The electrical repair splits wide nets into buffer trees, so the direct sinks alone hide them.
proc count_loads {net} {
    set loads 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach next [driven_nets $inst] {
                incr loads [count_loads $next]
            }
        } else {
            incr loads
        }
    }
    return $loads
}

# Report every flop output over the limit
puts "register_fanout: nets driven by a flop with more than $limit loads"
set found 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    foreach net [driven_nets $inst] {
        set direct 0
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                incr direct
            }
        }
        set loads [count_loads $net]
        if {$loads > $limit} {
            puts [format "%6d %4d %s %s" $loads $direct [$inst getName] [$net getName]]
            incr found
        }
    }
}
puts "register_fanout: $found nets"

# Report every input port over the limit, when asked
# A unit synthesized alone sees the registers of its neighbours as input ports, so their loads in the unit show
# only here.
if {[info exists ::env(FANOUT_PORTS)] && $::env(FANOUT_PORTS)} {
    puts "register_fanout: input ports with more than $limit loads"
    set ports 0
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
            continue
        }
        set loads [count_loads [$port getNet]]
        if {$loads > $limit} {
            puts [format "%6d %s" $loads [$port getName]]
            incr ports
        }
    }
    puts "register_fanout: $ports input ports"
}
