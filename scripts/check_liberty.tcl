# Port timing of the routed block (LIBERTY_SIDE flat) or of its timing model
# in a wrapper (LIBERTY_SIDE model), one corner, under the same constraints

foreach lib $::env(LIBERTY_LIBS) {
    read_liberty $lib
}
if {$::env(LIBERTY_SIDE) eq "model"} {
    read_liberty $::env(LIBERTY_MODEL)
}
read_verilog $::env(LIBERTY_NETLIST)
link_design $::env(LIBERTY_TOP)
if {$::env(LIBERTY_SIDE) eq "flat"} {
    read_spef $::env(LIBERTY_SPEF)
}

# The model's setup and hold checks hold the block's derated paths, but its
# clock-to-output arcs are nominal delays. The model therefore takes the
# SDC's derates like any other cell, as it must in the chip's timing too.
read_sdc $::env(LIBERTY_SDC)

proc slack {port key} {
    set value [get_property $port $key]
    if {$value eq "INF" || $value eq "-INF"} {
        return -
    }
    format %.6f $value
}

# Slack at each port, worst path a data edge
foreach {direction patterns} [list input $::env(LIBERTY_INPUTS) output $::env(LIBERTY_OUTPUTS)] {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay min_max]
        } else {
            set paths [find_timing_paths -to $port -path_delay min_max]
        }
        if {[llength $paths] == 0} {
            puts "port_timing $direction $name none"
            continue
        }
        puts "port_timing $direction $name [slack $port slack_max_rise] [slack $port slack_max_fall]\
            [slack $port slack_min_rise] [slack $port slack_min_fall]"
    }
}
puts "port_timing end"
