# MODE
# Sign-off names the mode; the flow times both modes' paths at the functional clock.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
# The functional period of clk_core is the configuration's: the flow and each
# sign-off mode give it in CORE_PERIOD_NS, 6.666 ns for the 150 MHz grade and
# 7.142 ns for the specification's 140 MHz, each the longest that its limits
# allow. Without it the constraints stop rather than guess.
if {![info exists ::env(CORE_PERIOD_NS)]} {
  error "abe_sector.sdc: CORE_PERIOD_NS is not set"
}
set period $::env(CORE_PERIOD_NS)
if {$mode eq "shift"} {
  set period 50.0
}

# CLOCKS
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {$mode eq "func"} {
  # Functional mode holds the scan controls low.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode holds the test mode low.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode holds the scan enable high.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode holds the test mode high.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The flow takes both modes' paths in one session. It leaves scan_en free,
  # so that shift paths get hold repair, and holds the test mode low, as the
  # functional mode does. scan_en changes only in test, with every clock at
  # the 50 ns shift period, so its setup at the functional period is no path
  # of either mode and is not repaired. Flat timing checks its arrival
  # against the shift period.
  set_case_analysis 0 [get_ports test_mode]
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set inputs [all_inputs -no_clocks]
if {![info exists ::env(SECTOR_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# BOUNDARY BUSES
# The top registers every bus on its side of the edge, so each way gets 2.0 ns
# of the period for the top's register and the wire across the spine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 2.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 2.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# CORE RESET
# The top's path from its reset synchronizer to the four sectors' pins crosses
# the die, and at 150 MHz it read 0.30 ns short against the sector's view of
# release 1.2. The sector's own reset tree is therefore held 0.5 ns under the
# bus budget, and the top gets that much more of the period.
set_input_delay {*}$outside -max 2.5 [get_ports rst_core_n]
