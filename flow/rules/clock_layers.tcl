# CLOCK LAYERS
# Clock nets above the leaf buffers route on Metal4 and Metal5 only. The
# global router takes the layer range for all such nets. The trunk nets that
# exist already are listed in ::clock_trunks for CLOCK_TRUNK_HOOK, where the
# router holds them to the range in detailed routing too.
set_routing_layers -clock Metal4-Metal5

# TRUNK NETS
# A trunk net has a sink other than a register or macro clock pin, as the rule
# report counts it: a buffer, a clock gate or a partition's clock pin
# (PARTITION_MASTERS). A leaf net that also feeds a clock gate is a trunk too.
set partitions {}
if {[info exists ::env(PARTITION_MASTERS)]} {
  set partitions $::env(PARTITION_MASTERS)
}
proc register_clock_pin {master_name pin_name} {
  if {![info exists ::register_clock_pins($master_name)]} {
    set pins {}
    set cells [get_lib_cells -quiet */$master_name]
    if {[llength $cells] > 0} {
      foreach port [get_lib_pins -quiet -of_objects [lindex $cells 0]] {
        if {[get_property $port is_register_clock]} {
          lappend pins [get_property $port name]
        }
      }
    }
    set ::register_clock_pins($master_name) $pins
  }
  expr {$pin_name in $::register_clock_pins($master_name)}
}

set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $partitions || ![register_clock_pin [$master getName] [[$iterm getMTerm] getName]]} {
      set trunk 1
      break
    }
  }
  if {$trunk} {
    lappend trunks [$net getName]
  }
}
set ::clock_trunks $trunks
if {[info exists ::env(CLOCK_TRUNK_HOOK)]} {
  source $::env(CLOCK_TRUNK_HOOK)
}
puts "clock layers: [llength $trunks] trunk nets on Metal4-Metal5"
