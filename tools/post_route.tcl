# POST-ROUTE REPAIR
# Clock trunks that detour round the SRAM rows come out later than the tree
# builder foretold, so the routed trees are evened out first on extracted
# wires. Then detailed routing's longer nets are repaired. One extraction
# does not show the slow corner's extra load, so repair keeps 0.5 ns of setup
# and a quarter of each capacitance limit in hand.
set extraction [list -ext_model_file $::env(RCX_RULES) -exact]
repair_clock_tree -max_skew 0.25 -extract_args $extraction
repair_routed_timing -setup_margin 0.5 -hold_margin 0.05 -extract_args $extraction \
  -design_args [list -cap_margin 25 -slew_margin 10]
