# Global placement, timing-driven, at the planned density

source flow/common.tcl
load_stage scan

# Every port that switches gets a buffer, so that no port meets logic
# directly (host_in_valid and host_out_ready did).
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
