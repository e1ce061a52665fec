# Clock tree table: insertion delay and skew of each clock at each corner,
# on the final layout with extracted parasitics
#
#     sta -no_init -exit scripts/check_clock_tree.tcl
#
# Latency is the mean of the early and late arrival of the rising edge at a
# clock pin, so the derates cancel. Skew is over register clock pins; the
# SRAM clock pins are given as the offset of their mean from the registers'.
# Registers fall into the clock regions of the tree stage (the host corner,
# the upper arm, the lower arm and the strip along the notch's right edge)
# by where the final DEF places them.

source scripts/final_timing.tcl
source flow/clock_trunk.tcl

# Register places and region bounds from the final DEF, in um
proc read_layout {} {
    set def_file $::final_dir/$::design_name.def
    set handle [open $def_file]
    set units ""
    set outline {}
    set places [dict create]
    set sizes [dict create]
    foreach lef $::macro_lefs {
        set lef_handle [open $lef]
        set text [read $lef_handle]
        close $lef_handle
        foreach {all macro width height} [regexp -all -inline {MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text] {
            dict set sizes $macro [list $width $height]
        }
    }
    set macros {}
    set statement ""
    set in_components 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line all value]} {
            set units $value
        } elseif {[regexp {^\s*DIEAREA\s+(.*);} $line all points]} {
            set outline [regexp -all -inline {\(\s*-?[0-9]+\s+-?[0-9]+\s*\)} $points]
        } elseif {[regexp {^\s*COMPONENTS\s} $line]} {
            set in_components 1
        } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        } elseif {$in_components} {
            append statement " " $line
            if {![string match *\;* $line]} continue
            if {![regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $statement all name master x y]} {
                close $handle
                error "check_clock_tree: $def_file: no place in: [string trim $statement]"
            }
            set statement ""
            set x [expr {$x / double($units)}]
            set y [expr {$y / double($units)}]
            dict set places [string map {\\ {}} $name] [list $x $y]
            if {[dict exists $sizes $master]} {
                lassign [dict get $sizes $master] width height
                lappend macros [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            }
        }
    }
    close $handle
    if {$units eq "" || [llength $outline] < 4 || [dict size $places] == 0} {
        error "check_clock_tree: $def_file has no units, outline or components"
    }
    set outline [lmap point $outline { lmap value [string trim $point "() "] { expr {$value / double($units)} } }]
    list $places [clock_region_bounds $outline $macros]
}

proc corner_rows {corner} {
    lassign [read_layout] places bounds
    load_final $corner func
    foreach clock [all_clocks] {
        set registers {}
        set macros {}
        set regions [dict create]
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
            if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
                lappend macros $latency
            } else {
                lappend registers $latency
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {![dict exists $places $cell]} {
                    error "check_clock_tree: the DEF does not place $cell"
                }
                dict lappend regions [clock_region $bounds {*}[dict get $places $cell]] $latency
            }
        }
        if {[llength $registers] == 0} {
            error "check_clock_tree: [get_name $clock] reaches no register"
        }
        set low [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set macro_offset "-"
        if {[llength $macros]} {
            set macro_mean [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]
            set macro_offset [format %+.3f [expr {$macro_mean - $mean}]]
        }
        puts [format "clock_tree_row %s %s %d %.3f %.3f %.3f %.3f %d %s" [get_name $clock] $corner \
            [llength $registers] $low $mean $high [expr {$high - $low}] [llength $macros] $macro_offset]

        # Each region's mean against the clock's mean
        dict for {region latencies} $regions {
            set region_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            puts [format "clock_tree_region %s %s %s %d %.3f %+.3f" [get_name $clock] $corner $region \
                [llength $latencies] $region_mean [expr {$region_mean - $mean}]]
        }
    }
}

# One session a corner
# Each corner runs in a timer of its own, as sign-off does, and this script
# calls itself once for each.
proc table {} {
    set rows {}
    set regions {}
    foreach corner $::signoff_corners {
        set ::env(CLOCK_CORNER) $corner
        if {[catch {exec sta -no_init -exit [info script] 2>@1} output]} {
            puts $output
            puts "check_clock_tree: FAIL, the session for $corner stopped"
            exit 1
        }
        set found [regexp -all -inline -line {^clock_tree_row .*$} $output]
        lappend regions {*}[regexp -all -inline -line {^clock_tree_region .*$} $output]
        if {[llength $found] == 0} {
            puts $output
            puts "check_clock_tree: FAIL, no rows for $corner"
            exit 1
        }
        lappend rows {*}$found
    }
    unset ::env(CLOCK_CORNER)

    puts [format "%-8s %-13s %6s %8s %8s %8s %7s %7s %9s" clock corner sinks "min ns" "mean ns" "max ns" "skew ns" macros "macro ns"]
    foreach row $rows {
        lassign $row tag clock corner count low mean high skew macros offset
        puts [format "%-8s %-13s %6d %8.3f %8.3f %8.3f %7.3f %7d %9s" $clock $corner $count $low $mean $high $skew $macros $offset]
    }
    puts ""
    puts [format "%-8s %-13s %-24s %6s %8s %9s" clock corner region sinks "mean ns" "from mean"]
    foreach row $regions {
        lassign $row tag clock corner region count mean offset
        puts [format "%-8s %-13s %-24s %6d %8.3f %9s" $clock $corner $region $count $mean $offset]
    }
}

if {[info exists ::env(CLOCK_CORNER)]} {
    corner_rows $::env(CLOCK_CORNER)
} else {
    table
}
