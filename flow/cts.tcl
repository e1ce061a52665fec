# Clock trees for clk, rx0_clk and rx1_clk, then timing repair at both corners

source flow/common.tcl
source flow/settings_backend.tcl
set_thread_count $backend_threads
load_stage_corners detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/cts
file mkdir $reports

proc is_tree_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]
}
proc is_clock_gate {inst} {
    string match $::clock_gate_pattern [[$inst getMaster] getName]
}
proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue { set iterm } }
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock gates beside their registers
# Each gate moves to the middle of the registers that it clocks, so that
# its branch stays short and the enable check sees a clock close to theirs.
set moved 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [$inst isFixed]} continue
    set loads [loads_of [[$inst findITerm GCLK] getNet]]
    if {[llength $loads] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [pin_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    incr moved
}
puts "cts: $moved clock gates moved to their registers"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# SRAM clock pins off the tree
# Each SRAM clock pin must see about the registers' mean arrival, which the
# tree builder does not aim for at macro pins. The pins leave the net here
# and join the nearest leaf of the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match clk* [[$iterm getMTerm] getName]]} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# Trees
# The trunks aim below the SDC's clock-path limit and the leaves at the
# tighter register slew. A 150 ps aim on every tree net gave a tree 31
# levels and 7.8 ns deep at ss, where 250 ps gave 18 levels and 5.0 to 6.2
# ns, but 289 ps on extracted wires. The aim set here is gone once the SDC
# is read again.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_transition -clock_path $clock_trunk_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
    {*}[hook_tree_options]

# SRAM clock pins onto the register tree
# A leaf is a net of the free tree (reached from the clock port through
# buffers alone, never through a gate) that drives register clock pins.
proc free_leaves {port_net} {
    set leaves {}
    set queue [list $port_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                lappend queue [output_net $inst]
            } elseif {![is_clock_gate $inst]} {
                incr sinks
            }
        }
        if {$sinks && [$net getBTerms] eq ""} {
            lappend leaves $net
        }
    }
    return $leaves
}
set leaves [dict create]
set macro_buffers 0
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    if {![dict exists $leaves $net_name]} {
        dict set leaves $net_name [free_leaves [$block findNet $net_name]]
    }
    lassign [pin_center $iterm] pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf [dict get $leaves $net_name] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [pin_center $driver] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $net_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set best_distance [expr {$best_distance / double($dbu)}]
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best_distance <= $macro_clock_reach} {
        $iterm connect $best
        puts [format "cts: %-60s on %-36s %6.1f um" $label [$best getName] $best_distance]
        continue
    }
    # A far pin gets a buffer of its own, set beside the leaf's buffer and fed
    # from the same net, which drives the long wire to the macro. The pin
    # then arrives about as late as the leaf's registers, and the long wire
    # loads neither the leaf nor its parent net.
    set leaf_driver [lindex [lmap driver [$best getITerms] { if {![$driver isOutputSignal]} continue { $driver getInst } }] 0]
    set parent ""
    foreach input [$leaf_driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
    }
    incr macro_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "macro_clock_buffer_$macro_buffers"]
    set net [odb::dbNet_create $block "macro_clock_net_$macro_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$leaf_driver getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %-60s on %-36s %6.1f um, buffer [$buffer getName]" $label [$parent getName] $best_distance]

    # A wire this long into the SRAM's small clock gate broke the antenna
    # rule, and the 48 diodes that mended it slowed the pin's slew past the
    # clock limit. A repeater beside the pin takes the long wire on its own
    # larger gate instead.
    if {$best_distance > $macro_clock_repeat} {
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "macro_clock_repeater_$macro_buffers"]
        set pin_net [odb::dbNet_create $block "macro_clock_pin_net_$macro_buffers"]
        $pin_net setSigType CLOCK
        $iterm disconnect
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $pin_net
        $iterm connect $pin_net
        $repeater setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $repeater setPlacementStatus PLACED
        puts "cts: $label gets repeater [$repeater getName] beside it"
    }
}
if {$macro_buffers} {
    detailed_placement
}

# Host capture registers a buffer late
# Port budgets count from the mean clock arrival, and the 5% derates on a
# tree 5 to 6 ns deep take about 0.6 ns from every port path at ss. The
# registers whose inputs host_in_valid and host_out_ready reach are clocked
# through one more buffer beside them, about 0.25 ns late, which sign-off's
# 0.5 ns rule on port registers allows. Their own output paths had over
# 0.7 ns to spare.
set late_sinks [dict create]
foreach path [find_timing_paths -from [get_ports $late_capture_ports] -path_delay max -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max 1000] {
    set pin [get_property $path endpoint]
    if {[get_cells -quiet -of_objects $pin] eq ""} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict set late_sinks [$inst getName] $clock_pin
}
set late_nets [dict create]
dict for {name clock_pin} $late_sinks {
    dict lappend late_nets [[$clock_pin getNet] getName] $clock_pin
}
set late_buffers 0
dict for {net_name clock_pins} $late_nets {
    incr late_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $late_capture_buffer] "late_capture_buffer_$late_buffers"]
    set net [odb::dbNet_create $block "late_capture_net_$late_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach clock_pin $clock_pins {
        $clock_pin disconnect
        $clock_pin connect $net
        lassign [pin_center $clock_pin] x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $clock_pins]}] [expr {$sum_y / [llength $clock_pins]}]
    $buffer setPlacementStatus PLACED
}
puts "cts: [dict size $late_sinks] host capture registers behind $late_buffers late buffers"
if {$late_buffers} {
    detailed_placement
}

# Trunk rule
# Nets whose loads are all tree cells get double spacing on met3 and met4.
create_ndr -name $clock_ndr_name -spacing $clock_ndr_spacing
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [loads_of $net]
    if {[llength $loads] == 0} continue
    set all_tree 1
    foreach iterm $loads {
        if {![is_tree_buffer [$iterm getInst]] && ![is_clock_gate [$iterm getInst]]} {
            set all_tree 0
            break
        }
    }
    if {$all_tree} {
        assign_ndr -ndr $clock_ndr_name -net [$net getName]
        incr trunks
    }
}
puts "cts: $trunks trunk nets with rule $clock_ndr_name"

# Constraints after the tree
# Port budgets now count from the registers' mean arrival, so the SDC is
# read again with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts > $reports/cts.rpt
puts "cts: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Repair
# Delay cells are kept from every step but hold repair.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Scan enable tree
set queue [list [[$block findBTerm scan_en] getNet]]
set enable_pins 0
set widest 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads [loads_of $net]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|bufbuf|bufinv|invlp)_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend queue [output_net $inst]
        } else {
            incr enable_pins
        }
    }
}
puts "cts: scan_en reaches $enable_pins pins, widest net $widest loads"
if {$widest > $scan_enable_max_fanout} {
    error "cts: scan_en has a net of $widest loads, more than $scan_enable_max_fanout"
}

# Every sink on a tree
# No register, gate or macro clock pin may hang on a clock port's own net,
# and every clock must have tree cells.
foreach clock_port {clk rx0_clk rx1_clk} {
    if {[$block findBTerm $clock_port] eq "NULL"} continue
    set port_net [[$block findBTerm $clock_port] getNet]
    set queue [list $port_net]
    set cells 0
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst] || [is_clock_gate $inst]} {
                incr cells
                lappend queue [output_net $inst]
                if {$net eq $port_net} {
                    set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
                    lassign [$inst getLocation] x y
                    puts [format "cts: %s root %s at %.0f um from its pin" $clock_port [$inst getName] \
                        [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}]]
                }
            } else {
                incr sinks
                if {$net eq $port_net} {
                    error "cts: [$inst getName] is clocked straight from port $clock_port"
                }
            }
        }
    }
    puts "cts: $clock_port drives $sinks sinks through $cells tree cells and gates"
    if {$cells == 0} {
        error "cts: $clock_port has no tree"
    }
}

# Reports
estimate_parasitics -placement
foreach corner $repair_corners {
    report_clock_latency -scenes $corner > $reports/latency_$corner.rpt
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/hold.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
source scripts/path_classes.tcl
report_path_classes $reports/classes.rpt 0.3
report_design_area

save_stage cts
