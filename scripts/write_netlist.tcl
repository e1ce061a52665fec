# Flat netlist of a placed design, without its physical-only cells:
# openroad -exit scripts/write_netlist.tcl with NETLIST_DEF and NETLIST_OUT set

read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(KIT_DIR)/sky130_fd_sc_hd.lef
foreach lef [glob $::env(KIT_DIR)/sky130_sram_*.lef] {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(tapvpwrvgnd|decap|fill|diode)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
