# Back-end settings by stage, sourced by the stages from the clock tree on,
# after flow/settings.tcl

set backend_threads 4

# Corners
# Setup is repaired at the slow corner and hold at the fast one, with both
# loaded in one session. Each sign-off corner is extracted with the kit's
# *.calibre RC rules, slow with max RC and fast with min RC.
set repair_corners {ss_100C_1v60 ff_n40C_1v95}
set signoff_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set corner_libs [dict create \
    ss_100C_1v60 $slow_libs \
    tt_025C_1v80 $typical_libs \
    ff_n40C_1v95 $fast_libs]
set rc_rules_dir $pdk_dir/libs.tech/openlane
set corner_rc_rules [dict create \
    ss_100C_1v60 $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $rc_rules_dir/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $rc_rules_dir/rules.openrcx.sky130A.min.calibre]
# Wire estimates from the clock tree on follow the slow corner's rules,
# where the layout tool can take them. The layer values that placement uses
# read far less capacitance on long nets than extraction, and a routed
# layout repaired on them missed by 1.2 ns.
set estimate_corner ss_100C_1v60

# Clock tree
# Register clock pins aim at 150 ps at the slow corner, the sign-off
# clock-pin slew at typical, so that typical keeps a margin. The trunks
# follow the SDC's clock-path limit.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# The root buffer's input is the one tree pin that the port's driver and
# load in the SDC set, and behind a clkbuf_16 it reached 150.2 ps at
# typical. A clkbuf_8 has half the input capacitance.
set clock_root_buffer sky130_fd_sc_hd__clkbuf_8
set clock_max_slew 0.150
# The builder's estimate of a tree net's slew ran up to 22% under the
# extracted one (a clkbuf_16 driving 850 um of wire in a T), so the nets
# above the leaves aim at 195 ps, which leaves the 240 ps that the tree is
# built to against the SDC's 250 ps.
set clock_trunk_slew 0.195
# Receive clocks, whose root buffers the builder places
set receive_clock_ports {rx0_clk rx1_clk}
set clock_max_skew 0.200
set clock_layers met3-met4
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
# A gate whose registers span more than this (um, half-perimeter) is
# copied, one copy for each part of them, each part holding at least the
# least count of registers; parts are cut at a gap between registers wider
# than clock_gate_gap (um), else at the median. Channel 1's ring RAM write
# launch gate clocks 36 registers at the SRAM's data pins and 8 at its
# address pins, 660 um away.
set clock_gate_span 500.0
set clock_gate_least 8
set clock_gate_gap 100.0
# Trunk of the core clock
# Each region is fed through taps of clkbuf_16, one for every part of it
# no wider than the tap span (um); a region whose sinks clock fewer
# registers than the least (a gate counting the registers below it) joins
# the nearest tap, and a gate over clock_gate_tap_sinks registers is
# a tap of its own. Trunk buffers stand at most the spacing (um) apart.
# Each trunk stage costs about 0.37 ns at ss whatever its load, so fewer
# and longer stages make a shallower tree: at 650 um the mean register
# arrival at the tree stage was 5.36 ns against 5.54 at 450 um, and the
# trunk's pins reached 220.1 ps at most on the extracted wires of the final
# layout. Taps 500 um wide made the tree 0.12 ns deeper
# than at 700, through the corridor's heavier load. A branch starts with a
# clkbuf_8, which loads the corridor half as much as a clkbuf_16.
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_8
set clock_trunk_spacing 650.0
set clock_tap_span 700.0
set clock_tap_least 200
set clock_gate_tap_sinks 400
# Early taps get delay buffers until their mean register arrival is within
# the tolerance (ns) of the latest tap's. A clkbuf_4 in front of a tap
# delays about 0.22 ns at ss, and the trim sizes move that by about 30 ps.
set clock_pad_buffer sky130_fd_sc_hd__clkbuf_4
set clock_pad_estimate 0.22
set clock_pad_trims {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_pad_rounds 30
set clock_region_tolerance 0.04
# Trunk nets keep a free track on each side on met3 and met4.
set clock_ndr_name clock_trunk
set clock_ndr_spacing {met3:met4 *2}
# An SRAM clock pin within this reach of a leaf buffer of the free tree
# joins that leaf; a farther one gets a buffer of its own, strong enough
# for up to a millimetre of wire.
set macro_clock_reach 100.0
set macro_clock_buffer sky130_fd_sc_hd__clkbuf_16
# Beyond this reach the buffer's wire ends on a second buffer beside the
# SRAM, not on the SRAM's clock pin.
set macro_clock_repeat 200.0
# scan_en reaches every scan flop and clock gate, about 21,000 pins, and
# must do so through a buffer tree with no net above this fanout.
set scan_enable_max_fanout 64

# Timing repair
# Setup is repaired to a margin above release 2.1's floor of +0.141 ns at
# 8 ns at ss, which sign-off judges on its own extraction.
set setup_margin 0.15
set hold_margin 0.10
set diode_cell sky130_fd_sc_hd__diode_2
set tie_cell sky130_fd_sc_hd__conb_1

# Global route
# Capacity kept back on each layer for the detailed router. On the first
# placements any share kept back left edges over capacity at the mouth of
# channel 1's 256x32 column (0.15 on met1 alone left 5), while the
# detailed router closed there with 0.45, 0.35, 0.15 and 0.15, so none is
# kept until the placement leaves room.
set layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
# Experiments at global route give their own in LAYER_ADJUSTMENTS.
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
    set layer_adjustments $::env(LAYER_ADJUSTMENTS)
}
set antenna_ratio_margin 60

# Detailed route
set route_end_iteration 64

# ECO
# Repair on extracted wires keeps a small margin for the difference between
# this extraction and sign-off's. Case analysis holds scan_mode at 0 in the
# flow's constraints, and the ECO lifts it for the slew repair.
set eco_slew_margin 10
# Clock pins slower than this (ns) at ss on the extracted wires get a
# stronger driver
set eco_clock_slew_aim 0.230
set eco_cap_margin 10
set eco_case_ports {scan_mode 0}
# OpenROAD checks the antennas. A violating sink pin gets diodes for the
# diffusion area that the check asks for plus this share, up to the limit a
# pin, and rounds repeat while rerouted nets still break a rule.
set antenna_checker openroad
if {[info exists ::env(OPENROAD_EXE)]} {
    set antenna_checker $::env(OPENROAD_EXE)
}
set eco_diode_margin 0.25
# A csb0 pin driven over 415 um of met4 needed about 30 diodes; with 10 a
# round it was still over the limit after three rounds.
set eco_diode_limit 30
set eco_antenna_rounds 3

# Fill
set filler_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# Loading with both repair corners
# The stages from the clock tree on time setup and hold together, so each
# repair corner gets its own libraries, the SRAMs' typical view in both.
proc load_stage_corners {stage} {
    define_corners {*}$::repair_corners
    foreach corner $::repair_corners {
        foreach lib [concat [dict get $::corner_libs $corner] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::build_dir/$stage/$::design_name.odb
    read_sdc $::sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_dont_use $::dont_use_cells
    hook_wire_estimates
    hook_repair_settings
}

# Supply connections
# Fill and every cell added since the grid was built join the rails, the
# SRAMs' own supply pins included.
proc connect_supplies {} {
    add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
    add_global_connection -net VPWR -pin_pattern {^VPB$}
    add_global_connection -net VPWR -pin_pattern {^vccd1$}
    add_global_connection -net VGND -pin_pattern {^VGND$} -ground
    add_global_connection -net VGND -pin_pattern {^VNB$}
    add_global_connection -net VGND -pin_pattern {^vssd1$}
    global_connect
}

# Layout tool hooks
# Steps and options that the layout tool offers beyond OpenROAD's commands
# stand in tools/layout_hooks.tcl (or the file that LAYOUT_HOOKS names),
# which redefines the procedures below. Without it the stages run
# OpenROAD's commands alone: the tree has no skew bound, wire estimates
# come from layer values, repairs keep their defaults, nothing is
# repaired on extracted wires after detailed routing, and the timing
# models take the timer's own delay calculation.
proc hook_tree_options {} {
    return {}
}
proc hook_wire_estimates {} {
    set_wire_rc -signal -layer $::signal_rc_layer
    set_wire_rc -clock -layer $::clock_rc_layer
}
proc hook_repair_settings {} {}
proc hook_after_detailed_route {reports} {}
proc hook_final_checks {reports} {}
proc hook_model_timing {} {}

set hooks_file tools/layout_hooks.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    set hooks_file $::env(LAYOUT_HOOKS)
}
if {[file exists $hooks_file]} {
    source $hooks_file
} else {
    puts "settings_backend: no $hooks_file, OpenROAD commands alone"
}
