# Final layout in the timer, one corner and one mode a session: the routed
# netlist, that corner's extracted parasitics and the committed SDC

source flow/settings.tcl
source flow/settings_backend.tcl

if {[info exists ::env(FINAL_DIR)]} {
    set final_dir $::env(FINAL_DIR)
} else {
    set final_dir $::env(BUILD_DIR)/final
}

proc load_final {corner mode} {
    if {![dict exists $::corner_libs $corner]} {
        error "final_timing: unknown corner $corner"
    }
    foreach lib [concat [dict get $::corner_libs $corner] $::macro_libs] {
        read_liberty $lib
    }
    read_verilog $::final_dir/$::design_name.v
    link_design $::design_name
    read_spef $::final_dir/${::design_name}_$corner.spef
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
}

# Every pin that a clock reaches as a clock: tree buffers and inverters,
# gates and muxes on both sides, and the clock pins of registers, latches
# and macros. Ports are left out.
proc clock_tree_pins {} {
    lmap pin [get_pins -hierarchical *] {
        if {[llength [get_property $pin clocks]] == 0} continue
        set pin
    }
}
