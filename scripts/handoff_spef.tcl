# Hand-off parasitics of one corner (HANDOFF_CORNER), extracted from the
# final DEF in the same way and with the same rules as sign-off

source flow/settings.tcl
source flow/settings_backend.tcl

set corner $::env(HANDOFF_CORNER)
set final_dir $::env(FINAL_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $final_dir/$design_name.def

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
write_spef $::env(HANDOFF_SPEF)
