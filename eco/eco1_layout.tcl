# Release 1.1 ECO on release 1.0's final database: the patched cones in,
# the dead logic out, new cells placed beside their loads with every
# existing cell held, touched nets rerouted, antennas, fill, extraction

source flow/common.tcl
source flow/settings_backend.tcl
set_thread_count $backend_threads
set ::clock_tree_built 1
load_stage_corners final

set eco_dir $::env(ECO_DIR)
set edits $::env(ECO_EDITS)
file mkdir $eco_dir
set block [ord::get_db_block]
set db [ord::get_db]

foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/final/${design_name}_$corner.spef
}
puts "eco1: release 1.0"
report_worst_slack -max
report_worst_slack -min

# Release 1.0 as loaded
proc instance_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc is_physical {inst} {
    set master [$inst getMaster]
    expr {[$master getType] ne "CORE" || [string match *__diode_* [$master getName]]}
}

proc sinks_of {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_physical [$iterm getInst]]} {
            incr sinks
        }
    }
    expr {$sinks + [llength [$net getBTerms]]}
}

proc is_dead {inst} {
    if {[is_physical $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [sinks_of $net] > 0} {
            return 0
        }
    }
    expr {$outputs > 0}
}

set released [dict create]
set registers [dict create]
set dead_before [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set released $name [instance_state $inst]
    if {[[$inst getMaster] isSequential]} {
        set plain [string map {\\ {}} $name]
        regsub {\$_[A-Z0-9_]*_$} $plain {} base
        dict set registers $base $inst
    }
    if {[is_dead $inst]} {
        dict set dead_before $name 1
    }
}
set net_pins [dict create]
foreach net [$block getNets] {
    dict set net_pins [$net getName] [llength [$net getITerms]]
}
puts "eco1: [dict size $released] instances, [dict size $registers] registers, [dict size $dead_before] without loads before the edits"

# Edits
# Layout names escape brackets that are not bus indices.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc register {base} {
    if {![dict exists $::registers $base]} {
        error "eco1: no register $base in the layout"
    }
    dict get $::registers $base
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# An input port that drives only its buffer is read behind the buffer.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco1: no port $name"
    }
    set net [$bterm getNet]
    set sinks [$net getITerms]
    if {[llength $sinks] == 1 && [string match *__buf_* [[[lindex $sinks 0] getInst] getMaster] getName]]} {
        return [pin_net [[lindex $sinks 0] getInst] X]
    }
    return $net
}

proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        net { return [new_net $name] }
        reg { return [pin_net [register $name] $pin] }
        port { return [port_net $name] }
        pin {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "eco1: no instance $name"
            }
            return [pin_net $inst $pin]
        }
    }
    error "eco1: unknown reference $reference"
}

# A new flop is the scan twin of the synthesized one, on the clock, reset
# and scan enable of a released register of its module.
set new_registers {}
proc eco_new_register {name master sibling_base} {
    regsub {^sky130_fd_sc_hd__} $master {sky130_fd_sc_hd__s} twin
    set sibling [register $sibling_base]
    set inst [odb::dbInst_create $::block [$::db findMaster $twin] [escaped $name]]
    foreach pin {CLK RESET_B SET_B SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            $iterm connect [pin_net $sibling $pin]
        }
    }
    regsub {\$_[A-Z0-9_]*_$} $name {} base
    [$inst findITerm Q] connect [new_net [escaped $base]]
    dict set ::registers $base $inst
    lappend ::new_registers [list $inst $sibling]
}

set new_cells {}
proc eco_cell {master name pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco1: cannot create $name"
    }
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [resolve $reference]
    }
    lappend ::new_cells $inst
}

proc eco_connect {base pin reference} {
    set iterm [[register $base] findITerm $pin]
    $iterm disconnect
    $iterm connect [resolve $reference]
}

global_route -start_incremental
source $edits
puts "eco1: [llength $new_registers] new registers, [llength $new_cells] new cells"

# Scan
# Each new flop joins its channel's chain just ahead of the released
# register that gave it clock and reset.
foreach entry $new_registers {
    lassign $entry inst sibling
    set scan_input [$sibling findITerm SCD]
    set previous [$scan_input getNet]
    [$inst findITerm SCD] connect $previous
    $scan_input disconnect
    $scan_input connect [[$inst findITerm Q] getNet]
    puts "eco1: [$inst getName] stitched ahead of [$sibling getName]"
}

# Chain of each new flop, followed from its output to a scan_out port,
# and the stitch report of release 1.0 with those chains lengthened
# Repair may have put buffers or inverter pairs between a flop and the
# scan input that follows it, so the walk passes through them.
proc scan_chain_of {inst} {
    set current $inst
    for {set step 0} {$step < 5000} {incr step} {
        set nets [list [[$current findITerm Q] getNet]]
        set next ""
        set seen [dict create]
        while {[llength $nets] > 0 && $next eq ""} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                    return $index
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set reader [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next $reader
                } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$reader getMaster] getName]]} {
                    foreach output [$reader getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        if {$next eq ""} {
            error "eco1: the scan path from [$inst getName] ends after [$current getName]"
        }
        set current $next
    }
    error "eco1: no scan_out found after [$inst getName]"
}

set added_flops [dict create]
foreach entry $new_registers {
    dict incr added_flops [scan_chain_of [lindex $entry 0]]
}
set handle [open $build_dir/stitch.log]
set stitch_lines [split [read $handle] \n]
close $handle
set handle [open $eco_dir/stitch.log w]
foreach line $stitch_lines {
    if {[regexp {^(stitch: chain\s+(\d+)\s+\S+\s+)(\d+)( flops.*)$} $line -> head index length tail]} {
        if {[dict exists $added_flops $index]} {
            set length [expr {$length + [dict get $added_flops $index]}]
            set tail " flops, [dict get $added_flops $index] of them added by the ECO"
        }
        puts $handle "$head$length$tail"
    }
}
close $handle
dict for {index count} $added_flops {
    puts "eco1: chain $index gains $count flops"
}

# Dead logic
# Cells that lost every load to the edits go, with the antenna diodes on
# their nets; cells that had none before stay.
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        if {[dict exists $dead_before [$inst getName]] || ![is_dead $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [string match *__diode_* [[$cell getMaster] getName]]} {
                    lappend removed [$cell getName]
                    odb::dbInst_destroy $cell
                }
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
set empty_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr empty_nets
    }
}
set handle [open $eco_dir/removed_cells.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
puts "eco1: [llength $removed] cells swept, $empty_nets empty nets removed"

# Placement
# A new cell starts at the mean of the released pins on its nets, or of
# its new neighbours where it has none, and the legalizer moves only new
# cells. Fill gives way and is placed again afterwards.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[[$iterm getInst] getBBox] ll] x y
    }
    list $x $y
}

set placed_new [concat [lmap entry $new_registers {lindex $entry 0}] $new_cells]
set new_names [dict create]
foreach inst $placed_new {
    dict set new_names [$inst getName] 1
}
set positions [dict create]
foreach inst $placed_new {
    set anchors {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {![dict exists $new_names [$cell getName]] && ![is_physical $cell]} {
                lappend anchors [pin_location $other]
            }
        }
    }
    dict set positions [$inst getName] $anchors
}
set locations [dict create]
foreach inst $placed_new {
    set anchors [dict get $positions [$inst getName]]
    if {[llength $anchors] > 0} {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $anchors {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set locations [$inst getName] [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}] 1]
    }
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $placed_new {
        if {[dict exists $locations [$inst getName]] && [lindex [dict get $locations [$inst getName]] 2]} continue
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set cell_name [[$other getInst] getName]
                if {$cell_name ne [$inst getName] && [dict exists $locations $cell_name]} {
                    lappend points [dict get $locations $cell_name]
                }
            }
        }
        if {[llength $points] == 0} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set locations [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] 0]
    }
}
foreach inst $placed_new {
    if {![dict exists $locations [$inst getName]]} {
        error "eco1: no place found for [$inst getName]"
    }
    lassign [dict get $locations [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Legalization moves only the cells that are new or changed since the
# snapshot given; every other cell is locked while it runs.
proc snapshot {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [instance_state $inst]
    }
    return $state
}

proc hold_placement {before} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM} && [dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]} {
            lappend held $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    return $held
}

proc legalize_changes {before {held {}}} {
    if {[llength $held] == 0} {
        set held [hold_placement $before]
    }
    set_placement_padding -masters $::tie_cell -left 1 -right 1
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::released $name] && [dict get $::released $name] ne [instance_state $inst]
            && [lindex [dict get $::released $name] 0] eq [[$inst getMaster] getName]
            && ![string match *__fill_* [lindex [dict get $::released $name] 0]]
            && ![string match *__decap_* [lindex [dict get $::released $name] 0]]} {
            puts "eco1: released cell $name moved from [dict get $::released $name] to [instance_state $inst] ([$inst getPlacementStatus])"
            incr moved
        }
    }
    if {$moved > 0} {
        error "eco1: $moved released cells moved"
    }
}

remove_fillers
legalize_changes $released
set distance 0.0
foreach inst $placed_new {
    lassign [dict get $locations [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {max($distance, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco1: new cells placed, the farthest %.1f um from its start" [expr {$distance / [$block getDbUnitsPerMicron]}]]

# Touched nets
# A net loses its wires when one of its cells is new or its pin count
# changed, and the incremental route gives it new ones.
proc reroute_touched {round} {
    set touched [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::released $name] && [dict get $::released $name] eq [instance_state $inst]} continue
        if {[is_physical $inst] && ![string match *__diode_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::net_pins $name] || [dict get $::net_pins $name] != [llength [$net getITerms]]} {
            dict set touched $name $net
        }
    }
    set destroyed 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco1: round $round, [dict size $touched] nets touched, $destroyed lose their wires"
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "eco1: round $round after global route"
    report_worst_slack -max
    report_worst_slack -min
    detailed_route -output_drc $::eco_dir/drc_$round.rpt -droute_end_iter $::route_end_iteration \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    connect_supplies
    return [dict keys $touched]
}

set touched_nets [reroute_touched 1]

# Repair of the new logic on extracted wires
# The cones come from synthesis with the smallest sizes and no buffers,
# and their registers lie up to a millimetre apart in the released
# placement. Released cells and every net that the edits did not touch
# are held, so repair sizes and buffers only the new logic and the nets
# that reach it.
proc read_extraction {folder} {
    file mkdir $folder
    foreach corner $::repair_corners {
        extract_parasitics -ext_model_file [dict get $::corner_rc_rules $corner]
        write_spef $folder/${::design_name}_$corner.spef
        read_spef -corner $corner $folder/${::design_name}_$corner.spef
    }
}

read_extraction $eco_dir/round_1
puts "eco1: round 1 on extracted wires"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 10 > $eco_dir/round_1/setup.rpt

set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        lappend held_cells [$inst getName]
    }
}
set free_nets [dict create]
foreach name $touched_nets {
    dict set free_nets $name 1
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "eco1: [llength $held_cells] cells and [llength $held_nets] nets held for repair"

# The repair commands legalize what they insert, so the held cells are
# locked before they run.
set before_repair [snapshot]
set held_places [hold_placement $before_repair]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[worst_slack -min] < 0} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0
    set_dont_use $hold_cells
}
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
legalize_changes $before_repair $held_places
set touched_nets [lsort -unique [concat $touched_nets [reroute_touched 2]]]

# Antennas
# The check is OpenROAD's on a DEF of the current layout, as in release
# 1.0's own ECO stage, and a list it cannot finish stops the stage.
proc antenna_check {def list} {
    set ::env(ANTENNA_DEF) $def
    set ::env(ANTENNA_LIST) $list
    set log [file rootname $list].log
    set status [catch {exec $::antenna_checker -no_init -threads 1 -exit scripts/antenna_nets.tcl > $log 2>@1}]
    set entries {}
    set complete 0
    if {[file readable $list]} {
        set handle [open $list]
        foreach line [split [read $handle] \n] {
            if {[regexp {^total \d+ nets \d+ pins$} $line]} {
                set complete 1
            } elseif {$line ne "" && ![string match #* $line]} {
                lappend entries $line
            }
        }
        close $handle
    }
    if {!$complete || ($status == 0) != ([llength $entries] == 0)} {
        error "eco1: the antenna check did not finish, see $log"
    }
    return $entries
}

proc add_diodes {entries round} {
    set diode_master [$::db findMaster $::diode_cell]
    foreach mterm [$diode_master getMTerms] {
        set area [lindex [concat {*}[$mterm getDiffArea]] 0]
        if {[string is double -strict $area] && $area > 0} {
            set diode_pin [$mterm getName]
            set diode_area $area
        }
    }
    set added 0
    set done [dict create]
    foreach entry $entries {
        lassign $entry net_name pin layer kind ratio limit excess needed
        if {[dict exists $done $pin]} continue
        dict set done $pin 1
        set slash [string last / $pin]
        set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco1: no instance for antenna pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$needed < 0} {
            set count $::eco_diode_limit
        } else {
            set count [expr {min($::eco_diode_limit, max(1, int(ceil($needed * (1.0 + $::eco_diode_margin) / $diode_area))))}]
        }
        lassign [pin_location $iterm] x y
        for {set index 0} {$index < $count} {incr index} {
            set diode [odb::dbInst_create $::block $diode_master eco1_diode_${round}_$added]
            $diode setLocation [expr {int($x)}] [expr {int($y)}]
            $diode setPlacementStatus PLACED
            [$diode findITerm $diode_pin] connect $net
            incr added
        }
        puts "eco1: $count diodes on [$net getName] at $pin ($layer ratio $ratio, limit $limit)"
    }
    return $added
}

set round 2
while 1 {
    write_def $eco_dir/round.def
    set antenna_entries [antenna_check $eco_dir/round.def $eco_dir/antenna_$round.txt]
    puts "eco1: [llength $antenna_entries] antenna violations after round $round"
    if {[llength $antenna_entries] == 0 || $round > $eco_antenna_rounds + 1} break
    incr round
    set before_diodes [snapshot]
    global_route -start_incremental
    add_diodes $antenna_entries $round
    legalize_changes $before_diodes
    set touched_nets [lsort -unique [concat $touched_nets [reroute_touched $round]]]
}
file delete $eco_dir/round.def
if {[llength $antenna_entries] > 0} {
    error "eco1: [llength $antenna_entries] antenna violations left, see $eco_dir/antenna_$round.txt"
}
set handle [open $eco_dir/drc_$round.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco1: $violations router DRC violations"
if {$violations > 0} {
    error "eco1: the router left $violations DRC violations"
}

# Fill and supplies
filler_placement $filler_cells
check_placement -verbose
connect_supplies
check_power_grid -net VPWR
check_power_grid -net VGND
set final_dir $eco_dir/final
file mkdir $final_dir
check_antennas -report_file $final_dir/antenna.rpt
hook_final_checks $final_dir

set handle [open $eco_dir/rerouted_nets.txt w]
puts $handle [join [lsort $touched_nets] \n]
close $handle
puts "eco1: [llength $touched_nets] nets rerouted"

# Database, netlist and parasitics, as release 1.0's final stage writes them
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*} \
    $final_dir/$design_name.v
write_sdc -map_hpins $final_dir/$design_name.sdc
foreach corner $signoff_corners {
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    write_spef $final_dir/${design_name}_$corner.spef
}
foreach corner $repair_corners {
    read_spef -corner $corner $final_dir/${design_name}_$corner.spef
}
puts "eco1: release 1.1 on extracted wires"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $final_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $final_dir/hold.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $final_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/limits.rpt
foreach corner $repair_corners {
    report_check_types -scenes $corner -max_delay -min_delay > $final_dir/checks_$corner.rpt
    report_clock_latency -scenes $corner > $final_dir/latency_$corner.rpt
}
report_checks -path_delay max -through [get_nets -hierarchical *startup_count*] > $final_dir/new_logic.rpt
