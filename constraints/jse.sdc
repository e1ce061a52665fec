# Charmeuse-JSE constraints, modes func and shift (SIGNOFF_MODE), any core period

set in_signoff 1
if {[info exists ::env(SIGNOFF_MODE)]} {
    set jse_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set jse_mode $::SIGNOFF_MODE
} else {
    set jse_mode func
    set in_signoff 0
}
if {$jse_mode ni {func shift}} {
    error "jse.sdc: unknown mode $jse_mode"
}

# Clocks
# A level may set the functional core period as the mode variable
# CORE_PERIOD_NS (8.0 for the speed grade). Every other figure follows it.
if {$jse_mode eq "func"} {
    set core_period 10.0
    if {[info exists ::env(CORE_PERIOD_NS)]} {
        set core_period $::env(CORE_PERIOD_NS)
    } elseif {[info exists ::CORE_PERIOD_NS]} {
        set core_period $::CORE_PERIOD_NS
    }
    if {![string is double -strict $core_period] || $core_period <= 0} {
        error "jse.sdc: core period $core_period is no positive number"
    }
    set rx_period 13.468
} else {
    set core_period 40.0
    set rx_period 40.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name rx0_clk -period $rx_period [get_ports rx0_clk]
create_clock -name rx1_clk -period $rx_period [get_ports rx1_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode
if {$jse_mode eq "func"} {
    # scan_mode is a static strap, 0 in functional operation.
    set_case_analysis 0 [get_ports scan_mode]
    if {$in_signoff} {
        # scan_en is held at 0 in functional operation.
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # The layout flow leaves scan_en free, so that the shift paths get hold
        # checks and repair at the functional corners. Its setup paths are no
        # functional paths: it is 0 in functional operation and 1 for the whole
        # of shift, and there is no capture mode.
        set_false_path -setup -from [get_ports scan_en]
    }
} else {
    # The tester holds scan_mode at 1 for the whole test.
    set_case_analysis 1 [get_ports scan_mode]
    # Every chain shifts on every edge in this mode.
    set_case_analysis 1 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Slew
set_max_transition 1.0 [current_design]
# Every clock tree pin is held to 250 ps at every corner. The limit binds
# at ss, where slews run about 1.6 times those at typical (Charmeuse-JSE
# clocks and resets, section "Clock tree").
set_max_transition -clock_path 0.250 [all_clocks]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl

set rx0_inputs [get_ports {rx0_valid rx0_hd rx0_video0[*] rx0_video1[*] rx0_phase0[*] rx0_phase1[*]}]
set rx1_inputs [get_ports {rx1_valid rx1_hd rx1_video0[*] rx1_video1[*] rx1_phase0[*] rx1_phase1[*]}]
set host_inputs [get_ports {host_in_valid host_in_data[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*]}]
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

if {$jse_mode eq "func"} {
    set rx_input_max 4.7
    set host_max 5.0
} else {
    set rx_input_max [expr {0.5 * $rx_period}]
    set host_max [expr {0.5 * $core_period}]
}

# Receive channel 0
set outside [at_mean_arrival rx0_clk]
set_input_delay {*}$outside -max $rx_input_max $rx0_inputs
set_input_delay {*}$outside -min 0.0 $rx0_inputs
set_input_delay {*}$outside -max [expr {0.5 * $rx_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max [expr {0.5 * $rx_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0]}]

# Receive channel 1
set outside [at_mean_arrival rx1_clk]
set_input_delay {*}$outside -max $rx_input_max $rx1_inputs
set_input_delay {*}$outside -min 0.0 $rx1_inputs
set_input_delay {*}$outside -max [expr {0.5 * $rx_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max [expr {0.5 * $rx_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[1]}]

# Host streams and core scan ports
# Once the tree stands, the 5% derates on its depth take about a tenth of
# the insertion delay (0.6 ns at 8 ns) from every port path, since the
# budgets count from the mean arrival. Until then the layout flow times with
# ideal clocks, so it adds that much to the host budgets; sign-off and the
# stages after the tree use the budgets alone.
set tree_allowance 0.0
if {!$in_signoff && $jse_mode eq "func" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set tree_allowance 0.6
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$host_max + $tree_allowance}] $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max [expr {$host_max + $tree_allowance}] $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# Clock domain crossings
# The receive clocks are asynchronous to clk. Every crossing goes through the
# receive FIFO's Gray pointers or a two-stage synchronizer, so only the skew
# between bits counts: each direction is bounded by the faster clock's period
# with the tree's latency left out, and has no hold check.
set crossing_bound [expr {min($core_period, $rx_period)}]
foreach rx_clock {rx0_clk rx1_clk} {
    # Synchronized crossing, bounded by the faster period (see above).
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $rx_clock] -to [get_clocks clk]
    # Synchronized crossing, no hold relation between asynchronous clocks.
    set_false_path -hold -from [get_clocks $rx_clock] -to [get_clocks clk]
    # Synchronized crossing, bounded by the faster period (see above).
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks $rx_clock]
    # Synchronized crossing, no hold relation between asynchronous clocks.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks $rx_clock]
}

# Asynchronous resets
# Each reset is asserted asynchronously and released through a reset
# synchronizer, so it has no clock of its own. Its assertion is bounded by the
# fastest clock that it reaches (clk) and it has no hold check.
set reset_inputs [get_ports {rst_n rx0_rst_n rx1_rst_n}]
# Asynchronous reset input, bounded by the clk period (see above).
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Asynchronous reset input, no hold relation to any clock.
set_false_path -hold -from $reset_inputs
