set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# The functional period of clk_core is the configuration's: the flow and each
# sign-off mode give it in CORE_PERIOD_NS, 6.666 ns for the 150 MHz grade and
# 7.142 ns for the specification's 140 MHz, each the longest that its limits
# allow. The crossings' bounds below follow it. Without it the constraints
# stop rather than guess.
if {![info exists ::env(CORE_PERIOD_NS)]} {
    error "abe.sdc: CORE_PERIOD_NS is not set"
}
set core_period $::env(CORE_PERIOD_NS)
set cfg_period 40.0
if {$timing_mode eq "shift"} {
    set core_period 50.0
    set cfg_period 50.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.215 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODES
if {$timing_mode eq "shift"} {
    # Shift mode holds the scan enable high.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode holds the test mode high.
    set_case_analysis 1 [get_ports test_mode]
} elseif {$timing_mode eq "func"} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds the test mode low.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The flow takes both modes' paths in one session. It leaves scan_en free,
    # so that shift paths are repaired for hold too, and holds only the reset
    # bypass off. scan_en changes only in test, with every clock at the 50 ns
    # shift period, so its setup at the functional period is no path of
    # either mode and is not repaired. Flat timing checks its arrival at
    # every pin of both levels against the shift period.
    set_case_analysis 0 [get_ports test_mode]
    set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
# A timing view of the block is written without drivers, so that no arc of
# the view counts a driver that the level above times again.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# WEST BUSES
set west_inputs [get_ports {hit_* trk_*}]
set_input_delay {*}$core_outside -max 2.5 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs

# EAST BUS
set east_outputs [get_ports res_*]
set_output_delay {*}$core_outside -max 3.2 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_outside -max 16.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 16.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# SCAN
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 2.0 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 2.0 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[8]}]
if {$timing_mode eq "flow"} {
    set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}

# RESETS
# Both resets assert asynchronously and are released through a synchronizer in
# each clock, so their ports are bounded rather than timed against a clock. In
# shift the bypass carries them to every register, hence the wider bound.
set reset_bound 5.0
if {$timing_mode eq "shift"} {
    set reset_bound 20.0
}
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# REGISTER PORT CROSSINGS
# The request level crosses to clk_core through a two-flop synchronizer while
# address, write enable and data are held, and the acknowledge level and read
# data come back the same way. One clk_core period bounds every such path so
# that held data settles before the synchronized level that qualifies it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold has no meaning across the asynchronous boundary.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
