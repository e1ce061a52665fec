# Fill, final database and netlist, parasitics at every sign-off corner

source flow/common.tcl
source flow/settings_backend.tcl
set_thread_count $backend_threads
set ::clock_tree_built 1
load_stage_corners eco

set final_dir $build_dir/final
file mkdir $final_dir

# Fill
filler_placement $filler_cells
check_placement -verbose

# Supplies
connect_supplies
check_power_grid -net VPWR
check_power_grid -net VGND

# Final checks
check_antennas -report_file $final_dir/antenna.rpt
hook_final_checks $final_dir
report_design_area
report_wire_length -summary

# Database, DEF and netlist
# These are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*} \
    $final_dir/$design_name.v

# Constraints as they stand on the tree, functional mode, for hand-off
write_sdc -map_hpins $final_dir/$design_name.sdc

# Parasitics
# One extraction a corner, each with the kit's rules for its RC.
foreach corner $signoff_corners {
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    write_spef $final_dir/${design_name}_$corner.spef
}

# Timing on the extracted wires
foreach corner $repair_corners {
    read_spef -corner $corner $final_dir/${design_name}_$corner.spef
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner $repair_corners {
    report_check_types -scenes $corner -max_delay -min_delay > $final_dir/checks_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -format end > $final_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $final_dir/hold.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $final_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/limits.rpt
source scripts/path_classes.tcl
report_path_classes $final_dir/classes.rpt 0.3
foreach corner $repair_corners {
    report_clock_latency -scenes $corner > $final_dir/latency_$corner.rpt
}
