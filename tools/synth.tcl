# Synthesis of jse for gatesyn: gatesyn tools/synth.tcl FILE_LIST OUT_DIR

lassign $argv file_list out_dir
if {$file_list eq "" || $out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl FILE_LIST OUT_DIR"
}
source flow/settings.tcl
file mkdir $out_dir

# Libraries
# The slow corner's Liberty comes first, since the first file sets the units.
read_liberty {*}$slow_libs {*}$macro_libs
set_dont_use $dont_use_cells
read_lef $tech_lef $cell_lef {*}$macro_lefs

# Sources
set handle [open $file_list]
set sources [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
# The size parameter stays at the RTL's default unless JSE_CHANNELS is set.
set rtl_options {}
if {[info exists ::env(JSE_CHANNELS)] && $::env(JSE_CHANNELS) ne ""} {
    lappend rtl_options -parameter CHANNELS=$::env(JSE_CHANNELS)
}
read_rtl -top $design_name {*}$rtl_options {*}$sources

# Structure
# Registers pair by name with the RTL and none is joined or inverted, so that
# the equivalence check and the reset checks of sign-off can follow them.
# This must stay in place until the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Modules stay, so that reports and the floorplan find each unit by its
# instance path. Logic is still optimised across their borders.
set_keep_hierarchy -all -across
set_thread_count $synth_threads

# Constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that the RTL instantiates stay, even where always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

synthesize -effort $synth_effort

# Results
write_netlist $out_dir/$design_name.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_cell_usage -flat > $out_dir/cells_flat.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
