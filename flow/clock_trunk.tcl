# Clock regions, taps and trunk of the core clock, for the tree stage and the clock tree check

# Regions
# The outline is an L with the notch at its lower left. The bounds come from
# the outline and the macro boxes (um): the notch corner, the right end of
# the strip along the notch's right edge (the first macro column of the
# lower arm), the left end of the host corner (the right end of the lowest
# macro row above the notch) and the trunk's corridor, midway up the strip
# between the notch's top edge and that row.
proc clock_region_bounds {outline macros} {
    set xs [lmap point $outline { lindex $point 0 }]
    set ys [lmap point $outline { lindex $point 1 }]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set corner {}
    foreach point $outline {
        lassign $point x y
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            lappend corner $point
        }
    }
    foreach point $outline {
        if {[lindex $point 0] == $left && [lindex $point 1] == $bottom} {
            set corner {}
        }
    }
    if {[llength $corner] != 1} {
        error "clock regions: the outline is not an L with its notch at the lower left"
    }
    lassign [lindex $corner 0] notch_x notch_y

    set strip_x $right
    set row_y $top
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$y1 <= $notch_y && $x0 >= $notch_x} {
            set strip_x [expr {min($strip_x, $x0)}]
        }
        if {$y0 >= $notch_y} {
            set row_y [expr {min($row_y, $y0)}]
        }
    }
    set host_x $notch_x
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$y0 == $row_y} {
            set host_x [expr {max($host_x, $x1)}]
        }
    }
    dict create notch_x $notch_x notch_y $notch_y strip_x $strip_x host_x $host_x \
        corridor_y [expr {($notch_y + $row_y) / 2.0}]
}

proc clock_region {bounds x y} {
    if {$y < [dict get $bounds notch_y]} {
        if {$x < [dict get $bounds strip_x]} {
            return notch_strip
        }
        return lower_arm
    }
    if {$x >= [dict get $bounds host_x]} {
        return host_corner
    }
    return upper_arm
}

# Width and height (um) of the box between the 5th and 95th percentiles of
# sinks, each {x y ...}
proc sink_extents {sinks} {
    set count [llength $sinks]
    set low [expr {int(0.05 * $count)}]
    set high [expr {max($low, int(ceil(0.95 * $count)) - 1)}]
    set extents {}
    foreach index {0 1} {
        set values [lsort -real [lmap sink $sinks { lindex $sink $index }]]
        lappend extents [expr {[lindex $values $high] - [lindex $values $low]}]
    }
    return $extents
}

# A region's sinks, each {x y item}, are split in two across their longer
# side at the median until each part spans at most span um between its 5th
# and 95th percentiles, or holds fewer than twice least sinks.
proc split_sinks {sinks span least} {
    set count [llength $sinks]
    lassign [sink_extents $sinks] width height
    if {max($width, $height) <= $span || $count < 2 * $least} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {$count / 2}]
    concat [split_sinks [lrange $sorted 0 $half-1] $span $least] [split_sinks [lrange $sorted $half end] $span $least]
}

# A gate's registers, each {x y item}, are split in two until the
# half-perimeter of the box between their 5th and 95th percentiles is at
# most span um, or a part holds fewer than twice least registers. The
# half-perimeter is the least wire that a tree below the gate must run, so
# registers spread along both sides are split as well as those spread
# along one. The cut lies across the longer side, at the widest gap
# between neighbouring registers where that gap is over gap um and leaves
# at least least registers on each side, so that two clusters (at two edges
# of an SRAM, say) part where they lie apart, and otherwise at the median.
proc split_gate_sinks {sinks span least gap} {
    set count [llength $sinks]
    lassign [sink_extents $sinks] width height
    if {$width + $height <= $span || $count < 2 * $least} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set cut [expr {$count / 2}]
    set widest $gap
    for {set index $least} {$index <= $count - $least} {incr index} {
        set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$step > $widest} {
            set widest $step
            set cut $index
        }
    }
    concat [split_gate_sinks [lrange $sorted 0 [expr {$cut - 1}]] $span $least $gap] \
        [split_gate_sinks [lrange $sorted $cut end] $span $least $gap]
}

# A point inside a macro (with the halo) moves to the nearest point outside
# it, since the legalizer would take it to a row far off.
proc clear_of_macros {x y macros halo} {
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $halo}]
        set y0 [expr {$y0 - $halo}]
        set x1 [expr {$x1 + $halo}]
        set y1 [expr {$y1 + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# Layout geometry in um, from the database
proc layout_outline {block} {
    set dbu [$block getDbUnitsPerMicron]
    lmap point [[$block getDieAreaPolygon] getPoints] {
        lmap value $point { expr {$value / double($dbu)} }
    }
}

proc layout_macros {block} {
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
    return $boxes
}

# Clock cells of the trunk
# Each new cell is kept clear of the macros in trunk_macros and listed in
# trunk_cells.
proc trunk_cell {block master name x y input_net} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [clear_of_macros $x $y $::trunk_macros $::macro_halo] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    if {$input_net ne "NULL"} {
        [$inst findITerm A] connect $input_net
    }
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    return $net
}

# Points along a polyline (um) of level and upright segments
proc path_length {points} {
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

proc path_point {points along} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set size [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$along <= $size || $to eq [lindex $points end]} {
            set share [expr {$size > 0 ? min(1.0, $along / $size) : 0.0}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set along [expr {$along - $size}]
    }
}

# A chain of buffers along a polyline, evenly spaced at most spacing apart
# and driven from net. The net that reaches the far end is returned.
proc trunk_chain {block net points spacing prefix} {
    set length [path_length $points]
    set count [expr {int(ceil($length / $spacing))}]
    for {set index 1} {$index < $count} {incr index} {
        set net [trunk_cell $block $::clock_trunk_buffer ${prefix}_$index \
            {*}[path_point $points [expr {$length * $index / $count}]] $net]
    }
    return $net
}

# Input and output pin of a tap: a buffer, or a clock gate fed from the
# trunk
proc tap_pins {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    list $input $output
}

# Registers, gates and macro pins below a tree net, through buffers and gates
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master] || [string match $::clock_gate_pattern $master]} {
                lappend queue [[lindex [tap_pins $inst] 1] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Mean late arrival at the slow corner of the register clock pins below a tap
proc tap_arrival {tap} {
    set sum 0.0
    set count 0
    foreach iterm [tree_sinks [[lindex [tap_pins $tap] 1] getNet]] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set sum [expr {$sum + [pin_arrival $iterm]}]
        incr count
    }
    if {$count == 0} {
        error "clock trunk: [$tap getName] clocks no register"
    }
    expr {$sum / $count}
}
