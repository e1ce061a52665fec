# Flat netlist of a synthesized netlist, with the layout's instance names

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(FLAT_IN)
link_design $design_name
write_verilog $::env(FLAT_OUT)
