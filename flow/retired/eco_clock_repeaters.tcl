# Clock repeaters of the ECO stage: not part of the build or CI
#
# This step ran in the ECO stage (flow/eco.tcl, first round, after the
# clock drivers are resized for slew) at commit 5e44ddd, which built the
# layouts of runs r24 and r25. The clock tree now gives the lower arm a tap
# of its own, and no clock driver of the largest size is left too slow, so
# the step is not run. To run it again, source this file in flow/eco.tcl at
# that point, with flow/clock_trunk.tcl sourced for its geometry
# procedures, and make the ECO stage depend on both files.

# A clock pin slower than this (ns) whose driver is already the largest
# gets a repeater. It sits closer to the SDC's 250 ps than the resize aim,
# since a repeater adds a stage to every register below it.
set eco_clock_repeat_slew 0.245

# A driver already at the largest size gets a repeater of that size halfway
# to each load over eco_clock_repeat_slew. The builder placed the first
# buffers below one tap 700 to 1,000 um from it, and that net came out at
# 296 ps at ss. The trunk's cells are not touched.
set repeater_master sky130_fd_sc_hd__clkbuf_16
set largest_drivers [list $repeater_master sky130_fd_sc_hd__sdlclkp_4]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes [layout_macros $block]
set far_loads {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ni $largest_drivers} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] isDoNotTouch]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $eco_clock_repeat_slew} {
            lappend far_loads [list $iterm [lindex $drivers 0] $net $slew]
        }
    }
}
set repeaters 0
foreach entry $far_loads {
    lassign $entry iterm driver net slew
    lassign [$driver getLocation] driver_x driver_y
    set load [$iterm getInst]
    lassign [$load getLocation] load_x load_y
    lassign [clear_of_macros [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}] \
        $macro_boxes $macro_halo] x y
    set name eco_clock_repeater_[incr repeaters]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $repeater_master] $name]
    set repeater_net [odb::dbNet_create $block ${name}_net]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeater_net
    $iterm disconnect
    $iterm connect $repeater_net
    $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $repeater setPlacementStatus PLACED
    puts [format "eco: %s at %.1f ps, repeater %s at (%.0f, %.0f) um" [$load getName]/[[$iterm getMTerm] getName] \
        [expr {$slew * 1000}] $name $x $y]
}
puts "eco: $repeaters clock repeaters"
