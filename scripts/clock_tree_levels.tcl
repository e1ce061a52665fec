# Core clock tree of the final layout by level and by floorplan region
#
#     sta -no_init -exit scripts/clock_tree_levels.tcl

source scripts/final_timing.tcl

set buffer_pattern {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|clkinv|clkinvlp)_[0-9]+$}
set gate_pattern {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$}

# Regions by unit name
# The units lie as the floorplan document places them: the host unit in
# the upper strip right of centre, next to the clock root, channel 0's
# datapath under its two macro rows, channel 1's in the lower arm, the
# pocket and the upper strip's right end, and both front ends with their
# FIFOs against the notch edges beside their receive pins. The derivative
# has the same regions without channel 1.
proc region_of {name} {
    set parts [split $name /]
    if {[lindex $parts 0] eq "u_jse"} {
        set parts [lrange $parts 1 end]
    }
    lassign $parts top unit
    if {$top in {u_host u_reset_sync}} {
        return host_strip
    }
    if {$top ni {u_channel0 g_channel1.u_channel1}} {
        return top_level
    }
    if {[llength $parts] > 2 && $unit in {u_frontend u_fifo u_capture u_rx_reset}} {
        return notch_front_ends
    }
    return [expr {$top eq "u_channel0" ? "channel0_upper" : "channel1_arm"}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc tree_report {corner} {
    set spef $::final_dir/${::design_name}_$corner.spef
    if {![file exists $spef]} {
        error "no SPEF $spef"
    }
    sta::set_thread_count $::backend_threads
    load_final $corner func

    set clock [get_clocks -quiet clk]
    if {$clock eq ""} {
        error "the SDC defines no clock clk"
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    foreach line [split $annotation "\n"] {
        if {[string match " *" $line]} {
            dict set unannotated [string map {\\ {}} [string trim $line]] 1
        }
    }

    # Sinks
    # Register and SRAM clock pins on clk, as the timer finds them
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set sinks [get_full_name $pin] 1
    }
    if {[dict size $sinks] == 0} {
        error "clk reaches no register clock pin"
    }

    # Walk from the port
    # Each net is entered once, with the count of cells between the port
    # and it. Loads other than a buffer or inverter input, a gate's CLK or a
    # clock pin stop the walk, since the level of what lies behind them is
    # not defined.
    set buffers {}
    set gates {}
    set levels {}
    set queue [list [list [get_nets clk] 0]]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        # A dummy load of the tree drives no net.
        if {$net in {"" NULL}} continue
        set net_name [get_full_name $net]
        if {[dict exists $visited $net_name]} continue
        dict set visited $net_name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                if {[dict exists $unannotated [get_full_name $pin]]} {
                    error "the parasitics leave out clock net $net_name"
                }
                continue
            }
            set name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            set ref [get_property $cell ref_name]
            set port [get_property $pin lib_pin_name]
            if {[dict exists $sinks $name]} {
                dict set levels $name $level
            } elseif {[regexp $::buffer_pattern $ref] && $port eq "A"} {
                dict set buffers [get_full_name $cell] 1
                set output [get_pins -of_objects $cell -filter "direction==output"]
                lappend queue [list [get_nets -of_objects $output] [expr {$level + 1}]]
            } elseif {[regexp $::gate_pattern $ref] && $port eq "CLK"} {
                dict set gates [get_full_name $cell] 1
                set output [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]
                lappend queue [list [get_nets -of_objects $output] [expr {$level + 1}]]
            } elseif {![string match *diode* $ref]} {
                error "clock net $net_name reaches $name ($ref), neither a tree cell nor a clock pin"
            }
        }
    }
    set missed [expr {[dict size $sinks] - [dict size $levels]}]
    if {$missed} {
        error "$missed clock pins of clk lie behind no walk from the port"
    }

    # Levels and latency of the register clock pins
    # Latency is the mean of the early and late rising arrival, as
    # check_clock_tree.tcl takes it, so the derates cancel.
    set register_levels {}
    set register_latency {}
    set macro_latency {}
    set regions {}
    dict for {name level} $levels {
        set pin [get_pins $name]
        set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
            lappend macro_latency $latency
            continue
        }
        lappend register_levels $level
        lappend register_latency $latency
        dict lappend regions [region_of $name] [list $level $latency]
    }
    if {[llength $register_latency] == 0} {
        error "clk reaches only SRAM clock pins"
    }
    set clock_mean [mean $register_latency]

    puts [format "clock_tree_levels %s %s registers %d srams %d buffers %d gates %d" \
        $::design_name $corner [llength $register_latency] [llength $macro_latency] [dict size $buffers] [dict size $gates]]
    puts [format "clock_tree_depth min %d mean %.2f max %d" \
        [tcl::mathfunc::min {*}$register_levels] [mean $register_levels] [tcl::mathfunc::max {*}$register_levels]]
    set histogram {}
    foreach level [lsort -integer $register_levels] {
        dict incr histogram $level
    }
    puts "clock_tree_level_counts [join [lmap {level count} $histogram { string cat $level : $count }]]"
    puts [format "clock_tree_insertion min %.3f mean %.3f max %.3f" \
        [tcl::mathfunc::min {*}$register_latency] $clock_mean [tcl::mathfunc::max {*}$register_latency]]
    if {[llength $macro_latency]} {
        puts [format "clock_tree_srams mean %.3f offset %+.3f" [mean $macro_latency] [expr {[mean $macro_latency] - $clock_mean}]]
    }
    puts ""
    puts [format "%-18s %7s %8s %8s %8s %9s" region sinks "levels" "max lvl" "mean ns" "from mean"]
    foreach region {host_strip channel0_upper channel1_arm notch_front_ends top_level} {
        if {![dict exists $regions $region]} continue
        set entries [dict get $regions $region]
        set region_levels [lmap entry $entries { lindex $entry 0 }]
        set region_latency [lmap entry $entries { lindex $entry 1 }]
        set region_mean [mean $region_latency]
        puts [format "%-18s %7d %8.2f %8d %8.3f %+9.3f" $region [llength $entries] [mean $region_levels] \
            [tcl::mathfunc::max {*}$region_levels] $region_mean [expr {$region_mean - $clock_mean}]]
    }
}

# At ss unless CLOCK_CORNER names another corner
set corner ss_100C_1v60
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
}
if {[catch { tree_report $corner } message]} {
    puts "clock_tree_levels: FAIL: $message"
    exit 1
}
