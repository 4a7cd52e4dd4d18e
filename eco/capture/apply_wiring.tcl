# Moves the pins on release 2.0's database and gives the changed nets the
# wiring of the splice, so that every other object stays as it was.
read_db $::env(APPLY_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PIN MOVES
set channel [open $::env(APPLY_MOVES)]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] ne "move"} { continue }
  lassign $line - inst_name pin_name source target
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[[$iterm getNet] getName] ne $source} {
    error "$inst_name/$pin_name is not on $source"
  }
  $iterm disconnect
  $iterm connect [$block findNet $target]
  puts "moved $inst_name/$pin_name from $source to $target"
}
close $channel

# WIRING
set encoder [odb::dbWireEncoder]
set net ""
proc finish_net {} {
  global net encoder
  if {$net ne ""} { $encoder end }
}
set channel [open $::env(APPLY_WIRING)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} { continue }
  set kind [lindex $line 0]
  if {$kind eq "net"} {
    finish_net
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL"} { error "no net [lindex $line 1]" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $encoder begin [odb::dbWire_create $net]
    puts "wiring of [$net getName] replaced"
    continue
  }
  set layer [$tech findLayer [lindex $line 1]]
  $encoder newPath $layer ROUTED
  switch $kind {
    path {
      foreach {x y} [lrange $line 2 end] { $encoder addPoint $x $y }
    }
    via {
      lassign [lrange $line 2 end] x y via_name
      $encoder addPoint $x $y
      set via [$tech findVia $via_name]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $via_name]
        if {$via eq "NULL"} { error "no via $via_name" }
        $encoder addVia $via
      }
    }
    patch {
      lassign [lrange $line 2 end] x y left bottom right top
      $encoder addPoint $x $y
      $encoder addRect $left $bottom $right $top
    }
    default { error "unparsed wiring line: $line" }
  }
}
finish_net
close $channel

write_db $::env(APPLY_OUTPUT)
