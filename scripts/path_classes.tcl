# Setup paths by class: start unit, end unit, worst slack and endpoint count
#
# A unit is the instance path of a register or port without its own name
# (u_channel0/u_spectrum/u_rotator), so every path between two units falls
# in one class. Each endpoint counts once, with its worst path.

proc path_unit {pin} {
    set name [get_full_name $pin]
    set parts [split $name /]
    if {[llength $parts] <= 2} {
        return "(top)"
    }
    return [join [lrange $parts 0 end-2] /]
}

proc report_path_classes {file {slack_max 0.0} {limit 100000}} {
    set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
        -slack_max $slack_max -sort_by_slack]
    set classes [dict create]
    foreach path $paths {
        set start [path_unit [get_property $path startpoint]]
        set end [path_unit [get_property $path endpoint]]
        set slack [get_property $path slack]
        set key [list $start $end]
        if {[dict exists $classes $key]} {
            lassign [dict get $classes $key] worst count
            dict set classes $key [list [expr {min($worst, $slack)}] [incr count]]
        } else {
            dict set classes $key [list $slack 1]
        }
    }
    set rows [lsort -real -index 2 [lmap {key value} $classes { list {*}$key {*}$value }]]
    set handle [open $file w]
    puts $handle [format "%d endpoints with setup slack below %.3f ns in %d classes" \
        [llength $paths] $slack_max [llength $rows]]
    puts $handle [format "%-9s %9s  %-48s %s" slack endpoints "start unit" "end unit"]
    foreach row $rows {
        lassign $row start end worst count
        puts $handle [format "%9.3f %9d  %-48s %s" $worst $count $start $end]
    }
    close $handle
}
