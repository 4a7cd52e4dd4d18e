# ROWS AROUND MACROS
# Rows are cut back to the macros' placement halo. Fill would otherwise reach
# up to an SRAM's edge, and a row whose n-well lies on that side then leaves
# less p-well than the kit's 1.8 um (NW.b1) to the SRAM's own n-well.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
