# Clock tree slew of the final layout at CLOCK_CORNER in each of CLOCK_MODES

source scripts/final_timing.tcl

set corner $::env(CLOCK_CORNER)
set modes $::env(CLOCK_MODES)
if {![dict exists $corner_libs $corner]} {
    error "clock_slew_report: unknown corner $corner"
}
set libs [concat [dict get $corner_libs $corner] $macro_libs]

# Layout
foreach lib $libs {
    read_liberty $lib
}
read_verilog $final_dir/$design_name.v
link_design $design_name

# One scene per mode
# Both scenes share the corner's views and parasitics, so the layout is
# read once for all modes.
foreach mode $modes {
    set_mode $mode
}
foreach mode $modes {
    define_scene $mode -mode $mode -liberty $libs
}
read_spef $final_dir/${design_name}_$corner.spef

# Drivers without parasitics
# A net that the SPEF leaves out is timed without its wire, so a clock net
# among them is reported and fails the check. Dummy loads of the tree
# drive no net and are passed over.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[string match " *" $line]} {
        dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
}

# Clock-path slew limits of the SDC
# set_max_transition is watched while the SDC is read. A limit on clocks
# holds their clock paths unless it is given with -data_path. A -rise or
# -fall limit is taken for both edges.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set values [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*]
    if {"-data_path" ni $args && [llength $values] == 1} {
        foreach object [lindex $args end] {
            if {[string match {_*_p_Clock} $object]} {
                set names [list [get_name $object]]
            } elseif {[string match {_*_p_*} $object]} {
                set names {}
            } else {
                set names [lmap clock [get_clocks -quiet $object] { get_name $clock }]
            }
            foreach name $names {
                dict lappend ::clock_limits $name [lindex $values 0]
            }
        }
    }
    sdc_set_max_transition {*}$args
}

foreach mode $modes {
    # The scene is chosen by the timer's inner command, because its
    # set_scene stops on a missing command in this version.
    sta::set_cmd_scene [sta::find_scene $mode]
    set scene [get_scenes $mode]

    # The SDC is read as before the tree, because the budget procedures of sign-off's sdc.tcl refuse
    # a second mode's port delays once one has a reference pin. Budgets then
    # count from the ideal clock, which moves no slew.
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 0
    set clock_limits {}
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    puts "clock_slew_begin $corner $mode"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[dict exists $clock_limits $name]} {
            puts "clock_slew_limit $name [tcl::mathfunc::min {*}[dict get $clock_limits $name]]"
        } else {
            puts "clock_slew_limit $name none"
        }
    }

    # Tree pins and clock pins
    # Every pin that a clock reaches as a clock is listed: buffers, gates
    # and muxes on both sides, and the clock pins of registers, latches,
    # gates and macros. The count of the netlist's clock pins holds the
    # list to the netlist, and a clock pin that no clock reaches fails.
    set count 0
    set sinks 0
    foreach pin [get_pins -hierarchical *] {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        set sink [get_property $pin is_clock]
        if {!$sink && ![llength $clocks]} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$sink} {
            incr sinks
            if {![llength $clocks]} {
                puts "clock_slew_unclocked [get_full_name $pin] $cell"
                continue
            }
        }
        if {[dict exists $unannotated [get_full_name $pin]] && [$pin net] ne "NULL"} {
            puts "clock_slew_unannotated [get_full_name $pin] $cell"
        }
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 4])}]
            }
        }
        puts [format "clock_slew_pin %s %.4f %s %s %s" [get_full_name $pin] $slew $cell [join $clocks ,] \
            [expr {$sink ? "sink" : "tree"}]]
        incr count
    }
    puts "clock_slew_sinks $corner $mode $sinks"
    puts "clock_slew_end $corner $mode $count"
}
