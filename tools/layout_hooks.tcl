# Layout hooks: the commands of the layout tool that are not plain OpenROAD, called by the flow's stages

proc hook_tree_options {} {
    list -max_slew $::clock_max_slew -max_skew $::clock_max_skew
}
proc hook_wire_estimates {} {
    set_extraction_rules_file [dict get $::corner_rc_rules $::estimate_corner]
}
proc hook_repair_settings {} {
    set_opt_config -close_reachable 1
}
proc hook_after_detailed_route {reports} {
    repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file [dict get $::corner_rc_rules $::estimate_corner]] \
        -route_args [list -droute_end_iter $::route_end_iteration -output_drc $reports/drc.rpt]
}
proc hook_final_checks {reports} {
    check_wiring
}
proc hook_model_timing {} {
    set_joint_inputs 0
}
