# LAYER PARASITICS
# The platform's fitted values, with sign-off's corner spread on capacitance
# (12% more at the slow corner, 12% less at the fast one) and the kit's own
# via resistances (20 ohm for Via1 to Via4), which the platform's script sets
# ten times lower. Estimates and the flow's extraction then read like
# sign-off's.
set corner_scale {slow 1.12 fast 0.88}
set via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

source $::env(PLATFORM_DIR)/setRC.tcl
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $channel]
close $channel

foreach corner $::env(CORNERS) {
  set scale [expr {[dict exists $corner_scale $corner] ? [dict get $corner_scale $corner] : 1.0}]
  foreach {- layer resistance capacitance} [regexp -all -inline \
      {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {- kind resistance capacitance} [regexp -all -inline \
      {set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
    set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  dict for {via ohms} $via_ohms {
    set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
  }
}
dict for {via ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
