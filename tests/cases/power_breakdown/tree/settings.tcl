# Settings of the clock tree cases, read after flow/settings.tcl

set design_name tree_case
set sdc_file tests/cases/power_breakdown/tree/tree_case.sdc
