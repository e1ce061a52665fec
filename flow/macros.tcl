# Macro placement: the 14 SRAMs packed around each channel's data flow

source flow/common.tcl
load_stage floorplan

set width $die_width
set height $die_height
set edge $macro_edge_channel
set gap $macro_gap

# Macros by role
# Every SRAM is found by its instance path, channel and role, so that the
# packing below follows the data flow whatever order the netlist has. A
# generate block may stand before the channel's name.
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {(?:^|[./])u_channel([01])/u_(averager|spectrum)/u_([a-z0-9_]+)/u_macro$} $name -> channel unit role]} {
        error "macros: unexpected macro $name"
    }
    dict set macros $channel $role $inst
}
# With CHANNELS at 1 the generate block drops channel 1 and its seven
# memories, so their places are skipped. A channel with only some of its
# memories is still an error.
set roles {line_ram frame_ram0 frame_ram1 ring_ram bank_a_ram bank_b_ram accum_ram}
foreach channel {0 1} {
    if {$channel == 1 && ![dict exists $macros 1]} {
        puts "macros: channel 1 is not in the design, its [llength $roles] macro places are skipped"
        continue
    }
    foreach role $roles {
        if {![dict exists $macros $channel $role]} {
            error "macros: channel $channel has no $role memory"
        }
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# Lower-left corners go onto the site grid in x, and the top edge sits 0.8 um
# above a multiple of 6.9 um, where the router was seen to reach every
# top-face pin. Rows hung from the top edge snap down, columns standing on
# the bottom edge snap up.
proc snap_x {x} {
    expr {round($x / $::site_width) * $::site_width}
}
proc snap_y {y height direction} {
    set steps [expr {($y + $height - 0.8) / 6.9}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    expr {round(($steps * 6.9 + 0.8 - $height) * 1000) / 1000.0}
}

proc put_macro {inst x y orientation direction} {
    lassign [macro_size $inst] width height
    set x [snap_x $x]
    set y [snap_y $y $height $direction]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend ::placed [list [$inst getName] $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

set placed {}
if {[dict exists $macros 1]} {
    # Upper part, top row: channel 0's three 512x32s and channel 1's accumulator.
    # Mirrored in x, so that each macro's read port faces down toward its logic.
    set x $edge
    set top [expr {$height - $edge}]
    foreach {channel role} {0 line_ram 0 frame_ram0 0 frame_ram1 1 accum_ram} {
        set inst [dict get $macros $channel $role]
        lassign [macro_size $inst] macro_width macro_height
        put_macro $inst $x [expr {$top - $macro_height}] MX down
        set x [expr {[lindex $placed end 3] + $gap}]
    }
    set row1_bottom [tcl::mathfunc::min {*}[lmap entry $placed { lindex $entry 2 }]]

    # Upper part, second row: channel 0's spectrum memories, in the order of the
    # engine's flow (ring, the two transform banks, accumulator). They stand
    # wider apart than the gap, because every wire between the channel above
    # them and the logic below passes between them.
    set x $edge
    foreach role {ring_ram bank_a_ram bank_b_ram accum_ram} {
        set inst [dict get $macros 0 $role]
        lassign [macro_size $inst] macro_width macro_height
        put_macro $inst $x [expr {$row1_bottom - $gap - $macro_height}] MX down
        set x [expr {[lindex $placed end 3] + $macro_row_spread}]
    }
    set row2_bottom [lindex $placed end 2]

    # Lower arm: channel 1's 512x32s in a column against the right edge and its
    # other three 256x32s in a column further in. The band of rows between the
    # columns holds the averager and spectrum logic, so that the channels between
    # stacked macros open on logic at both ends.
    set y $edge
    foreach role {frame_ram1 frame_ram0 line_ram} {
        set inst [dict get $macros 1 $role]
        lassign [macro_size $inst] macro_width macro_height
        put_macro $inst [expr {$width - $edge - $macro_width}] $y R0 up
        set y [expr {[lindex $placed end 4] + $gap}]
    }
    set column_a_left [lindex $placed end 1]
    set y $edge
    foreach role {bank_b_ram bank_a_ram ring_ram} {
        set inst [dict get $macros 1 $role]
        lassign [macro_size $inst] macro_width macro_height
        put_macro $inst [expr {$column_a_left - $macro_arm_band - $macro_width}] $y R0 up
        set y [expr {[lindex $placed end 4] + $gap}]
    }
    set column_b_left [lindex $placed end 1]

    # Front-end strips
    # Each channel's front end and FIFO need free rows along their notch
    # edge, outside the macros' channels.
    set strips [dict create above [expr {$row2_bottom - $gap - $notch_height}] beside [expr {$column_b_left - $gap - $notch_width}]]
} else {
    # Single channel
    # The averager's three 512x32s hang from the top edge in one row, mirrored
    # so that their read ports face down. The spectrum engine's 256x32s stand
    # on the bottom edge in the lower arm, in two columns with a logic band
    # between them: ring and bank A beside the notch, bank B and the
    # accumulator toward the host edge. The band above the notch, between
    # both groups, holds the front end at the notch corner and the filter
    # chain, and the column left at the right edge holds the readout.
    set x $edge
    set top [expr {$height - $edge}]
    foreach role {line_ram frame_ram0 frame_ram1} {
        set inst [dict get $macros 0 $role]
        lassign [macro_size $inst] macro_width macro_height
        put_macro $inst $x [expr {$top - $macro_height}] MX down
        set x [expr {[lindex $placed end 3] + $gap}]
    }
    set row1_bottom [tcl::mathfunc::min {*}[lmap entry $placed { lindex $entry 2 }]]

    set x [expr {$notch_width + $edge}]
    foreach column {{bank_a_ram ring_ram} {bank_b_ram accum_ram}} {
        set y $edge
        foreach role $column {
            set inst [dict get $macros 0 $role]
            put_macro $inst $x $y R0 up
            set y [expr {[lindex $placed end 4] + $gap}]
        }
        set x [expr {[lindex $placed end 3] + $macro_arm_band}]
    }
    set column_right [lindex $placed end 3]
    set arm_top [lindex $placed end 4]
    if {$arm_top > $row1_bottom - $gap} {
        error "macros: the lower arm's columns reach the top row's channel"
    }

    # Front-end strip
    # The front end and FIFO need free rows above the notch, below the top
    # row's channel. Beside the notch the columns keep only the edge channel.
    set strips [dict create above [expr {$row1_bottom - $gap - $notch_height}]]
    puts [format "macros: readout column %.1f um wide at the right edge" [expr {$width - $column_right}]]
}

# Legality
# Every macro must lie in the L, keep the edge channel and keep the gap to
# every other macro.
foreach entry $placed {
    lassign $entry name x1 y1 x2 y2
    if {$x1 < $edge - 0.5 || $y1 < $edge - 0.5 || $x2 > $width - $edge + 0.5 || $y2 > $height - $edge + 0.5} {
        error "macros: $name is closer than $edge um to the die edge"
    }
    if {$x1 < $notch_width + $edge - 0.5 && $y1 < $notch_height + $edge - 0.5} {
        error "macros: $name reaches into the notch or its channel"
    }
    foreach other $placed {
        lassign $other other_name ox1 oy1 ox2 oy2
        if {$other_name eq $name} continue
        set dx [expr {max($ox1 - $x2, $x1 - $ox2)}]
        set dy [expr {max($oy1 - $y2, $y1 - $oy2)}]
        if {max($dx, $dy) < $gap - 0.5} {
            error "macros: $name and $other_name are closer than $gap um"
        }
    }
    puts [format "macros: %-45s %8.2f %8.2f %8.2f %8.2f" $name $x1 $y1 $x2 $y2]
}

# Front-end strips
dict for {side strip} $strips {
    puts [format "macros: front-end strip %.1f um %s the notch" $strip $side]
    if {$strip < $front_end_strip} {
        error "macros: the front-end strip $side the notch is narrower than $front_end_strip um"
    }
}

# Channels between macros
# Every wire to the pins of a stacked macro runs along its channel, and the
# placer likes to fill these channels with datapath logic, after which global
# routing overflows in them. Soft blockages keep each open end clear and the
# middle of the channel free for wires. Only a strip along each macro face
# stays open, for the launch and capture registers beside the pins.
set mouth_depth 40.0
set channels {}
foreach entry $placed {
    lassign $entry name x1 y1 x2 y2
    foreach other $placed {
        lassign $other other_name ox1 oy1 ox2 oy2
        if {$other_name eq $name} continue
        # side by side, this one on the left
        if {$ox1 >= $x2 && $ox1 - $x2 < 2 * $gap} {
            set low [expr {max($y1, $oy1)}]
            set high [expr {min($y2, $oy2)}]
            if {$high > $low} {
                lappend channels [list $x2 $low $ox1 $high vertical]
            }
        }
        # stacked, this one below
        if {$oy1 >= $y2 && $oy1 - $y2 < 2 * $gap} {
            set low [expr {max($x1, $ox1)}]
            set high [expr {min($x2, $ox2)}]
            if {$high > $low} {
                lappend channels [list $low $y2 $high $oy1 horizontal]
            }
        }
    }
}
foreach channel $channels {
    lassign $channel x1 y1 x2 y2 direction
    set length [expr {$direction eq "vertical" ? $y2 - $y1 : $x2 - $x1}]
    if {$length <= 2 * $mouth_depth} {
        create_blockage -region [list $x1 $y1 $x2 $y2] -soft
        continue
    }
    if {$direction eq "vertical"} {
        create_blockage -region [list $x1 $y1 $x2 [expr {$y1 + $mouth_depth}]] -soft
        create_blockage -region [list $x1 [expr {$y2 - $mouth_depth}] $x2 $y2] -soft
        create_blockage -soft -region [list [expr {$x1 + $macro_pin_strip}] [expr {$y1 + $mouth_depth}] \
            [expr {$x2 - $macro_pin_strip}] [expr {$y2 - $mouth_depth}]]
    } else {
        create_blockage -region [list $x1 $y1 [expr {$x1 + $mouth_depth}] $y2] -soft
        create_blockage -region [list [expr {$x2 - $mouth_depth}] $y1 $x2 $y2] -soft
        create_blockage -soft -region [list [expr {$x1 + $mouth_depth}] [expr {$y1 + $macro_pin_strip}] \
            [expr {$x2 - $mouth_depth}] [expr {$y2 - $macro_pin_strip}]]
    }
}
puts "macros: [llength $channels] channels between macros"

# Channels at the die edge
# The 40 um channel between a macro and the die edge carries the wires to
# that face's pins, and its mouths crowded once repair added buffers beside
# them. It gets the same soft blockage, with the strip at the macro face open.
set edge_channels 0
foreach entry $placed {
    lassign $entry name x1 y1 x2 y2
    if {$y1 < 2 * $gap} {
        create_blockage -soft -region [list $x1 0 $x2 [expr {$y1 - $macro_pin_strip}]]
        incr edge_channels
    }
    if {$die_height - $y2 < 2 * $gap} {
        create_blockage -soft -region [list $x1 [expr {$y2 + $macro_pin_strip}] $x2 $die_height]
        incr edge_channels
    }
    if {$x1 < 2 * $gap} {
        create_blockage -soft -region [list 0 $y1 [expr {$x1 - $macro_pin_strip}] $y2]
        incr edge_channels
    }
    if {$die_width - $x2 < 2 * $gap} {
        create_blockage -soft -region [list [expr {$x2 + $macro_pin_strip}] $y1 $die_width $y2]
        incr edge_channels
    }
    if {$y1 < $notch_height && $x1 - $notch_width < 2 * $gap} {
        create_blockage -soft -region [list $notch_width $y1 [expr {$x1 - $macro_pin_strip}] [expr {min($y2, $notch_height)}]]
        incr edge_channels
    }
}
puts "macros: $edge_channels channels at the die edge"

save_stage macros
