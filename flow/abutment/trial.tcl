# Abutment trial: the block's hand-off abstract and the receive PHY's black
# box placed in a small top of their own, joined and routed

source flow/settings.tcl
set views $::env(BUILD_DIR)/handoff
if {[info exists ::env(ABUTMENT_VIEWS)] && $::env(ABUTMENT_VIEWS) ne ""} {
    set views $::env(ABUTMENT_VIEWS)
}
set out $::env(BUILD_DIR)/abutment
file mkdir $out
set router_threads 4
set_thread_count $router_threads

# Faults are collected rather than raised, so that one run shows all of
# them, and the script exits 1 at the end if there is any.
set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "abutment: FAULT: $message"
}

set phy_name ${design_name}_rx_phy
foreach view [list $design_name.lef $phy_name.lef $phy_name.v ${design_name}_pins.csv] {
    if {![file exists $views/$view]} {
        error "abutment: no $views/$view"
    }
}

# Views
read_lef $tech_lef
read_lef $views/$design_name.lef
read_lef $views/$phy_name.lef

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set block_master [$db findMaster $design_name]
set phy_master [$db findMaster $phy_name]
if {$block_master eq "NULL" || $phy_master eq "NULL"} {
    error "abutment: the views hold no macro $design_name or $phy_name"
}

proc micron {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# Pin shapes of a master as {layer x0 y0 x1 y1} in database units, by pin
proc pin_shapes {master} {
    set shapes [dict create]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$mterm getName] $boxes
    }
    return $shapes
}
set block_pins [pin_shapes $block_master]
set phy_pins [pin_shapes $phy_master]

# Top outline
# The block sits at margin from the top's lower-left corner, and the margin
# is a multiple of every routing layer's pitch, so that the block's pins
# stay on the top's tracks. The PHY goes at the block's origin, which puts
# it in the notch.
set margin_least 40.0
set pitches {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        foreach pitch [list [$layer getPitch] [$layer getPitchX] [$layer getPitchY]] {
            if {$pitch > 0} {
                lappend pitches $pitch
            }
        }
    }
}
proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set common_pitch 1
foreach pitch $pitches {
    set common_pitch [expr {$common_pitch * $pitch / [gcd $common_pitch $pitch]}]
}
set margin [expr {int(ceil($margin_least * $dbu / $common_pitch)) * $common_pitch}]
set block_width [$block_master getWidth]
set block_height [$block_master getHeight]
set die_x [expr {$block_width + 2 * $margin}]
set die_y [expr {$block_height + 2 * $margin}]
puts "abutment: top [micron $die_x] by [micron $die_y] um, block at [micron $margin] um"

# The PHY must lie in the notch, clear of the block's obstructions.
foreach box [$block_master getObstructions] {
    if {[$box xMin] < [$phy_master getWidth] && [$box yMin] < [$phy_master getHeight] && [$box xMax] > 0 && [$box yMax] > 0} {
        fault "the PHY overlaps the block's obstruction on [[$box getTechLayer] getName] at [micron [$box xMin]] [micron [$box yMin]]"
    }
}

# Pin pairs
# Each PHY pin must face the block pin of its name across the gap between
# the notch edge and the block's inset pins: same layer, same span along
# the edge, no farther than the inset from it. A block pin that faces
# neither the PHY nor the block's outer boundary cannot be reached.
set inset [expr {round($notch_pin_inset * $dbu)}]
set receive_nets {}
set outer_pins {}
set supply_pins {}
foreach mterm [$block_master getMTerms] {
    set name [$mterm getName]
    set shapes [dict get $block_pins $name]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $name $shapes
        continue
    }
    if {[llength $shapes] != 1} {
        fault "block pin $name has [llength $shapes] shapes, not one"
        continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {[dict exists $phy_pins $name]} {
        set partner [dict get $phy_pins $name]
        lassign [lindex $partner 0] phy_layer px0 py0 px1 py1
        set faces 0
        if {[llength $partner] == 1 && $phy_layer eq $layer} {
            if {$px0 == $x0 && $px1 == $x1 && $y0 - $py1 >= 0 && $y0 - $py1 <= $inset} {
                set faces 1
            } elseif {$py0 == $y0 && $py1 == $y1 && $x0 - $px1 >= 0 && $x0 - $px1 <= $inset} {
                set faces 1
            }
        }
        if {!$faces} {
            fault "PHY pin $name does not face block pin $name: PHY $phy_layer at [micron $px0] [micron $py0], block $layer at [micron $x0] [micron $y0]"
        }
        lappend receive_nets $name
        continue
    }
    set distances [dict create left $x0 right [expr {$block_width - $x1}] bottom $y0 top [expr {$block_height - $y1}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {[dict get $distances $edge] != 0} {
        fault "block pin $name is on no outer edge and faces no PHY pin: $layer at [micron $x0] [micron $y0]"
        continue
    }
    dict set outer_pins $name [list $edge [$mterm getIoType] [lindex $shapes 0]]
}
foreach name [dict keys $phy_pins] {
    if {[$block_master findMTerm $name] eq "NULL"} {
        fault "PHY pin $name has no block pin"
    }
}
puts "abutment: [llength $receive_nets] receive nets, [dict size $outer_pins] outer signal pins, [dict size $supply_pins] supply nets"

# Black-box netlist
# Its ports must be exactly the PHY's pins.
set handle [open $views/$phy_name.v]
set verilog [read $handle]
close $handle
set ports {}
foreach {whole msb name} [regexp -all -inline {(?:input|output|inout)\s+wire\s+(?:\[(\d+):0\]\s+)?(\w+)} $verilog] {
    if {$msb eq ""} {
        lappend ports $name
    } else {
        for {set bit 0} {$bit <= $msb} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
}
if {[lsort $ports] ne [lsort [dict keys $phy_pins]]} {
    fault "the ports of $phy_name.v differ from the pins of $phy_name.lef"
}

# Pin order
# Every row must name a block pin whose shape has that centre, and every
# signal pin must have a row.
set pin_order ${design_name}_pins.csv
set handle [open $views/$pin_order]
set rows 0
set listed {}
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} continue
    set fields [split $line ,]
    if {[llength $fields] != 8} {
        fault "$pin_order: cannot read '$line'"
        continue
    }
    lassign $fields edge position name direction use layer x y
    incr rows
    lappend listed $name
    set centre [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set found 0
    if {[dict exists $block_pins $name]} {
        foreach shape [dict get $block_pins $name] {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer eq $layer && abs(2 * [lindex $centre 0] - $x0 - $x1) <= 2 && abs(2 * [lindex $centre 1] - $y0 - $y1) <= 2} {
                set found 1
            }
        }
    }
    if {!$found} {
        fault "$pin_order: $name on $layer at $x $y is no pin shape of $design_name.lef"
    }
}
close $handle
foreach name [concat $receive_nets [dict keys $outer_pins]] {
    if {$name ni $listed} {
        fault "$pin_order has no row for $name"
    }
}
puts "abutment: [llength $receive_nets] receive pairs and $rows pin order rows checked"

# Top netlist
# A DEF with the die, both macros fixed, the top's ports and the nets
set def_file $out/top.def
set handle [open $def_file w]
puts $handle "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN ${design_name}_abutment ;"
puts $handle "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die_x $die_y ) ;"
puts $handle "COMPONENTS 2 ;"
puts $handle "- u_$design_name $design_name + FIXED ( $margin $margin ) N ;"
puts $handle "- u_phy $phy_name + FIXED ( $margin $margin ) N ;"
puts $handle "END COMPONENTS"
puts $handle "PINS [expr {[dict size $outer_pins] + [dict size $supply_pins]}] ;"
dict for {name pin} $outer_pins {
    puts $handle "- $name + NET $name + DIRECTION [lindex $pin 1] + USE SIGNAL ;"
}
dict for {name shapes} $supply_pins {
    set use [expr {[[$block_master findMTerm $name] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
    puts $handle "- $name + NET $name + SPECIAL + DIRECTION INOUT + USE $use ;"
}
puts $handle "END PINS"
puts $handle "SPECIALNETS [dict size $supply_pins] ;"
dict for {name shapes} $supply_pins {
    set use [expr {[[$block_master findMTerm $name] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
    puts $handle "- $name ( PIN $name ) ( u_$design_name $name ) + USE $use ;"
}
puts $handle "END SPECIALNETS"
puts $handle "NETS [expr {[llength $receive_nets] + [dict size $outer_pins]}] ;"
foreach name $receive_nets {
    puts $handle "- $name ( u_$design_name $name ) ( u_phy $name ) + USE SIGNAL ;"
}
dict for {name pin} $outer_pins {
    puts $handle "- $name ( PIN $name ) ( u_$design_name $name ) + USE SIGNAL ;"
}
puts $handle "END NETS\nEND DESIGN"
close $handle

read_def $def_file
set block [ord::get_db_block]
make_tracks
set_routing_layers -signal $signal_layers

# Top pins
# Each outer pin of the block gets a top pin on the nearest edge of the top,
# on its layer and track, as deep as the block's.
dict for {name pin} $outer_pins {
    lassign $pin edge direction shape
    lassign $shape layer x0 y0 x1 y1
    set depth [expr {round($pin_length * $dbu)}]
    switch $edge {
        left   { set box [list 0 [expr {$y0 + $margin}] $depth [expr {$y1 + $margin}]] }
        right  { set box [list [expr {$die_x - $depth}] [expr {$y0 + $margin}] $die_x [expr {$y1 + $margin}]] }
        bottom { set box [list [expr {$x0 + $margin}] 0 [expr {$x1 + $margin}] $depth] }
        top    { set box [list [expr {$x0 + $margin}] [expr {$die_y - $depth}] [expr {$x1 + $margin}] $die_y] }
    }
    lassign $box bx0 by0 bx1 by1
    place_pin -pin_name $name -layer $layer \
        -location [list [micron [expr {($bx0 + $bx1) / 2}]] [micron [expr {($by0 + $by1) / 2}]]] \
        -pin_size [list [micron [expr {$bx1 - $bx0}]] [micron [expr {$by1 - $by0}]]]
}

# Supply grid
# A ring for each supply net in the margin, met4 on the vertical sides and
# met5 on the horizontal ones, and a strap from each of the block's supply
# pins across the rings to its own ring. Straps that cross a met4 side run
# on met5 and straps that cross a met5 side on met4, with a via where a
# pin's layer differs from its strap's. Each ring's top side runs on to the
# top's left edge, where the net's only top pin stands, so the supply check
# sees the grid fed from one point.
set ring_width [expr {round(5.0 * $dbu)}]
set ring_spacing [expr {round(5.0 * $dbu)}]
set ring_clearance [expr {round(12.0 * $dbu)}]
set vertical_layer [$tech findLayer met4]
set horizontal_layer [$tech findLayer met5]
set via_master ""
foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "met4" && [[$via getTopLayer] getName] eq "met5" && [$via isDefault]} {
        set via_master $via
        break
    }
}
if {$via_master eq ""} {
    error "abutment: the technology has no default via from met4 to met5"
}
set cut_layer [$tech findLayer via4]
set via_pitch [expr {[$cut_layer getWidth] + [$cut_layer getSpacing]}]
set via_reach 0
foreach box [$via_master getBoxes] {
    set via_reach [expr {max($via_reach, -[$box xMin], [$box xMax], -[$box yMin], [$box yMax])}]
}

# Fills a rectangle with vias whose metal stays inside it
proc via_array {swire x0 y0 x1 y1} {
    set columns [expr {($x1 - $x0 - 2 * $::via_reach) / $::via_pitch + 1}]
    set rows [expr {($y1 - $y0 - 2 * $::via_reach) / $::via_pitch + 1}]
    if {$columns < 1 || $rows < 1} {
        error "abutment: no room for a via in ($x0 $y0 $x1 $y1)"
    }
    set start_x [expr {($x0 + $x1 - ($columns - 1) * $::via_pitch) / 2}]
    set start_y [expr {($y0 + $y1 - ($rows - 1) * $::via_pitch) / 2}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            odb::dbSBox_create $swire $::via_master [expr {$start_x + $column * $::via_pitch}] \
                [expr {$start_y + $row * $::via_pitch}] STRIPE
        }
    }
}

set block_box [list $margin $margin [expr {$margin + $block_width}] [expr {$margin + $block_height}]]
lassign $block_box bx0 by0 bx1 by1
set supply_depth [expr {round($supply_pin_depth * $dbu)}]
set ring_index 0
foreach name [lsort [dict keys $supply_pins]] {
    set net [$block findNet $name]
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    set offset [expr {$ring_clearance + $ring_index * ($ring_width + $ring_spacing)}]
    set inner [list [expr {$bx0 - $offset}] [expr {$by0 - $offset}] [expr {$bx1 + $offset}] [expr {$by1 + $offset}]]
    set outer [lmap value $inner sign {-1 -1 1 1} { expr {$value + $sign * $ring_width} }]
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    if {$ox0 < $ring_width} {
        error "abutment: the margin leaves no room for the $name ring"
    }

    # Ring
    odb::dbSBox_create $swire $vertical_layer $ox0 $oy0 $ix0 $oy1 RING
    odb::dbSBox_create $swire $vertical_layer $ix1 $oy0 $ox1 $oy1 RING
    odb::dbSBox_create $swire $horizontal_layer $ox0 $oy0 $ox1 $iy0 RING
    odb::dbSBox_create $swire $horizontal_layer 0 $iy1 $ox1 $oy1 RING
    foreach {x0 x1} [list $ox0 $ix0 $ix1 $ox1] {
        foreach {y0 y1} [list $oy0 $iy0 $iy1 $oy1] {
            via_array $swire $x0 $y0 $x1 $y1
        }
    }

    # Top pin
    set term [$block findBTerm $name]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $horizontal_layer 0 $iy1 $supply_depth $oy1
    $pin setPlacementStatus FIRM

    # Straps from the block's pins
    foreach shape [dict get $supply_pins $name] {
        lassign $shape layer x0 y0 x1 y1
        set x0 [expr {$x0 + $margin}]
        set x1 [expr {$x1 + $margin}]
        set y0 [expr {$y0 + $margin}]
        set y1 [expr {$y1 + $margin}]
        set distances [dict create left [expr {$x0 - $bx0}] right [expr {$bx1 - $x1}] bottom [expr {$y0 - $by0}] top [expr {$by1 - $y1}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        if {[dict get $distances $edge] != 0} {
            fault "block supply pin $name ($layer at [micron [expr {$x0 - $margin}]] [micron [expr {$y0 - $margin}]]) is on no outer edge"
            continue
        }
        set strap_layer [expr {$edge in {left right} ? $horizontal_layer : $vertical_layer}]
        # The layer change, where needed, sits halfway across the clearance.
        set change_low [expr {$ring_clearance / 4}]
        set change_high [expr {3 * $ring_clearance / 4}]
        switch $edge {
            left   { set strap [list $ox0 $y0 $x1 $y1]; set change [list [expr {$bx0 - $change_high}] $y0 [expr {$bx0 - $change_low}] $y1] }
            right  { set strap [list $x0 $y0 $ox1 $y1]; set change [list [expr {$bx1 + $change_low}] $y0 [expr {$bx1 + $change_high}] $y1] }
            bottom { set strap [list $x0 $oy0 $x1 $y1]; set change [list $x0 [expr {$by0 - $change_high}] $x1 [expr {$by0 - $change_low}]] }
            top    { set strap [list $x0 $y0 $x1 $oy1]; set change [list $x0 [expr {$by1 + $change_low}] $x1 [expr {$by1 + $change_high}]] }
        }
        if {$layer eq [$strap_layer getName]} {
            odb::dbSBox_create $swire $strap_layer {*}$strap STRIPE
        } else {
            lassign $change cx0 cy0 cx1 cy1
            switch $edge {
                left   { set near [list $cx0 $y0 $x1 $y1]; set far [list $ox0 $y0 $cx1 $y1] }
                right  { set near [list $x0 $y0 $cx1 $y1]; set far [list $cx0 $y0 $ox1 $y1] }
                bottom { set near [list $x0 $cy0 $x1 $y1]; set far [list $x0 $oy0 $x1 $cy1] }
                top    { set near [list $x0 $y0 $x1 $cy1]; set far [list $x0 $cy0 $x1 $oy1] }
            }
            odb::dbSBox_create $swire [$tech findLayer $layer] {*}$near STRIPE
            odb::dbSBox_create $swire $strap_layer {*}$far STRIPE
            via_array $swire {*}$change
        }
        # The via onto the ring side that the strap ends on
        lassign $strap sx0 sy0 sx1 sy1
        switch $edge {
            left   { via_array $swire $ox0 $sy0 $ix0 $sy1 }
            right  { via_array $swire $ix1 $sy0 $ox1 $sy1 }
            bottom { via_array $swire $sx0 $oy0 $sx1 $iy0 }
            top    { via_array $swire $sx0 $iy1 $sx1 $oy1 }
        }
    }
    incr ring_index
}
write_def $out/grid.def

# Routing
# A router that stops is one more fault, and the checks below then show
# what it left unjoined.
set drc_report $out/drc.rpt
file delete $drc_report
set start [clock seconds]
if {[catch {global_route -congestion_report_file $out/congestion.rpt} message]} {
    fault "global route stopped: $message"
} elseif {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    fault "detailed route stopped: $message"
}
puts "abutment: routing took [expr {[clock seconds] - $start}] s on $router_threads threads"
write_def $out/routed.def

# Router DRC
# The router writes what is left after its last pass, and the report must
# exist even when it is empty.
if {![file exists $drc_report]} {
    fault "the router wrote no DRC report"
} else {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "abutment: $violations router DRC violations"
    if {$violations > 0} {
        fault "$violations router DRC violations, listed in $drc_report"
    }
}

# Connectivity
# Every net's wires, vias and pin shapes are joined where they overlap or
# touch on a layer, and a via joins its own layers. A net passes when all its
# pins end up in one group.
proc touching {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc via_rects {via x y} {
    lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}
proc instance_pin_rects {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] x y
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $rects
}
proc top_pin_rects {bterm} {
    set rects {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $rects
}
# Pieces are lists of rectangles; returns the group number of each piece
proc join_pieces {pieces} {
    set count [llength $pieces]
    for {set index 0} {$index < $count} {incr index} {
        set group($index) $index
    }
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            set joined 0
            foreach a [lindex $pieces $first] {
                foreach b [lindex $pieces $second] {
                    if {[touching $a $b]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {!$joined} continue
            set from $group($second)
            set to $group($first)
            if {$from == $to} continue
            for {set index 0} {$index < $count} {incr index} {
                if {$group($index) == $from} {
                    set group($index) $to
                }
            }
        }
    }
    lmap index [lsort -integer [array names group]] { set group($index) }
}
proc shape_rects {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [via_rects $via {*}[$shape getViaXY]]
    }
    set box [$shape getBox]
    list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc wire_pieces {net} {
    set pieces {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                lappend pieces [shape_rects [$path_shape cget -shape]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend pieces [via_rects $via {*}[$box getViaXY]]
            } else {
                lappend pieces [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    return $pieces
}

set reached 0
set unreached 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    set labels {}
    foreach iterm [$net getITerms] {
        lappend pins [instance_pin_rects $iterm]
        lappend labels "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [top_pin_rects $bterm]
        lappend labels "top pin [$bterm getName]"
    }
    set groups [join_pieces [concat $pins [wire_pieces $net]]]
    set pin_groups [lrange $groups 0 [expr {[llength $pins] - 1}]]
    set first [lindex $pin_groups 0]
    foreach label $labels group $pin_groups {
        if {$group == $first} {
            incr reached
        } else {
            incr unreached
            fault "net [$net getName]: $label is not joined to [lindex $labels 0]"
        }
    }
    if {[llength $pins] < 2} {
        fault "net [$net getName] has [llength $pins] pins"
    }
}
puts "abutment: $reached of [expr {$reached + $unreached}] signal pins joined to their net's first pin"

# Supply check
# Each of the block's supply pin shapes must be joined to the net's top pin
# through the grid, and the grid must hold no piece cut off from it.
foreach name [lsort [dict keys $supply_pins]] {
    set net [$block findNet $name]
    set iterm [[$block findInst u_$design_name] findITerm $name]
    set pins [concat [list [top_pin_rects [$block findBTerm $name]]] [lmap rect [instance_pin_rects $iterm] { list $rect }]]
    set grid [wire_pieces $net]
    set groups [join_pieces [concat $pins $grid]]
    set source [lindex $groups 0]
    set joined 0
    for {set index 1} {$index < [llength $pins]} {incr index} {
        if {[lindex $groups $index] == $source} {
            incr joined
        } else {
            lassign [lindex $pins $index 0] layer x0 y0
            fault "$name: block pin shape on $layer at [micron [expr {$x0 - $margin}]] [micron [expr {$y0 - $margin}]] is not joined to the top pin"
        }
    }
    set floating [llength [lsearch -all -exact -not [lrange $groups [llength $pins] end] $source]]
    if {$floating > 0} {
        fault "$name: $floating grid shapes are cut off from the top pin"
    }
    puts "abutment: $name: $joined of [expr {[llength $pins] - 1}] block pin shapes joined to the top pin, [llength $grid] grid shapes"
    if {[catch {check_power_grid -net $name -error_file $out/power_grid_$name.rpt} message]} {
        fault "$name: check_power_grid: $message"
    }
}

# Verdict
set handle [open $out/faults.txt w]
puts $handle [join $faults "\n"]
close $handle
if {[llength $faults] > 0} {
    puts "abutment: FAIL: [llength $faults] faults, listed in $out/faults.txt"
    exit 1
}
puts "abutment: PASS: every pin joined, no router DRC violation, supplies joined to their top pins"
