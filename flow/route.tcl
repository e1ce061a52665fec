# Global route, timing and antenna repair on the global routes, detailed route

source flow/common.tcl
source flow/settings_backend.tcl
set_thread_count $backend_threads
set ::clock_tree_built 1
load_stage_corners cts

set reports $build_dir/route
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1

# Overflow
# An edge over its capacity (after the adjustments) is one entry of the
# congestion report, which the router writes only where there are some.
# Detailed routing starts only from a global route without any.
proc stop_on_overflow {report step} {
    set edges 0
    if {[file exists $report]} {
        set handle [open $report]
        set edges [regexp -all -line {^violation type:} [read $handle]]
        close $handle
    }
    puts "route: $edges gcell edges over capacity in the congestion report after $step"
    if {$edges > 0} {
        puts "route: stopped before detailed routing, the crowded places are in $report"
        exit 1
    }
}

# Global route
set congestion $reports/congestion.rpt
file delete $congestion
if {[catch {global_route -congestion_report_file $congestion} message]} {
    puts "route: global route failed: $message"
    exit 1
}
stop_on_overflow $congestion "global route"

estimate_parasitics -global_routing
puts "route: after global route"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Timing repair on the global routes
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
file delete $congestion
global_route -end_incremental
stop_on_overflow $congestion "repair"

estimate_parasitics -global_routing
puts "route: after repair on the global routes"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end > $reports/setup_global.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/hold_global.rpt

# Antennas
# The SRAM inputs carry a gate area in the run-time copy of their LEF, so
# the nets into them are checked and repaired like any other.
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $reports/antenna_global.rpt

# Detailed route
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
hook_after_detailed_route $reports

# Router DRC
# The router writes what is left at the end of its last pass, and the
# report must exist.
if {![file exists $reports/drc.rpt]} {
    error "route: the router wrote no DRC report"
}
set handle [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $violations router DRC violations"
check_antennas -report_file $reports/antenna.rpt
report_wire_length -summary

save_stage route
