# One hand-off SDC in a fresh timer session at one corner, with nothing but
# the hand-off netlist and parasitics and the Liberty views

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
set design $::env(HANDOFF_DESIGN)
read_verilog $::env(HANDOFF_DIR)/$design.v
link_design $design

puts "handoff_timing: read_sdc begins"
read_sdc $::env(HANDOFF_SDC)
puts "handoff_timing: read_sdc ends"
read_spef $::env(HANDOFF_DIR)/${design}_$::env(HANDOFF_CORNER).spef

# Checks that sign-off times besides setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
set reports $::env(HANDOFF_REPORTS)
report_checks -path_delay max -group_path_count 100000000 -format end -digits 6 -no_line_splits > $reports/ends_max.rpt
report_checks -path_delay min -group_path_count 100000000 -format end -digits 6 -no_line_splits > $reports/ends_min.rpt
puts "handoff_timing: done"
