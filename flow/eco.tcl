# Timing ECO on the routed layout: repairs on sign-off's parasitics, new
# and changed cells placed and routed, everything else held

source flow/common.tcl
source flow/settings_backend.tcl
set_thread_count $backend_threads
set ::clock_tree_built 1
load_stage_corners final

set eco_dir $build_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# Parasitics
# Sign-off's own extraction is read where a run has left one, so that the
# repair sees the slack that sign-off reports; else each corner is
# extracted here with its rules.
set signoff_parasitics build/signoff/$design_name/parasitics
foreach corner $repair_corners {
    set spef $signoff_parasitics/$corner.spef
    if {![file exists $spef]} {
        extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
        set spef $eco_dir/${design_name}_before_$corner.spef
        write_spef $spef
    }
    puts "eco: $corner parasitics from $spef"
    read_spef -corner $corner $spef
}
puts "eco: before"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Layout before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_pins [dict create]
foreach net [$block getNets] {
    dict set net_pins [$net getName] [llength [$net getITerms]]
}

# Edits
# A listed ECO is a Tcl file of netlist edits named by ECO_EDITS, applied
# ahead of the repairs.
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)]} {
    puts "eco: edits from $::env(ECO_EDITS)"
    source $::env(ECO_EDITS)
}
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Placement of new and changed cells
# Every cell that kept its master is locked, so that the legalizer moves
# only what the edits added or resized.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Touched nets
# A net loses its wires when one of its cells is new, resized or moved, or
# when its pin count changed, and the incremental route gives it new ones.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] new or changed cells, [dict size $touched] nets rerouted"
global_route -end_incremental

# Detailed route, antennas again on the new wires
detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $eco_dir/antenna.rpt

# Fill and supplies
filler_placement $filler_cells
connect_supplies
check_placement -verbose

save_stage eco

# Timing after the round
foreach corner $repair_corners {
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    write_spef $eco_dir/${design_name}_$corner.spef
    read_spef -corner $corner $eco_dir/${design_name}_$corner.spef
}
puts "eco: after"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end > $eco_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $eco_dir/hold.rpt
