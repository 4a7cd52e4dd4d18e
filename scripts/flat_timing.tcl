# INPUTS
foreach name {FLAT_PLATFORM FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SECTOR_NETLIST
              FLAT_SECTOR_SPEF FLAT_SDC FLAT_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat timing: FAIL, $name is not set"
        exit 1
    }
}
set platform $::env(FLAT_PLATFORM)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set sectors {u_sector0 u_sector1 u_sector2 u_sector3}
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set latency_limit 5.1
set skew_limit 0.6

# The SRAMs' fast view is characterized at -55 C and stands in for -40 C.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
    puts "flat timing: FAIL, no corner $corner (slow or fast)"
    exit 1
}
lassign [dict get $corner_views $corner] cell_view sram_view
set libs [concat $platform/lib/$cell_view.lib \
    [lmap sram $srams {file join $platform lib ${sram}_$sram_view.lib}]]
set missing {}
foreach file [concat $libs $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
        $::env(FLAT_SECTOR_NETLIST) $::env(FLAT_SECTOR_SPEF) $::env(FLAT_SDC)] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    puts "flat timing: FAIL, missing [join $missing {, }]"
    exit 1
}
file mkdir $reports

# DESIGN
# The sector is linked from its own netlist, so its registers and clock tree
# are timed with the top's. The timer keeps the hierarchy, so the top's
# parasitics meet the sectors' at their pins.
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(FLAT_SECTOR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design abe

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
foreach sector $sectors {
    read_spef -path $sector $::env(FLAT_SECTOR_SPEF)
}

# SLACK
# Paths between registers, across the sectors' edges too. Port paths are left
# to the top's own timing, whose port budgets count from the mean arrival at
# the top's registers alone.
set ::path_starts [all_registers -clock_pins]
set ::path_ends [all_registers]
proc worst_slack {delay} {
    with_output_to_variable text \
        "report_checks -path_delay $delay -from \$::path_starts -to \$::path_ends -digits 4"
    set slacks [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
        set value}]
    if {[llength $slacks] == 0} {
        puts "flat timing: FAIL, no slack in the $delay report: [string range [string trim $text] 0 300]"
        exit 1
    }
    tcl::mathfunc::min {*}$slacks
}
set setup [worst_slack max]
set hold [worst_slack min]
report_checks -path_delay max -group_path_count 20 -from $::path_starts -to $::path_ends -digits 3 \
    > $reports/setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -from $::path_starts -to $::path_ends -digits 3 \
    > $reports/hold_$corner.rpt

# SLACK BY CLASS
# The worst setup or recovery slack from each kind of start to each kind of
# end: the SRAMs' read data, the core reset's synchronizer, the top's other
# registers and the sectors' registers, into the claim banks' write-data
# registers (the forward loop), the sectors' other registers and the top's.
# Written at the slow corner, for the run records.
if {$corner eq "slow"} {
    set starts [dict create sram {} reset {} top {} sector {}]
    set ends [dict create claim_data {} sector {} top {}]
    foreach cell [get_cells -hierarchical *] {
        if {[string match RM_IHPSG13* [get_property $cell ref_name]]} {
            dict lappend starts sram $cell
        }
    }
    foreach cell [all_registers -cells] {
        if {[string match RM_IHPSG13* [get_property $cell ref_name]]} {
            continue
        }
        set name [get_full_name $cell]
        set in_sector [expr {[lsearch -exact $sectors [lindex [split $name /] 0]] >= 0}]
        if {[string match {u_core_reset.second_stage*} $name]} {
            dict lappend starts reset $cell
        } elseif {$in_sector} {
            dict lappend starts sector $cell
        } else {
            dict lappend starts top $cell
        }
        if {$in_sector && [regexp {u_claim_bank\.memory_data\[} $name]} {
            dict lappend ends claim_data $cell
        } elseif {$in_sector} {
            dict lappend ends sector $cell
        } else {
            dict lappend ends top $cell
        }
    }
    set channel [open $reports/classes_$corner.txt w]
    puts $channel [format "%-8s %-10s %9s  %s" from to slack_ns "worst path"]
    foreach from {sram reset top sector} {
        foreach to {claim_data sector top} {
            set a [dict get $starts $from]
            set b [dict get $ends $to]
            if {[llength $a] == 0 || [llength $b] == 0} {
                puts "flat timing: FAIL, class $from to $to has no registers"
                exit 1
            }
            set ::class_from $a
            set ::class_to $b
            with_output_to_variable text "report_checks -path_delay max -from \$::class_from -to \$::class_to -digits 4"
            # One path for each path group: the worst of them counts.
            set best {}
            foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
                if {[regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> slack]
                        && ($best eq {} || $slack < [lindex $best 0])} {
                    regexp {^\s*(\S+)} $path -> first
                    regexp {Endpoint: (\S+)} $path -> last
                    set best [list $slack $first $last]
                }
            }
            if {$best ne {}} {
                puts $channel [format "%-8s %-10s %9.4f  %s to %s" $from $to {*}$best]
            } else {
                puts $channel [format "%-8s %-10s %9s" $from $to "no path"]
            }
        }
    }
    close $channel
}

# CLOCK INSERTION AND SKEW
# Every rising-edge register of clk_core at both levels counts; SRAMs and
# clock gates are no sinks of the tree.
set latencies {}
set sector_registers 0
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "flat timing: FAIL, no clock arrival at [get_full_name $pin]"
        exit 1
    }
    lappend latencies [list $arrival [get_full_name $pin]]
    if {[lsearch -exact $sectors [lindex [split [get_full_name $pin] /] 0]] >= 0} {
        incr sector_registers
    }
}
set top_registers [expr {[llength $latencies] - $sector_registers}]
if {$sector_registers == 0 || $top_registers == 0} {
    puts "flat timing: FAIL, $top_registers top and $sector_registers sector registers on clk_core"
    exit 1
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
set channel [open $reports/clock_$corner.rpt w]
foreach item $latencies {
    puts $channel [format "%.4f %s" {*}$item]
}
close $channel

# SCAN CONTROLS
# Both modes hold scan_en and test_mode still, and the flow leaves scan_en's
# setup out, so no other run times a change of either. They change only in
# test, with every clock at the 50 ns shift period: from the 2.0 ns input
# budget, every path from them must meet setup at that period at the slow
# corner, and hold from an input delay of 0 at the fast corner. The reset
# bypass that test_mode selects counts too (recovery and removal).
set shift_period 50.0
if {[info exists ::env(FLAT_SHIFT_PERIOD)]} {
    set shift_period $::env(FLAT_SHIFT_PERIOD)
}
# As for every port budget, the delays count from the mean clock arrival at
# the registers, here those of both levels.
set ::control_ports [get_ports {scan_en test_mode}]
unset_case_analysis $::control_ports
set reference [at_mean_arrival clk_core]
set_input_delay -max 2.0 {*}$reference $::control_ports
set_input_delay -min 0.0 {*}$reference $::control_ports
set control_delay [expr {$corner eq "slow" ? "max" : "min"}]
with_output_to_variable text "report_checks -path_delay $control_delay -from \$::control_ports -digits 4"
set slacks [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    set value}]
if {[llength $slacks] == 0} {
    puts "flat timing: FAIL, no path from scan_en or test_mode: [string range [string trim $text] 0 300]"
    exit 1
}
set control_slack [tcl::mathfunc::min {*}$slacks]
if {$corner eq "slow"} {
    set control_slack [expr {$control_slack + $shift_period - $::env(CORE_PERIOD_NS)}]
}
report_checks -path_delay $control_delay -from $::control_ports -digits 3 > $reports/scan_controls_$corner.rpt

# SUMMARY
set checks [list \
    setup_slack_ns $setup [expr {$corner ne "slow" || $setup >= 0}] \
    hold_slack_ns $hold [expr {$corner ne "fast" || $hold >= 0}] \
    clock_latency_ns $latest [expr {$latest <= $latency_limit}] \
    clock_skew_ns $skew [expr {$skew <= $skew_limit}]]
lappend checks scan_control_slack_ns $control_slack [expr {$control_slack >= 0}]
set channel [open $reports/summary_$corner.txt w]
set failed 0
foreach {name value passed} $checks {
    set line [format "%-18s %9.4f %s" $name $value [expr {$passed ? "ok" : "FAIL"}]]
    puts $line
    puts $channel $line
    if {!$passed} {
        incr failed
    }
}
puts $channel "registers: $top_registers top, $sector_registers sector"
puts $channel "earliest: $earliest_pin"
puts $channel "latest: $latest_pin"
close $channel
if {$failed} {
    puts "flat timing: FAIL at $corner, $failed figures out of bounds"
    exit 1
}
puts "flat timing: ok at $corner"
