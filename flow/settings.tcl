# Flow settings by stage, sourced by synthesis and every layout stage

set design_name jse
set kit_dir $::env(KIT_DIR)
set pdk_dir $::env(PDK_ROOT)/sky130A
set tech_lef $pdk_dir/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit_dir/sky130_fd_sc_hd.lef
set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_lefs [lmap master $macro_masters { string cat $kit_dir/$master.lef }]
set slow_libs [list $kit_dir/sky130_fd_sc_hd__ss_100C_1v60.lib]
set typical_libs [list $kit_dir/sky130_fd_sc_hd__tt_025C_1v80.lib]
set fast_libs [list $kit_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set macro_libs [lmap master $macro_masters { string cat $kit_dir/${master}_TT_1p8V_25C.lib }]
set sdc_file constraints/jse.sdc
# The layout is built with the core clock at 8 ns, so that one database
# signs off at 125 MHz (level jse-fast) and at 100 MHz (level jse). The SDC
# reads this in every stage, synthesis included.
set ::CORE_PERIOD_NS 8.0

# Cells kept out of synthesis and repair
# The approved list already lacks the barred families. These are kept out
# for other reasons: power-gating and probe cells, and delay cells, which
# only hold repair may use.
set dont_use_cells {
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate4sd*
    sky130_fd_sc_hd__dlymetal6s*
}
# Hold repair takes no dlygate4sd3_1: it delays 1.36 ns at ss for 0.45 ns at
# ff, more than a host input at 8 ns can carry (in_data_q[31] missed setup
# by 64 ps behind one).
set hold_cells {sky130_fd_sc_hd__clkdlybuf4s50_1}

# Synthesis
set synth_threads 8
set synth_effort medium

# Floorplan
# The die is a box of die_width by die_height, with a notch of notch_width by
# notch_height cut from its lower-left corner for the PHY. The sizes come
# from the macro packing, as the Charmeuse-JSE floorplan derives them in its
# section Outline.
set die_width 2790.0
set die_height 2672.0
set notch_width 1200.0
set notch_height 1440.0
set site_name unithd
set core_margin 2.72
set row_height 2.72
set site_width 0.46
set signal_layers met1-met4
set signal_rc_layer met2
set clock_rc_layer met3
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
# Every cell must lie within 15 um of a tap along both its wells.
set tap_distance 13
set start_utilization 0.55
set utilization_tolerance 0.05
# A scan flop is about 6.3 um2 larger than its plain twin (dfxtp_1 to
# sdfxtp_1, dfrtp_1 to sdfrtp_1).
set scan_flop_growth 6.3
# Macro area with the channels that belong to it (half the gap on each side
# between macros, the whole channel at a die edge), as the floorplan check
# measures it on the packing of flow/macros.tcl.
set macro_blocked_area 4.184e6

# Macros
set macro_edge_channel 40.0
set macro_gap 60.0
set macro_halo 5.0
# Spacing of the second row, and the logic band between the lower arm's two
# macro columns
set macro_row_spread 150.0
set macro_arm_band 150.0
# Open strip along each macro face inside a channel, for the registers at
# the macro's pins
set macro_pin_strip 10.0
# Least width of the rows along each notch edge for a front end and its FIFO
set front_end_strip 150.0

# Pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
set pin_pitch 9.2
set pin_length 2.0
# The router takes the notch as an obstruction, so pins on the notch's edges
# stand this far inside the die, more than met3's spacing.
set notch_pin_inset 0.5
set pin_width_vertical 0.28
set pin_width_horizontal 0.3
# Chains 0 and 1 end on the outer edges beside the notch: the first of their
# pins stands this far from the notch's outer corner, clear of the PHY's
# outline and of the receive pins' wiring.
set scan_pin_offset 30.0

# Power grid
# Straps repeat at the chip grid's pitch, power and ground in each period.
set strap_pitch 180.0
set rail_width 0.48
set met4_strap_width 3.1
set met4_strap_offset 45.0
set met5_strap_width 10.0
set met5_strap_offset 45.0
set supply_pin_depth 10.0

# Placement
set place_density 0.62

# Repair
# Slew and load estimates before extraction ran up to 30% under the
# extracted values at ss, so repair keeps that much in hand.
set repair_slew_margin 30
set repair_cap_margin 20
set place_threads 8

# Scan
set scan_chain_count 16
set scan_band_height 100.0
set scan_input_buffer sky130_fd_sc_hd__buf_4

# Derivative
# A derivative's own settings file, named by JSE_SETTINGS, is read last and
# sets only what differs from the block's.
if {[info exists ::env(JSE_SETTINGS)] && $::env(JSE_SETTINGS) ne ""} {
    source $::env(JSE_SETTINGS)
}
