# Setup classes of a saved stage, with the tree's clocks propagated:
# CLASS_STAGE=cts BUILD_DIR=build/jse, run by the layout tool as a stage script is (tools/tools.mk)

source flow/common.tcl
source flow/settings_backend.tcl
set stage $::env(CLASS_STAGE)
set ::clock_tree_built 1
load_stage_corners $stage
estimate_parasitics -placement
source [file join [file dirname [info script]] path_classes.tcl]
set slack_max [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0.0}]
report_path_classes $build_dir/$stage/classes.rpt $slack_max
report_worst_slack -max
report_tns
