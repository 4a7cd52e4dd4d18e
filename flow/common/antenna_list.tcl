# ANTENNA LIST
# The router's own antenna check leaves out the metal that a hardened
# block's abstract states inside its pins, which sign-off's check counts. This
# session runs the open tool's check on the routed DEF and lists each pin
# that breaks a rule, one "net pin" pair a line.
foreach lef $::env(ANTENNA_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set report $::env(ANTENNA_LIST).rpt
check_antennas -report_file $report

set channel [open $report]
set text [read $channel]
close $channel
set pins {}
set net ""
set pin ""
foreach line [split $text "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match "*(VIOLATED)*" $line]} {
    if {$net eq "" || $pin eq ""} {
      error "antenna list: a violation outside a net and pin in $report"
    }
    if {[lsearch -exact $pins [list $net $pin]] < 0} {
      lappend pins [list $net $pin]
    }
  }
}
set channel [open $::env(ANTENNA_LIST) w]
foreach entry $pins {
  puts $channel [join $entry " "]
}
close $channel
puts "antenna list: [llength $pins] pins break a rule"
