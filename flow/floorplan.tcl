# Floorplan: the L-shaped die, rows and tracks

source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design_name
read_sdc $sdc_file

# Outline
# The die is drawn as a polygon, so that the notch is outside the die and
# rows, straps and pins follow the L. The core keeps about a row's margin
# inside every edge, the notch's included, on the site and row grid, so that
# no rail is cut by the die edge.
set width $die_width
set height $die_height
set die [list $notch_width 0 $width 0 $width $height 0 $height 0 $notch_height $notch_width $notch_height]
set x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set x1 [expr {$x0 + floor(($width - $core_margin - $x0) / $site_width) * $site_width}]
set y1 [expr {$y0 + floor(($height - $core_margin - $y0) / $row_height) * $row_height}]
set notch_x [expr {$x0 + ceil(($notch_width + $core_margin - $x0) / $site_width) * $site_width}]
set notch_y [expr {$y0 + ceil(($notch_height + $core_margin - $y0) / $row_height) * $row_height}]
set core [lmap value [list $notch_x $y0 $x1 $y0 $x1 $y1 $x0 $y1 $x0 $notch_y $notch_x $notch_y] {
    expr {round($value * 1000) / 1000.0}
}]
initialize_floorplan -die_area $die -core_area $core -site $site_name

# Tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

set_routing_layers -signal $signal_layers

# Notch keep-out
# Global routing cells straddle the notch's edges, so the notch also gets an
# obstruction on every routing layer, to keep the router out of it whatever
# it makes of the polygon.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set notch_x_dbu [expr {round($notch_width * $dbu)}]
set notch_y_dbu [expr {round($notch_height * $dbu)}]
foreach layer {li1 met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $notch_x_dbu $notch_y_dbu
}

# Size check
# Report the L area that the netlist asks for at the planned utilization, as
# the floorplan document derives it, against the outline set.
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {^sky130_fd_sc_hd__e?df} [$master getName]]} {
        incr flop_count
    }
}
set scan_area [expr {$flop_count * $scan_flop_growth}]
set free_needed [expr {($cell_area + $scan_area) / $start_utilization}]
set l_needed [expr {$macro_blocked_area + $free_needed}]
set l_area [expr {$width * $height - $notch_width * $notch_height}]
puts [format "floorplan: cells %.0f um2, %d flops, scan growth %.0f um2" $cell_area $flop_count $scan_area]
puts [format "floorplan: free core needed %.0f um2, L needed %.0f um2, L set %.0f um2 (%.0f x %.0f less %.0f x %.0f)" \
    $free_needed $l_needed $l_area $width $height $notch_width $notch_height]

save_stage floorplan
