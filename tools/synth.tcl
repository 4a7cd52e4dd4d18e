lassign $argv top out sdc
set rtl [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

# LIBRARIES
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# CELL CHOICE
# The platform's list, less the test-enable gate that the clock-gate wrapper uses.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and stored polarity, so that the routed netlist still pairs with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HARDENED BLOCKS
# A level that instantiates a hardened block reads its timing view.
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  foreach lib $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
  }
}

# SOURCES
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top -unit_per_file {*}$boxes {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

synthesize
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist $out/$top.v
