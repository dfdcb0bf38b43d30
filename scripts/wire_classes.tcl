# ROUTED WIRE BY NET CLASS
# A net's class follows its driver: clock (clock type, ICG, clock buffers), hold buffers, register outputs, logic.
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
array set length {}
array set count {}

proc net_class {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [string match clkbuf* $name] || [string match clkload* $name]} {
            return clock
        }
        if {[regexp {^hold[0-9]+$} $name]} {
            return hold
        }
        if {[string match *DFF* $master] || [string match SDF* $master]} {
            return register_out
        }
    }
    return logic
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set class [net_class $net]
    if {![info exists length($class)]} {
        set length($class) 0.0
        set count($class) 0
    }
    set length($class) [expr {$length($class) + [$wire getLength] / double($dbu)}]
    incr count($class)
}

set total 0.0
foreach class {clock hold register_out logic} {
    if {![info exists length($class)]} {
        puts "wire classes: no $class net"
        exit 1
    }
    puts [format "wire classes: %-12s %7d nets %10.0f um" $class $count($class) $length($class)]
    set total [expr {$total + $length($class)}]
}
puts [format "wire classes: total %10.0f um" $total]
