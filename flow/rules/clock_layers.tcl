# CLOCK LAYERS
# Clock nets above the leaf buffers route on Metal4 and Metal5 only. The
# global router takes the layer range for all such nets. The trunk nets that
# exist already are listed in ::clock_trunks for CLOCK_TRUNK_HOOK, where the
# router holds them to the range in detailed routing too.
set_routing_layers -clock Metal4-Metal5

set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[[$inst getMaster] isBlock] || [dict exists $sinks $pin_name]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    lappend trunks [$net getName]
  }
}
set ::clock_trunks $trunks
if {[info exists ::env(CLOCK_TRUNK_HOOK)]} {
  source $::env(CLOCK_TRUNK_HOOK)
}
puts "clock layers: [llength $trunks] trunk nets on Metal4-Metal5"
