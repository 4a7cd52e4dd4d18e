# POST-ROUTE REPAIR
# Detailed routing lengthens some nets past their global routes. Repair on
# wires extracted exactly with the kit's rules. One extraction does not show
# the slow corner's extra load, so repair keeps 0.5 ns of setup and a quarter
# of each capacitance limit in hand.
repair_routed_timing -setup_margin 0.5 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] \
  -design_args [list -cap_margin 25 -slew_margin 10]
