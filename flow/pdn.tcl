# Power grid: met1 rails, met4 and met5 straps at the chip grid's pitch,
# met5 across the macros, supply pins at the met5 straps' ends

source flow/common.tcl
load_stage taps

# Supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# Core grid
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $strap_pitch -offset $met4_strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $strap_pitch -offset $met5_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grid
# The SRAMs' supply rings stand on met4 at their left and right sides, so
# the met5 straps that cross a macro drop onto them there.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Supply pins
# The chip grid joins the block at the ends of its met5 straps, so each end
# that reaches the die boundary gets a pin there and nowhere else. Pins that
# the grid generator made along whole straps are replaced.
set block [ord::get_db_block]
set tech_met5 [[ord::get_db_tech] findLayer met5]
set dbu [$block getDbUnitsPerMicron]
set boundary [$block getDieAreaPolygon]
set pin_depth [expr {round($supply_pin_depth * $dbu)}]
set edges {}
set points [$boundary getPoints]
for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] from_x from_y
    lassign [lindex $points [expr {($index + 1) % [llength $points]}]] to_x to_y
    if {$from_x == $to_x} {
        lappend edges [list $from_x [expr {min($from_y, $to_y)}] [expr {max($from_y, $to_y)}]]
    }
}
set pin_count 0
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
        $term setSigType [$net getSigType]
        $term setIoType INOUT
    }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $tech_met5} continue
            foreach edge $edges {
                lassign $edge x low high
                if {[$box yMin] < $low || [$box yMax] > $high} continue
                if {[$box xMin] == $x} {
                    set pin [odb::dbBPin_create $term]
                    odb::dbBox_create $pin $tech_met5 $x [$box yMin] [expr {$x + $pin_depth}] [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr pin_count
                } elseif {[$box xMax] == $x} {
                    set pin [odb::dbBPin_create $term]
                    odb::dbBox_create $pin $tech_met5 [expr {$x - $pin_depth}] [$box yMin] $x [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr pin_count
                }
            }
        }
    }
}
puts "pdn: $pin_count supply pins on met5"

save_stage pdn
