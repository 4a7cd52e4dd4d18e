# PADDED MASTERS
# Every core cell with five or more signal pins keeps one free site on each
# side. The list comes from the loaded libraries, so new cells are covered too.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}

# PADDING
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: [llength $padded_masters] masters with one site each side"
