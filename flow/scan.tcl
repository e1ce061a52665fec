# Scan insertion: every flop becomes its scan twin, with its enable on
# scan_en and its scan input on its own output until stitching

source flow/common.tcl
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_twin {name} {
    if {[regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9]+)$} $name -> enable base]} {
        return [expr {$enable eq "e" ? "sky130_fd_sc_hd__se$base" : "sky130_fd_sc_hd__s$base"}]
    }
    return ""
}

# Swap
# The twin has two more pins than the flop, so the instance is made anew
# under the same name with the same connections.
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan: no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {[dict exists $connections Q]} {
        set output [dict get $connections Q]
    } else {
        set output [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $output
    dict incr counts $twin_name
    incr swapped
}
if {$swapped == 0} {
    error "scan: no flop found"
}
dict for {name count} $counts {
    puts [format "scan: %6d %s" $count $name]
}
puts "scan: $swapped flops swapped"

# Every flop must now be a scan flop
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] is still a plain flop"
    }
}

save_stage scan
