# Shared by the layout stages: reading a stage and saving one

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $place_threads

proc read_libraries {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

proc load_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage/$::design_name.odb
    read_sdc $::sdc_file
    set_dont_use $::dont_use_cells
    set_wire_rc -signal -layer $::signal_rc_layer
    set_wire_rc -clock -layer $::clock_rc_layer
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db $::build_dir/$stage/$::design_name.odb
    write_def $::build_dir/$stage/$::design_name.def
}
