# Dumps the core clock tree of a final DEF for scripts/clock_tree_picture.py:
# the outline, the macro boxes, and one line from each clock driver to each
# of its load pins, classed as trunk (root, trunk, branch and delay buffers),
# tap, tree (buffers and gates below a tap) or leaf (nets that reach
# registers). Run in openroad with LEFS, DEF and OUT in the environment.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}
proc center {object} {
    set box [$object getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline "[um [$point getX]],[um [$point getY]]"
}
puts $out "outline [join $outline]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        puts $out "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
    if {[string match clock_tap_* [$inst getName]]} {
        puts $out "tap [$inst getName] [center $inst]"
    }
}
set edges 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set load_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set driver_pin $iterm
        } else {
            lappend loads [$iterm getInst]
            lappend load_pins $iterm
        }
    }
    if {$driver eq ""} continue
    set name [$driver getName]
    if {[regexp {^clock_(root|trunk|branch|shared|pad)} $name]} {
        set class trunk
    } elseif {[string match clock_tap_* $name]} {
        set class tap
    } else {
        set class tree
        foreach load $loads {
            if {[string match *dfxtp* [[$load getMaster] getName]] || [string match *dfrtp* [[$load getMaster] getName]]
                    || [string match *dfstp* [[$load getMaster] getName]] || [string match *dfbbn* [[$load getMaster] getName]]} {
                set class leaf
                break
            }
        }
    }
    foreach pin $load_pins {
        puts $out "edge $class [center $driver_pin] [center $pin]"
        incr edges
    }
}
close $out
if {$edges == 0} {
    error "clock_tree_dump: no clock net in $::env(DEF)"
}
puts "clock_tree_dump: $edges driver-to-load lines in $::env(OUT)"
