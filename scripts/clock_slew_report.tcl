# Slew at every clock tree pin of the final layout, for one corner and mode
# (CLOCK_CORNER, CLOCK_MODE), as a report section that check_clock_slew.py
# reads

source scripts/final_timing.tcl

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)

# Clock-path slew limits of the SDC
# set_max_transition is watched while the SDC is read, so that a limit
# given with -clock_path is known whatever objects it names.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::clock_path_limits $word
                break
            }
        }
    }
    sdc_set_max_transition {*}$args
}
load_final $corner $mode
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

puts "clock_slew_begin $corner $mode"
if {[llength $clock_path_limits]} {
    puts "clock_slew_limit [tcl::mathfunc::min {*}$clock_path_limits]"
} else {
    puts "clock_slew_limit none"
}
set count 0
foreach pin [clock_tree_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts [format "clock_slew_pin %s %.4f %s" [get_full_name $pin] $slew [get_property [get_cells -of_objects $pin] ref_name]]
    incr count
}
puts "clock_slew_end $corner $mode $count"
