# TRUNK LAYERS
# The router's own net rule holds the trunk nets that the flow's rule script
# found (::clock_trunks) to Metal4 and Metal5 in detailed routing too, away
# from the ways into pins.
if {[llength $::clock_trunks] > 0} {
  set_net_routing -layers Metal4-Metal5 [get_nets $::clock_trunks]
}
