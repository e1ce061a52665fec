# ECO on the routed layout: slew repair on extracted wires, antenna diodes,
# new cells placed and their nets rerouted, everything else held

source flow/common.tcl
source flow/settings_backend.tcl
set_thread_count $backend_threads
set ::clock_tree_built 1
load_stage_corners route

set eco_dir $build_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# Parasitics
foreach corner $repair_corners {
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    write_spef $eco_dir/${design_name}_before_$corner.spef
    read_spef -corner $corner $eco_dir/${design_name}_before_$corner.spef
}
puts "eco: before"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Layout snapshot, taken before each round of edits
proc snapshot {} {
    set ::before [dict create]
    foreach inst [$::block getInsts] {
        dict set ::before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set ::net_pins [dict create]
    foreach net [$::block getNets] {
        dict set ::net_pins [$net getName] [llength [$net getITerms]]
    }
}

# Placement and routing of what a round changed
# Every cell that kept its master and place is locked, so that the
# legalizer moves only new and resized cells. A net loses its wires when
# one of its cells is new, resized or moved, or when its pin count changed,
# and the incremental route gives it new ones.
proc place_and_route_changes {round} {
    set changed 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            incr changed
        }
    }
    set_placement_padding -masters $::tie_cell -left 1 -right 1
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    set touched [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $::before $name] && [dict get $::before $name] eq $now} continue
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
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round, $changed new or changed cells, [dict size $touched] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $::eco_dir/drc_$round.rpt -droute_end_iter $::route_end_iteration \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    connect_supplies
}

# Antenna check
# The layout tool's own antenna check counts the diode's pin as a gate, as
# the kit's LEF gives it one, and passes nets that OpenROAD's checker and
# sign-off fail. The check is therefore OpenROAD's, on a DEF of the current
# layout, and a list it cannot finish stops the stage.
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
        error "eco: the antenna check did not finish, see $log"
    }
    return $entries
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    return $inst
}

# Diodes beside each violating sink pin, enough for the diffusion area that
# the check asks for, with a margin for the longer wire to them
proc add_diodes {entries round} {
    set diode_master [[ord::get_db] findMaster $::diode_cell]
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
        set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for antenna pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$needed < 0} {
            set count $::eco_diode_limit
        } else {
            set count [expr {max(1, int(ceil($needed * (1.0 + $::eco_diode_margin) / $diode_area)))}]
            set count [expr {min($count, $::eco_diode_limit)}]
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$inst getBBox] ll] x y
        }
        for {set index 0} {$index < $count} {incr index} {
            set diode [odb::dbInst_create $::block $diode_master eco_diode_${round}_$added]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm $diode_pin] connect $net
            incr added
        }
        puts "eco: $count diodes on [$net getName] at $pin ($layer ratio $ratio, limit $limit)"
    }
    return $added
}

# Round 1: slew, timing and the antenna list of the routed layout
snapshot
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)]} {
    puts "eco: edits from $::env(ECO_EDITS)"
    source $::env(ECO_EDITS)
}

# Slew
# Sign-off judges slew on nets that case analysis holds constant as well
# (the scan_mode tree), where the timer here computes none, so the case
# analysis is lifted while repair_design runs.
foreach {port value} $eco_case_ports {
    unset_case_analysis [get_ports $port]
}
# Clock-path slew
# Slew repair leaves the tree alone, and a few long nets of the local trees
# came out within a picosecond of the SDC's 250 ps at ss. The driver of a
# tree cell or gate whose clock pin is slower than the aim on the extracted
# wires takes the next size up.
set clock_drive_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_4}
set upsized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch $clock_drive_sizes $master] < 0} continue
    set clock_pin [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]
    set net [[$inst findITerm $clock_pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set slew [get_property [get_pins [$inst getName]/$clock_pin] slew_max]
    if {$slew <= $eco_clock_slew_aim} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set index [lsearch $clock_drive_sizes [[$driver getMaster] getName]]
        if {$index < 0 || $index == 4 || $index == 7} continue
        $driver swapMaster [[ord::get_db] findMaster [lindex $clock_drive_sizes [expr {$index + 1}]]]
        puts [format "eco: %s at %.1f ps, its driver %s resized up" [$inst getName]/$clock_pin [expr {$slew * 1000}] [$driver getName]]
        incr upsized
    }
}
puts "eco: $upsized clock drivers resized for slew"

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
foreach {port value} $eco_case_ports {
    set_case_analysis $value [get_ports $port]
}

# Timing
# Repair runs only where a check misses. On a layout that met hold, hold
# repair still added hundreds of buffers (thousands with the flow's margin).
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[worst_slack -min] < 0} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0
    set_dont_use $hold_cells
}

set antenna_entries [antenna_check $build_dir/route/$design_name.def $eco_dir/antenna_route.txt]
puts "eco: [llength $antenna_entries] antenna violations on the routed layout"
add_diodes $antenna_entries 1
place_and_route_changes 1

# Further rounds while rerouted nets break the rules
set round 1
while 1 {
    write_def $eco_dir/round.def
    set antenna_entries [antenna_check $eco_dir/round.def $eco_dir/antenna_$round.txt]
    puts "eco: [llength $antenna_entries] antenna violations after round $round"
    if {[llength $antenna_entries] == 0 || $round >= $eco_antenna_rounds} break
    incr round
    snapshot
    global_route -start_incremental
    add_diodes $antenna_entries $round
    place_and_route_changes $round
}
file delete $eco_dir/round.def
if {[llength $antenna_entries] > 0} {
    error "eco: [llength $antenna_entries] antenna violations left after $round rounds, see $eco_dir/antenna_$round.txt"
}

# Router DRC
# The router writes what is left at the end of its last pass.
set handle [open $eco_dir/drc_$round.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $violations router DRC violations"

save_stage eco
