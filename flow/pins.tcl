# Pin placement: each receive channel on its own notch edge, the host and
# core control on the right edge's upper half, the receive chains' scan
# ports on the outer edges beside the notch

source flow/common.tcl
load_stage macros

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc receive_pins {channel} {
    set prefix rx$channel
    concat [bus_bits ${prefix}_video0 20] [bus_bits ${prefix}_phase0 12] \
        [list ${prefix}_valid ${prefix}_hd ${prefix}_rst_n ${prefix}_clk] \
        [bus_bits ${prefix}_phase1 12] [bus_bits ${prefix}_video1 20]
}

# Places the pins in the given order along one edge, centred on middle.
# The edge is given by its fixed coordinate and by which side the die lies.
proc place_row {pins layer pitch track_offset track_pitch edge_kind fixed middle {inset 0.0}} {
    set count [llength $pins]
    set start [expr {$middle - ($count - 1) * $pitch / 2.0}]
    set length $::pin_length
    set index 0
    foreach pin $pins {
        if {[llength [get_ports $pin]] != 1} {
            error "pins: no port $pin"
        }
        set along [expr {$start + $index * $pitch}]
        set along [expr {round(($along - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        switch $edge_kind {
            die_above { set location [list $along [expr {$fixed + $inset + $length / 2.0}]] }
            die_right { set location [list [expr {$fixed + $inset + $length / 2.0}] $along] }
            die_left  { set location [list [expr {$fixed - $length / 2.0}] $along] }
        }
        if {$edge_kind eq "die_above"} {
            set size [list $::pin_width_vertical $length]
        } else {
            set size [list $length $::pin_width_horizontal]
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        incr index
    }
}

# Channel 0: the notch's top inner edge, vertical layer
if {![info exists receive_pin_middle]} {
    set receive_pin_middle [expr {$notch_width / 2.0}]
}
place_row [receive_pins 0] $pin_layer_vertical $pin_pitch 0.23 0.46 die_above $notch_height $receive_pin_middle $notch_pin_inset

# Channel 1: the notch's right inner edge, horizontal layer. The single-channel
# derivative has no channel 1 ports.
set two_channels [expr {[llength [get_ports -quiet rx1_clk]] == 1}]
if {$two_channels} {
    place_row [receive_pins 1] $pin_layer_horizontal $pin_pitch 0.34 0.68 die_right $notch_width [expr {$notch_height / 2.0}] $notch_pin_inset
}

# Receive chains' scan ports
# The PHY covers the notch edges, so the chip's test controller could reach
# pins there only across it. Chain 0 ends on the left edge just above the
# notch and chain 1 on the bottom edge just right of it, close to the front
# ends whose flops they hold.
set scan_pair_middle [expr {$scan_pin_offset + $pin_pitch / 2.0}]
place_row {scan_in[0] scan_out[0]} $pin_layer_horizontal $pin_pitch 0.34 0.68 die_right 0.0 [expr {$notch_height + $scan_pair_middle}]
if {$two_channels} {
    place_row {scan_in[1] scan_out[1]} $pin_layer_vertical $pin_pitch 0.23 0.46 die_above 0.0 [expr {$notch_width + $scan_pair_middle}]
    set core_chains {2 3 4 5 6 7 8 9 10 11 12 13 14 15}
} else {
    set core_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
}

# Host streams, core clock and reset, scan control and the core chains: the
# right edge, by default its upper half
set core_pins [concat \
    [bus_bits host_out_data 32] [list host_out_valid host_out_ready] \
    [list clk rst_n scan_en scan_mode] \
    [lmap chain $core_chains { string cat "scan_in\[$chain\]" }] \
    [lmap chain $core_chains { string cat "scan_out\[$chain\]" }] \
    [list host_in_valid host_in_ready] [bus_bits host_in_data 32]]
if {![info exists core_pin_middle]} {
    set core_pin_middle [expr {($notch_height + $die_height) / 2.0}]
}
place_row $core_pins $pin_layer_horizontal $pin_pitch 0.34 0.68 die_left $die_width $core_pin_middle

# Every port must now be placed
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$term getName] is not placed"
    }
}

save_stage pins
