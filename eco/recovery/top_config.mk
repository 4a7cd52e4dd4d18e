include $(PROJECT_ROOT)/flow/top/config.mk

# CLOCK TREE
# As at the sector, leaf clusters may span 300 um, so that leaves fill up to
# the fanout limit of 8.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 300 -apply_ndr none

# SECTOR ANTENNAS
# The sector's abstract states the gate and diffusion areas and the partial
# metal areas of every pin, so the router's antenna check judges the nets
# that cross a sector's edge as they are, and repair puts diodes only where
# a net needs one. The diodes beside every sector pin are no longer placed.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/eco/recovery/hooks/top_pre_global_route.tcl
