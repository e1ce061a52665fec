# Scan stitching by location: chain 0 the rx0_clk flops, chain 1 the rx1_clk
# flops, chains 2 to 15 the clk flops, cut into equal lengths

source flow/common.tcl
load_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
    regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]
}

# Domains
# Each flop belongs to the clock that reaches its clock pin in func.
set domain [dict create]
foreach clock {rx0_clk rx1_clk clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![is_scan_flop $inst]} continue
        if {[dict exists $domain [$inst getName]]} {
            error "stitch: [$inst getName] is clocked by both [dict get $domain [$inst getName]] and $clock"
        }
        dict set domain [$inst getName] $clock
    }
}
set flops [dict create rx0_clk {} rx1_clk {} clk {}]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {![dict exists $domain [$inst getName]]} {
        error "stitch: [$inst getName] has no clock"
    }
    dict lappend flops [dict get $domain [$inst getName]] $inst
}

# Serpentine order
# Flops are taken in bands of the die, left to right and back, so that each
# chain runs through a compact region and every hop is short.
proc serpentine {insts} {
    set band [expr {round($::scan_band_height * $::dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

# Synchronizer stages
# A bus bit's name holds an escaped bracket (stage1_q\[3\]).
proc is_stage {inst {stages 12}} {
    regexp [string map [list STAGES $stages] {(^|/)stage[STAGES]_q(\\?\[|\$|$)}] [$inst getName]
}

# Every first stage, a bus bit's too, is followed in its chain by the second
# stage that it feeds, so that in shift as in func a first stage drives no
# flop but its own second stage.
proc second_stage {inst chain} {
    set seconds {}
    foreach iterm [[output_net $inst] getITerms] {
        set reader [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [is_stage $reader 2] && [lsearch -exact $chain $reader] >= 0} {
            lappend seconds $reader
        }
    }
    if {[llength $seconds] != 1} {
        error "stitch: [$inst getName] feeds [llength $seconds] second stages in its chain, not one"
    }
    return [lindex $seconds 0]
}

proc keep_stages_together {chain} {
    set followers [dict create]
    foreach inst $chain {
        if {[is_stage $inst 1]} {
            dict set followers $inst [second_stage $inst $chain]
        }
    }
    dict for {first second} $followers {
        set chain [lsearch -all -inline -not -exact $chain $second]
        set chain [linsert $chain [expr {[lsearch -exact $chain $first] + 1}] $second]
    }
    return $chain
}

proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

# The scan outputs were tied low until now: the port leaves its tie net,
# and a tie cell left without a reader goes.
proc drive_output {name net} {
    set term [$::block findBTerm $name]
    set old [$term getNet]
    $term disconnect
    $term connect $net
    if {$old ne "NULL" && $old ne $net && [llength [$old getBTerms]] == 0} {
        set readers 0
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers == 0} {
            foreach driver $drivers {
                if {[string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
                    set other_used 0
                    foreach iterm [$driver getITerms] {
                        set other [$iterm getNet]
                        if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $old} {
                            set other_used 1
                        }
                    }
                    if {!$other_used} {
                        odb::dbInst_destroy $driver
                    }
                }
            }
            odb::dbNet_destroy $old
        }
    }
}

# Scan inputs
# The ports were unconnected when buffer_ports ran, and a chain starts
# wherever the serpentine order cuts it, up to 2 mm from its pin. Each scan
# input gets the buffer beside its pin that every other input has, so the
# long wire hangs on a cell and not on the port (at 8 ns scan_in[13] missed
# by 11 ps at sign-off on a 88 fF port wire).
proc buffer_scan_input {index} {
    set term [$::block findBTerm "scan_in\[$index\]"]
    set port_net [$term getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_input_buffer] "scan_in_buffer_$index"]
    set net [odb::dbNet_create $::block "scan_in_buffered_$index"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    set pin [[lindex [$term getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set inset [expr {round(10 * $::dbu)}]
    set x [expr {min(max([$pin xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max([$pin yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc stitch_chain {index chain} {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
    }
    drive_output "scan_out\[$index\]" $previous
    buffer_scan_input $index
}

# Chains
# A core chain never ends between a first stage and the stage that it feeds.
# With CHANNELS at 1 there are no rx1_clk flops, and chain 1 takes a share of
# the core flops, so that all 16 chains still carry flops.
set chains [dict create]
dict set chains 0 [keep_stages_together [serpentine [dict get $flops rx0_clk]]]
set first_core_chain 2
if {[llength [dict get $flops rx1_clk]] > 0} {
    dict set chains 1 [keep_stages_together [serpentine [dict get $flops rx1_clk]]]
} else {
    set first_core_chain 1
}
set core [keep_stages_together [serpentine [dict get $flops clk]]]
set core_chains [expr {$scan_chain_count - $first_core_chain}]
set total [llength $core]
set first 0
for {set part 0} {$part < $core_chains} {incr part} {
    set last [expr {($part + 1) * $total / $core_chains - 1}]
    while {$last < $total - 1 && [is_stage [lindex $core $last] 1]} {
        incr last
    }
    dict set chains [expr {$part + $first_core_chain}] [lrange $core $first $last]
    set first [expr {$last + 1}]
}

# Chain ends
# Each chain ends on a flop with an asynchronous reset, so that scan_out is
# known after reset in functional mode. The nearest such flop that is not a
# synchronizer stage moves to the end of its chain.
proc has_reset {inst} {
    expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}
}
proc end_positions {chain} {
    set positions {}
    set at 0
    foreach inst $chain {
        if {[has_reset $inst] && ![is_stage $inst]} {
            lappend positions $at
        }
        incr at
    }
    return $positions
}

# A core chain with no flop to end on takes one from the nearest core chain
# that has one to spare, the next one first, where it lies next to its own
# end in the serpentine order. At CHANNELS = 1 some chains hold only
# delay-line flops, which have no reset, and two such chains can follow
# each other.
for {set index $first_core_chain} {$index < $scan_chain_count} {incr index} {
    if {[llength [end_positions [dict get $chains $index]]] > 0} continue
    set donor -1
    foreach step {1 -1 2 -2 3 -3} {
        set candidate [expr {$index + $step}]
        if {$candidate < $first_core_chain || $candidate >= $scan_chain_count} continue
        if {[llength [end_positions [dict get $chains $candidate]]] >= 2} {
            set donor $candidate
            break
        }
    }
    if {$donor < 0} {
        error "stitch: chain $index has no flop with a reset to end on, and no chain near it has one to spare"
    }
    set positions [end_positions [dict get $chains $donor]]
    set position [lindex $positions [expr {$donor > $index ? 0 : "end"}]]
    set inst [lindex [dict get $chains $donor] $position]
    dict set chains $donor [lreplace [dict get $chains $donor] $position $position]
    dict lappend chains $index $inst
    puts "stitch: chain $index takes [$inst getName] from chain $donor to end on"
}

dict for {index chain} $chains {
    if {[has_reset [lindex $chain end]] && ![is_stage [lindex $chain end]]} continue
    set found -1
    for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
        set inst [lindex $chain $at]
        if {[has_reset $inst] && ![is_stage $inst]} {
            set found $at
            break
        }
    }
    if {$found < 0} {
        error "stitch: chain $index has no flop with a reset to end on"
    }
    set inst [lindex $chain $found]
    dict set chains $index [linsert [lreplace $chain $found $found] end $inst]
}

dict for {index chain} $chains {
    if {[llength $chain] == 0} {
        error "stitch: chain $index is empty"
    }
    if {[is_stage [lindex $chain end] 1]} {
        error "stitch: chain $index ends on a synchronizer's first stage"
    }
    stitch_chain $index $chain
    set length 0.0
    lassign [[lindex $chain 0] getLocation] last_x last_y
    foreach inst [lrange $chain 1 end] {
        lassign [$inst getLocation] x y
        set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        lassign [list $x $y] last_x last_y
    }
    puts [format "stitch: chain %2d %-8s %6d flops, %8.0f um between flops" $index \
        [dict get $domain [[lindex $chain 0] getName]] [llength $chain] $length]
}

# Chain report
file mkdir $::env(BUILD_DIR)/stitch
set report [open $::env(BUILD_DIR)/stitch/chains.rpt w]
dict for {index chain} $chains {
    puts $report "chain $index [dict get $domain [[lindex $chain 0] getName]] [llength $chain]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
}
close $report

save_stage stitch
