# MODE CONSTRAINTS FOR HAND-OFF
# The level's SDC is read in one mode on the routed design, and written out
# with every port budget resolved against this layout's clock arrival, so
# that the hand-off SDC needs no helper of the sign-off command.
read_db $::env(MODE_DB)
foreach lib $::env(MODE_LIBS) {
  read_liberty $lib
}
read_spef $::env(MODE_SPEF)
set ::env(SIGNOFF_MODE) $::env(MODE_NAME)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_OUTPUT)
