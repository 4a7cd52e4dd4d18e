# SCAN CHAINS
# Chains are stitched by location. The scan flops are split west to east into
# as many groups as there are chains. Each chain climbs the west half of its
# group and comes down the east half in bands of four rows, so it starts and
# ends at the south edge, where its scan pins are. A chain never ends on a
# synchronizer's first stage (names in ::scan_first_stages), because the shift
# path out of it would cross the clock domain.
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}
if {![info exists ::scan_chains] || [llength $::scan_chains] == 0} {
  error "scan: ::scan_chains names no chain"
}
if {[llength $scan_flops] < [llength $::scan_chains]} {
  error "scan: [llength $scan_flops] scan flops for [llength $::scan_chains] chains"
}
set first_stages [expr {[info exists ::scan_first_stages] ? $::scan_first_stages : {}}]
if {![info exists ::scan_out_buffer]} {
  set ::scan_out_buffer sg13g2_buf_4
}
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc scan_order {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc is_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_flops [lsort -integer -index 1 $scan_flops]
set chain_count [llength $::scan_chains]
set total [llength $scan_flops]
set chain 0
foreach ports $::scan_chains {
  lassign $ports in_name out_name
  set group [lrange $scan_flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $group] / 2}]
  set order [concat [scan_order [lrange $group 0 [expr {$half - 1}]] $band 1] \
                    [scan_order [lrange $group $half end] $band 0]]

  # Move a first stage off the end of the chain.
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0 && [is_first_stage [lindex $order $index] $first_stages]} {incr index -1} {}
  if {$index < 0} {
    error "scan: chain $chain holds only first stages"
  }
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  # Join scan data pins head to tail.
  set previous [port_net $block $in_name]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[llength $order]_[$inst getId]"]
      $output connect $previous
    }
  }

  # The scan output port leaves its tie cell for the last flop.
  set out_port [$block findBTerm $out_name]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match *tie* [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  # Each scan output gets a buffer of its own at its pin, as every port does.
  set buffer_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $buffer_net
  $out_port connect $buffer_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMax], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain from $in_name to $out_name, [llength $order] flops"
  incr chain
}

# The new buffers take their supplies from the platform's connection rules.
global_connect
