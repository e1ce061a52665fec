# Antenna violations of a routed DEF, by OpenROAD's checker: one line a violating sink pin

# Run as `openroad -exit scripts/antenna_nets.tcl` with ANTENNA_DEF naming the
# routed DEF, and optionally ANTENNA_LIST for the list file (default: beside
# the DEF, as antenna_nets.txt). KIT_DIR must name the flow's kit folder, as
# in the Makefile. Exit status 0 means no violation, 1 means violations or an
# input that could not be read. A complete list ends with a line
# "total NETS nets PINS pins", so that a caller can tell the two apart.
#
# Each list line gives the net, the sink pin, the layer, the kind of ratio,
# the ratio, the limit, the excess in percent and the diffusion area (um2)
# that the net would need for the limit to reach the ratio, from the layer's
# PWL in the technology LEF. The diffusion figure leaves out the gate area
# that a diode also adds, so it errs high.

source flow/settings.tcl

proc fail {message} {
    puts "antenna_nets: $message"
    exit 1
}

if {![info exists ::env(ANTENNA_DEF)]} {
    fail "ANTENNA_DEF is not set"
}
set def_file $::env(ANTENNA_DEF)
if {[info exists ::env(ANTENNA_LIST)]} {
    set list_file $::env(ANTENNA_LIST)
} else {
    set list_file [file join [file dirname $def_file] antenna_nets.txt]
}
set report_file [file rootname $list_file].rpt
file mkdir [file dirname $list_file]
file delete -force $list_file $report_file

foreach file [concat [list $tech_lef $cell_lef] $macro_lefs [list $def_file]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Cell view without diode gates
# The kit's LEF gives the diode's pin a gate area as well as its diffusion.
# A diode has no gate, and counted as one it hides violations, so the cells
# are read from a run-time copy without gate areas in antenna cells.
set handle [open $cell_lef]
set cell_lines [split [read $handle] \n]
close $handle
set antenna_cell 0
set kept {}
set dropped 0
foreach line $cell_lines {
    if {[regexp {^MACRO\s} $line]} {
        set antenna_cell 0
    } elseif {[regexp {^\s*CLASS\s+CORE\s+ANTENNACELL} $line]} {
        set antenna_cell 1
    } elseif {$antenna_cell && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set diode_free_lef [file join [file dirname $list_file] antenna_cells.lef]
set handle [open $diode_free_lef w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "antenna_nets: $dropped gate areas of antenna cells left out of $diode_free_lef"

# Layout
if {[catch {
    read_lef $tech_lef
    read_lef $diode_free_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    fail "reading the layout failed: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$def_file holds no design"
}

# Without wires the checker would judge the global routes instead.
set wired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired == 0} {
    fail "$def_file has no routed signal net"
}

# Diffusion-dependent limits
# The PWL tables of each routing and cut layer, read from the technology
# LEF: {diffusion ratio ...} under the keys "LAYER Gate area" and
# "LAYER Side area".
set pwl_tables [dict create]
set layer ""
set handle [open $tech_lef]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
        continue
    }
    foreach {keyword kind} {ANTENNADIFFAREARATIO {Gate area} ANTENNADIFFSIDEAREARATIO {Side area}} {
        if {$layer ne "" && [regexp "^\\s*$keyword\\s+PWL\\s+(.*);" $line -> points]} {
            dict set pwl_tables "$layer $kind" [regexp -all -inline {[0-9.]+} $points]
        }
    }
}
close $handle

# Diffusion area at which the PWL gives a ratio, or -1 past its end
proc diffusion_for {table ratio} {
    set previous_area [lindex $table 0]
    set previous_ratio [lindex $table 1]
    foreach {area value} [lrange $table 2 end] {
        if {$ratio <= $value && $value > $previous_ratio} {
            return [expr {$previous_area + ($ratio - $previous_ratio) * ($area - $previous_area) / ($value - $previous_ratio)}]
        }
        set previous_area $area
        set previous_ratio $value
    }
    return -1
}

# Check
if {[catch {check_antennas -report_file $report_file} message]} {
    fail "check_antennas failed: $message"
}
if {![file readable $report_file]} {
    fail "check_antennas wrote no report"
}

# Report to list
# The report gives, under each net and sink pin, every layer's ratios with
# the limit on the line after each ratio.
set handle [open $report_file]
set lines [split [read $handle] \n]
close $handle
set entries {}
set nets [dict create]
set net ""
set pin ""
set layer ""
set ratio ""
foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
        set net [string map {\\ {}} $net]
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        set pin [string map {\\ {}} $pin]
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {area ratio:\s+([-0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([-0-9.]+)\s+\(([^)]+)\)\s+\(VIOLATED\)} $line -> limit kind]} {
        if {$net eq "" || $pin eq "" || $layer eq "" || $ratio eq ""} {
            fail "unparsed violation in $report_file: $line"
        }
        set excess [expr {100.0 * ($ratio - $limit) / $limit}]
        set needed -1
        if {[dict exists $pwl_tables "$layer $kind"]} {
            set table [dict get $pwl_tables "$layer $kind"]
            set have [diffusion_for $table $limit]
            set want [diffusion_for $table $ratio]
            if {$have >= 0 && $want >= 0} {
                set needed [expr {$want - $have}]
            }
        }
        lappend entries [format "%s %s %s {%s} %.2f %.2f %.1f %.3f" $net $pin $layer $kind $ratio $limit $excess $needed]
        dict set nets $net 1
    }
}

# The checker's own count must match what was parsed.
set log_count [llength [lsearch -all -regexp $lines {^Net:}]]
if {$log_count != [dict size $nets]} {
    fail "$log_count nets in $report_file, but [dict size $nets] with a parsed violation"
}

set handle [open $list_file w]
puts $handle "# net pin layer kind ratio limit excess_pct diffusion_um2"
foreach entry $entries {
    puts $handle $entry
    puts "antenna_nets: $entry"
}
puts $handle "total [dict size $nets] nets [llength $entries] pins"
close $handle
puts "antenna_nets: [dict size $nets] nets, [llength $entries] pins over the limit, list in $list_file"
exit [expr {[llength $entries] > 0}]
