# Global placement, timing-driven, at the planned density

source flow/common.tcl
load_stage scan

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
