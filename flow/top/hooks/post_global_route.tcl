# ANTENNAS
# Diodes go in while the routes are still global, with 30% margin below the
# ratios, so that the detailed router has little left to mend.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
