# TIMING VIEW
# One corner a session: with several corners loaded, every view would get the
# slow corner's clock-to-output. The SDC is read with SECTOR_VIEW set, which
# leaves out the port drivers, so that no arc counts a driver twice.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::env(SECTOR_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(SECTOR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)

# ABSTRACT
# Shapes grow by one spacing at most, so that a Metal5 strap's outline stays
# clear of the reserved tracks on either side; the obstructions over those
# tracks go into the abstract as they are.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_factor 0 $::env(VIEW_LEF)
}
