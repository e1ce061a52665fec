# Clock trees for clk, rx0_clk and rx1_clk, then timing repair at both corners

source flow/common.tcl
source flow/settings_backend.tcl
source flow/clock_trunk.tcl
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

# Gates split by location
# Placement spreads some gated groups far apart (a spectrum output gate's
# 191 registers over 2.6 mm, a delay line half over 2.4 mm), and the tree
# below such a gate is several stages deeper than the rest of its tap's,
# which the builder then pads everywhere else. A gate whose registers span
# more than clock_gate_span (half-perimeter) gets a copy for each part of
# them, with the same clock, enable and test enable; sign-off proves copies
# of gates as enables.
set clones 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] || [$inst isFixed]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sinks [lmap iterm [loads_of $gated_net] {
        lassign [pin_center $iterm] x y
        list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm
    }]
    set parts [split_gate_sinks $sinks $clock_gate_span $clock_gate_least $clock_gate_gap]
    if {[llength $parts] < 2} continue
    foreach part [lrange $parts 1 end] {
        incr clones
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part_$clones"]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_part_$clones"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $part {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[$inst getLocation]
        $clone setPlacementStatus PLACED
    }
}
puts "cts: $clones copies of clock gates for registers more than $clock_gate_span um apart"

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
# and join the nearest leaf of the register tree once it stands. A pin
# driven by a clock gate of its own stays: the gate stands beside the pin,
# and the builder balances the gate's branch against the registers like any
# gated branch. Taking the gate's clock pin off the tree instead, to hang
# it a stage above the nearest leaf, overloaded the upper tree nets that
# several such gates shared.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match clk* [[$iterm getMTerm] getName]]} continue
        set drivers [lmap pin [$net getITerms] { if {![$pin isOutputSignal]} continue { $pin getInst } }]
        if {[llength $drivers] == 1 && [is_clock_gate [lindex $drivers 0]] && [llength [loads_of $net]] == 1} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# Regions and taps
# Every sink on the clk net goes to a tap of its region, a large buffer at
# the middle of its sinks. A region wider than the tap span is split, so
# that no local tree has to cross more than that. A gate that clocks more
# registers than clock_gate_tap_sinks is fed from the trunk as a tap of its
# own. Its tree is far deeper than the rest of its region's, and balancing
# it inside the region would delay every other register there by the
# difference.
set clock_net [[$block findBTerm clk] getNet]
set trunk_macros [layout_macros $block]
set bounds [clock_region_bounds [layout_outline $block] $trunk_macros]
puts "cts: clock regions [dict map {key value} $bounds { format %.1f $value }]"
set trunk_cells {}
set taps [dict create]
set tap_regions [dict create]
set members [dict create]
foreach iterm [loads_of $clock_net] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set region [clock_region $bounds $x $y]
    if {[is_clock_gate $inst] && [llength [tree_sinks [output_net $inst]]] > $clock_gate_tap_sinks} {
        $iterm disconnect
        dict set taps [$inst getName] $inst
        dict set tap_regions [$inst getName] $region
        puts [format "cts: tap %-60s %-12s %5d sinks" [$inst getName] $region [llength [tree_sinks [output_net $inst]]]]
        continue
    }
    set registers [expr {[is_clock_gate $inst] ? [llength [tree_sinks [output_net $inst]]] : 1}]
    dict lappend members $region [list $x $y $iterm $registers]
}
proc group_registers {group} {
    tcl::mathop::+ 0 {*}[lmap sink $group { lindex $sink 3 }]
}
set groups {}
dict for {region sinks} $members {
    foreach group [split_sinks $sinks $clock_tap_span $clock_tap_least] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        lappend groups [list $region $x $y $group]
    }
}
# A region whose sinks clock fewer registers than clock_tap_least joins
# the nearest tap, since a tap of its own would take a trunk branch and its
# delay buffers for a handful of registers. A gate counts the registers
# below it, so that a region of gated registers keeps a tap of its own and
# no tap's tree has to reach into another region.
set large [lmap entry $groups { if {[group_registers [lindex $entry 3]] < $clock_tap_least} continue { set entry } }]
if {[llength $large] == 0} {
    set large $groups
}
foreach entry $groups {
    lassign $entry region x y group
    if {[group_registers $group] >= $clock_tap_least || $entry in $large} continue
    set nearest 0
    set nearest_distance 1e12
    set index 0
    foreach other $large {
        set distance [expr {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
        incr index
    }
    lset large $nearest 3 [concat [lindex $large $nearest 3] $group]
}
set parts [dict create]
foreach entry $large {
    lassign $entry region x y group
    dict incr parts $region
    set name clock_tap_${region}_[dict get $parts $region]
    set net [trunk_cell $block $clock_tap_buffer $name $x $y NULL]
    foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
    }
    dict set taps $name [$block findInst $name]
    dict set tap_regions $name $region
    puts [format "cts: tap %-60s %-12s %5d sinks, %5d registers" $name $region [llength $group] [group_registers $group]]
}
detailed_placement

# Local trees
# While the builder runs, each tap drives a clock of its own and its input
# is open, so that the tree below every tap is built and balanced alone,
# gated branches included. The trunks aim below the SDC's clock-path limit
# and the leaves at the tighter register slew. A 150 ps aim on every tree
# net gave a tree 31 levels and 7.8 ns deep at ss, where 250 ps gave 18
# levels and 5.0 to 6.2 ns, but 289 ps on extracted wires. The aim set here
# is gone once the SDC is read again.
set clock_period [get_property [get_clocks clk] period]
set index 0
dict for {name tap} $taps {
    create_clock -name clock_tap_[incr index] -period $clock_period \
        [get_pins [$tap getName]/[[[lindex [tap_pins $tap] 1] getMTerm] getName]]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_transition -clock_path $clock_trunk_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
    {*}[hook_tree_options]
delete_clock [get_clocks clock_tap_*]

# The builder puts a root buffer of its own behind each tap. A region's tap
# takes over that buffer's loads, which saves a stage.
dict for {name tap} $taps {
    if {[is_clock_gate $tap]} continue
    set tap_net [output_net $tap]
    set loads [loads_of $tap_net]
    if {[llength $loads] != 1 || ![is_tree_buffer [[lindex $loads 0] getInst]]} continue
    set root [[lindex $loads 0] getInst]
    set root_net [output_net $root]
    foreach iterm [loads_of $root_net] {
        $iterm disconnect
        $iterm connect $tap_net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
}

# Receive clock roots beside their pins
# The wire from a receive clock's pin to its root buffer is driven by the
# port's driver alone, so every micron of it slows the root's input, the
# one tree pin that the constraints' driver sets. The builder may place
# the root tens of microns in; it moves beside its pin, and its own drive
# takes the wire.
foreach clock_port $receive_clock_ports {
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL"} continue
    set loads [loads_of [$bterm getNet]]
    if {[llength $loads] != 1 || ![is_tree_buffer [[lindex $loads 0] getInst]]} {
        error "cts: $clock_port drives [llength $loads] pins, not one root buffer"
    }
    set root [[lindex $loads 0] getInst]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $root setPlacementStatus PLACED
}
detailed_placement

# Trunk
# The root buffer stays at the clk pin. The trunk runs from it down to a
# corridor along the strip above the notch and along that corridor, with
# buffers evenly spaced at most the trunk spacing apart (half of it behind
# the root, a smaller cell). At each tap's x a branch leaves the corridor.
# A tap within a quarter of the spacing of the corridor hangs on it, and
# any other branch starts with a buffer of its own on the corridor, so that
# the corridor's nets carry little more than their own wire.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set corridor_y [dict get $bounds corridor_y]
set branches {}
dict for {name tap} $taps {
    lassign [$tap getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    lappend branches [list [expr {abs($root_y - $corridor_y) + $root_x - $x}] $x $y $name]
}
set branches [lsort -real -index 0 $branches]
set spine [list [list $root_x $root_y] [list $root_x $corridor_y] [list [lindex $branches end 1] $corridor_y]]
set length [path_length $spine]
set first [expr {$clock_trunk_spacing / 2}]
set count [expr {$length > $first ? int(ceil(($length - $first) / $clock_trunk_spacing)) : 0}]
set spine_nets [list [list 0.0 [trunk_cell $block $clock_root_buffer clock_root $root_x $root_y $clock_net]]]
for {set index 0} {$index < $count} {incr index} {
    set along [expr {$first + ($length - $first) * $index / $count}]
    lappend spine_nets [list $along [trunk_cell $block $clock_trunk_buffer clock_trunk_[expr {$index + 1}] \
        {*}[path_point $spine $along] [lindex $spine_nets end 1]]]
}
set node 0
set feeds [dict create]
foreach branch $branches {
    lassign $branch along x y name
    foreach spine_net $spine_nets {
        if {[lindex $spine_net 0] <= $along} {
            set net [lindex $spine_net 1]
        }
    }
    set input [lindex [tap_pins [dict get $taps $name]] 0]
    if {abs($y - $corridor_y) <= $clock_trunk_spacing / 4} {
        $input connect $net
        dict lappend feeds [$net getName] [list $name $input $x]
        continue
    }
    set branch_name clock_branch_[incr node]
    set branch_net [trunk_cell $block $clock_branch_buffer $branch_name $x $corridor_y $net]
    $input connect [trunk_chain $block $branch_net [list [list $x $corridor_y] [list $x $y]] \
        $clock_trunk_spacing $branch_name]
    dict lappend feeds [$net getName] [list $name [[$block findInst $branch_name] findITerm A] $x]
}
detailed_placement

# Tap delays
# The latest tap without delay buffers sets the target, and every earlier
# one gets delay buffers in front of it until its mean register arrival at
# ss is within the tolerance of the target. A buffer goes in only where it
# brings the tap closer to the target.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Taps fed from one trunk net that need at least two delay buffers share
# the delay that all of them need, in a chain between that net and their
# branches, so that neighbouring registers under different taps share most
# of their clock path. With a chain of their own each, the pocket's delay
# line groups and the host corner left 2,542 hold checks within the repair
# margin, three times as many as the tree of release 2.0, and with the
# shared chains 1,162.
estimate_parasitics -placement
set arrivals [dict map {name tap} $taps { tap_arrival $tap }]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set pads [dict create]
set last_pads [dict create]
set pad_cells [dict create]
set group 0
dict for {net_name members} $feeds {
    set members [lmap member $members {
        if {$target - [dict get $arrivals [lindex $member 0]] < 2 * $clock_pad_estimate} continue
        set member
    }]
    if {[llength $members] < 2} continue
    set shared [tcl::mathfunc::min {*}[lmap member $members { expr {$target - [dict get $arrivals [lindex $member 0]]} }]]
    set count [expr {int($shared / $clock_pad_estimate) - 1}]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    set net [$block findNet $net_name]
    incr group
    for {set index 1} {$index <= $count} {incr index} {
        set net [trunk_cell $block $clock_trunk_buffer clock_shared_${group}_$index $x $corridor_y $net]
    }
    foreach member $members {
        set input [lindex $member 1]
        $input disconnect
        $input connect $net
        dict set pads [lindex $member 0] 0
    }
    puts "cts: [llength $members] taps share $count delay buffers"
}
detailed_placement
set pad_delay $clock_pad_estimate
set added 0
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict map {name tap} $taps { tap_arrival $tap }]
    set target [tcl::mathfunc::max {*}[dict values [dict filter $arrivals script {name arrival} { expr {![dict exists $pads $name]} }]]]
    set added 0
    dict for {name tap} $taps {
        set early [expr {$target - [dict get $arrivals $name]}]
        if {$early < $clock_region_tolerance || $early < $pad_delay / 2.0} continue
        set input [lindex [tap_pins $tap] 0]
        set net [$input getNet]
        $input disconnect
        lassign [$tap getLocation] x y
        dict incr pads $name
        set pad_name clock_pad_[string map {/ _ . _ [ _ ] _ \\ {}} $name]_[dict get $pads $name]
        $input connect [trunk_cell $block $clock_pad_buffer $pad_name \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
        dict set last_pads $name $pad_name
        dict lappend pad_cells $name $pad_name
        incr added
    }
    puts "cts: round $round, target [format %.3f $target] ns, [join [dict map {name arrival} $arrivals { format %.3f $arrival }]], $added delay buffers"
    if {$added == 0} break
    detailed_placement
    estimate_parasitics -placement
    set pad_delay [tcl::mathfunc::min {*}[lmap {name pad_name} $last_pads {
        set pad [$block findInst $pad_name]
        expr {[pin_arrival [$pad findITerm X]] - [pin_arrival [$pad findITerm A]]}
    }]]
}
if {$added} {
    error "cts: the taps are still apart after $clock_pad_rounds rounds of delay buffers"
}

# A tap still outside the tolerance has its delay buffers resized one by
# one, the last first, each to the size that brings the tap nearest to the
# target, until it is within the tolerance. The sizes differ by about 30 ps.
dict for {name pad_names} $pad_cells {
    set tap [dict get $taps $name]
    set best_error [expr {abs([tap_arrival $tap] - $target)}]
    foreach pad_name [lreverse $pad_names] {
        if {$best_error <= $clock_region_tolerance} break
        set pad [$block findInst $pad_name]
        set best [[$pad getMaster] getName]
        foreach master $clock_pad_trims {
            $pad swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set error [expr {abs([tap_arrival $tap] - $target)}]
            if {$error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        $pad swapMaster [[ord::get_db] findMaster $best]
    }
}
estimate_parasitics -placement

# Repair leaves the trunk, the taps and their delay buffers as they are, so
# that the balance holds.
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
puts "cts: trunk of [llength $trunk_cells] cells, delay buffers [join [lmap {name count} $pads { string cat "$count at $name" }] {, }]"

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

# Clock regions
# Mean late arrival at ss of the core registers' clock pins in each region
# and below each tap, against the clock's mean, the trunk stages in front of
# each tap, the tree's depth and cells, the host port registers' offset from
# the mean and the slowest edge at a clock tree pin.
set arrivals [dict create]
set depth [dict create]
set slowest 0.0
set slowest_pin ""
set tree_cells 0
set queue [list [list $clock_net 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $slowest} {
            set slowest $slew
            set slowest_pin [get_full_name $pin]
        }
        if {[is_tree_buffer $inst] || [is_clock_gate $inst]} {
            incr tree_cells
            lappend queue [list [output_net $inst] [expr {$level + 1}]]
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            dict lappend arrivals macro [pin_arrival $iterm]
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend arrivals [clock_region $bounds [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] [pin_arrival $iterm]
        dict lappend depth $level 1
    }
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set registers [concat {*}[dict values [dict remove $arrivals macro]]]
set clock_mean [mean $registers]
set levels [lsort -integer [dict keys $depth]]
set handle [open $reports/regions.rpt w]
puts $handle [format "clk: %d registers, mean late arrival at ss %.3f ns (%.3f to %.3f), %d to %d cells deep, %d tree cells, %d of them trunk, taps and delay buffers" \
    [llength $registers] $clock_mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [lindex $levels 0] [lindex $levels end] $tree_cells [llength $trunk_cells]]
puts $handle [format "slowest clock tree pin at ss: %s %.1f ps" $slowest_pin [expr {1000 * $slowest}]]
if {[dict exists $arrivals macro]} {
    puts $handle [format "SRAM clock pins: %d, mean %+.3f ns from the registers' mean" \
        [llength [dict get $arrivals macro]] [expr {[mean [dict get $arrivals macro]] - $clock_mean}]]
}
puts $handle ""
puts $handle [format "%-14s %7s %9s %9s %9s %10s" region sinks "mean ns" "min ns" "max ns" "from mean"]
dict for {region values} [dict remove $arrivals macro] {
    set region_mean [mean $values]
    puts $handle [format "%-14s %7d %9.3f %9.3f %9.3f %+10.3f" $region [llength $values] $region_mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$region_mean - $clock_mean}]]
}
puts $handle ""
puts $handle [format "%-60s %-12s %6s %8s %7s %9s %10s" tap region sinks "tap in" stages "mean ns" "from mean"]
dict for {name tap} $taps {
    set input [lindex [tap_pins $tap] 0]
    set stages 0
    set net [$input getNet]
    while {[$net getBTerms] eq ""} {
        incr stages
        set driver [lindex [lmap pin [$net getITerms] { if {![$pin isOutputSignal]} continue { $pin getInst } }] 0]
        set net [[$driver findITerm A] getNet]
    }
    set tap_mean [tap_arrival $tap]
    puts $handle [format "%-60s %-12s %6d %8.3f %7d %9.3f %+10.3f" $name [dict get $tap_regions $name] \
        [llength [tree_sinks [[lindex [tap_pins $tap] 1] getNet]]] [pin_arrival $input] $stages $tap_mean [expr {$tap_mean - $clock_mean}]]
}
puts $handle ""
set port_registers [dict create]
foreach path [find_timing_paths -from [get_ports {host_in_* host_out_ready}] -path_delay max -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max 1000] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_pins -quiet [get_full_name $cell]/CLK] eq ""} continue
    dict set port_registers [get_full_name $cell] [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
}
foreach path [find_timing_paths -to [get_ports {host_in_ready host_out_valid host_out_data*}] -path_delay max -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max 1000] {
    set pin [get_property $path startpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_pins -quiet [get_full_name $cell]/CLK] eq ""} continue
    dict set port_registers [get_full_name $cell] [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
}
set offsets [lmap value [dict values $port_registers] { expr {$value - $clock_mean} }]
puts $handle [format "host port registers: %d, %+.3f to %+.3f ns from the mean" [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
close $handle

save_stage cts
