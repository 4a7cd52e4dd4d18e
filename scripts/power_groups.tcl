# SIGN-OFF POWER
if {![info exists ::env(POWER_INSTANCES)]} {
  puts "Error: POWER_INSTANCES is not set"
  exit 1
}
set table $::env(POWER_INSTANCES)
if {[catch {open $table} channel]} {
  puts "Error: cannot read $table"
  exit 1
}
set number {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$}
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  puts "Error: $table does not start with the instances.tsv header"
  exit 1
}
set signoff [dict create]
set reference 0.0
set row 1
while {[gets $channel line] >= 0} {
  incr row
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    puts "Error: $table line $row has [llength $fields] fields, not 6"
    exit 1
  }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![regexp $number $value]} {
      puts "Error: $table line $row has the value '$value'"
      exit 1
    }
  }
  if {[dict exists $signoff $name]} {
    puts "Error: $table line $row repeats $name"
    exit 1
  }
  dict set signoff $name [list $internal $switching $leakage]
  set reference [expr {$reference + $total}]
}
close $channel

foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DB)

# The router cannot change the SPEF path divider, so another one is refused
# rather than read into unmatched nets.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
if {$divider ne "/"} {
  puts "Error: $::env(POWER_SPEF) uses the path divider $divider"
  exit 1
}
read_spef $::env(POWER_SPEF)

if {[info exists ::env(POWER_SDC)]} {
  source $::env(POWER_SDC)
}
# ACTIVITY
# The annotation gives densities per second through two setters of the timer
# that the router lacks. They are stood in for by collecting the pins per
# value and setting each value once, because one set_power_activity per pin
# takes hours.
set_cmd_units -time ns
namespace eval ::so {}
set pending [dict create]
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    dict lappend ::pending [list -pins $density $duty] $pin
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    dict lappend ::pending [list -input_ports $density $duty] $port
  }
}
source $::env(POWER_ACTIVITY)
dict for {key objects} $pending {
  lassign $key option density duty
  set_power_activity $option $objects -density [expr {$density * 1e-9}] -duty $duty
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set sta_insts [dict create]
foreach sta_inst [sta::network_leaf_instances] {
  dict set sta_insts [sta::sta_to_db_inst $sta_inst] $sta_inst
}

# CLASSIFY
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

proc is_gate {master} {
  return [string match sg13g2_slgcp_* [$master getName]]
}

proc is_register {master} {
  return [expr {[$master isSequential] && ![is_gate $master] && ![$master isBlock]}]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [string match -nocase *clk* [$mterm getName]]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# CLOCK NETWORK
# Walk back from every register, gate and macro clock pin through buffers,
# inverters and gates. The nets passed are the clock nets.
set clock_nets [dict create]
set clock_buffers [dict create]
set registers {}
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_register $master]} {
    lappend registers $inst
  }
  if {[is_register $master] || [is_gate $master] || [$master isBlock]} {
    set iterm [clock_iterm $inst]
    if {$iterm ne ""} {
      lappend sinks $iterm
    }
  }
}
set work {}
foreach iterm $sinks {
  lappend work [$iterm getNet]
}
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[is_buffer $master]} {
    dict set clock_buffers $driver 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
  } elseif {[is_gate $master]} {
    lappend work [[clock_iterm $driver] getNet]
  }
}

proc group_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macros
  }
  if {[is_gate $master]} {
    return clock_gates
  }
  if {[is_register $master]} {
    return registers
  }
  if {[dict exists $::clock_buffers $inst]} {
    return clock_buffers
  }
  return logic
}

# FULL ANNOTATION
set groups {
  clock_buffers  "clock buffers and inverters"
  clock_gates    "clock gates (sg13g2_slgcp)"
  register_clock "register clock pins"
  register_data  "register data"
  logic          "combinational logic and repair buffers"
  macros         "SRAMs and hard macros"
}
foreach {group label} $groups {
  dict set power $group {0.0 0.0 0.0}
  dict set cells $group 0
}

proc add {group internal switching leakage} {
  lassign [dict get $::power $group] a b c
  dict set ::power $group [list [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $leakage}]]
}

# Sign-off writes instance names without the backslash escapes of the
# database, so they are stripped before the lookup.
set fill 0
set matched 0
set moved 0.0
set register_power [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $sta_insts $inst]} {
    puts "Error: $name is not in the timing network"
    exit 1
  }
  if {![dict exists $signoff $name]} {
    puts "Error: $name is missing from $table"
    exit 1
  }
  incr matched
  set sta_inst [dict get $sta_insts $inst]
  lassign [dict get $signoff $name] internal switching leakage
  if {[$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]]} {
    incr fill
    add logic $internal $switching $leakage
    continue
  }
  set group [group_of $inst]

  # Switching on a clock net counts for the tree, whichever cell drives it.
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $clock_nets [$iterm getNet]]} {
      set on_clock 1
    }
  }
  if {$on_clock && $group ne "clock_buffers"} {
    add clock_buffers 0.0 $switching 0.0
    set moved [expr {$moved + $switching}]
    set switching 0.0
  }

  if {$group eq "registers"} {
    set own [lindex [sta::instance_power $sta_inst $scene] 0]
    dict set register_power $inst [list $sta_inst $internal $switching $leakage $own]
    dict incr cells register_clock
    dict incr cells register_data
    continue
  }
  add $group $internal $switching $leakage
  dict incr cells $group
}

if {$matched != [dict size $signoff]} {
  puts "Error: [expr {[dict size $signoff] - $matched}] rows of $table name no instance of [$block getName]"
  exit 1
}

# OUTPUT RATES
set output_rates [dict create]
foreach inst [dict keys $register_power] {
  set rate 0.0
  foreach pin [get_pins -of_objects [dict get $sta_insts $inst]] {
    if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
      set rate [expr {max($rate, [lindex [get_property $pin activity] 0])}]
    }
  }
  dict set output_rates $inst $rate
}

# REGISTER DATA AT REST
# Density goes to zero on every register pin but the clock. Duty is kept, so
# the state-dependent clock power is weighted as annotated. The router's
# flip-flop internal power is about half of sign-off's, so only its clock
# share is used, to split sign-off's internal power of each register.
set at_rest [dict create]
foreach inst [dict keys $register_power] {
  set clock [[clock_iterm $inst] getMTerm]
  set sta_inst [lindex [dict get $register_power $inst] 0]
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[$pin is_pwr_gnd] || [$pin port_name] eq [$clock getName]} {
      continue
    }
    dict lappend at_rest [lindex [get_property $pin activity] 1] $pin
  }
}
dict for {duty pins} $at_rest {
  set_power_activity -pins $pins -density 0 -duty $duty
}
set clock_pin_power [dict create]
set shares {}
set clipped 0
foreach inst [dict keys $register_power] {
  lassign [dict get $register_power $inst] sta_inst internal switching leakage own
  set own_clock [lindex [sta::instance_power $sta_inst $scene] 0]
  if {$own <= 0.0} {
    puts "Error: [$inst getName] has no internal power in the router's own computation"
    exit 1
  }
  set share [expr {$own_clock / $own}]
  if {$share < 0.0 || $share > 1.0} {
    incr clipped
    set share [expr {min(max($share, 0.0), 1.0)}]
  }
  lappend shares $share
  set clock_internal [expr {$internal * $share}]
  dict set clock_pin_power $inst $clock_internal
  add register_clock $clock_internal 0.0 0.0
  add register_data [expr {$internal - $clock_internal}] $switching $leakage
}

# EXPECTED GROUPS
set present [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    dict set present macros 1
  } elseif {[is_gate $master]} {
    dict set present clock_gates 1
  } elseif {[is_register $master]} {
    dict set present register_clock 1
    dict set present register_data 1
  } elseif {[string match clkbuf* $name]} {
    dict set present clock_buffers 1
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match *fill* [$master getName]]} {
    dict set present logic 1
  }
}

# GROUP TABLE
set failed 0
set shares [lsort -real $shares]
set median [expr {[llength $shares] ? [lindex $shares [expr {[llength $shares] / 2}]] : 0.0}]
set lines [list "Power of [$block getName] by group (mW, typical corner)" ""]
lappend lines "Internal, switching and leakage power of every cell, and so the total, are sign-off's own" \
  "(from $table)." \
  "The split of register internal power into clock pin and data parts is an estimate. Each register's" \
  "sign-off internal power is divided by the clock share of the router's own power computation" \
  "(clock-only over full internal power of that register, with the data pins at rest). That computation" \
  "gives only about half of sign-off's flip-flop internal power, so the shares may be off as well." \
  [format "Clock shares of %d registers range from %.3f to %.3f (median %.3f)." [llength $shares] \
    [expr {[llength $shares] ? [lindex $shares 0] : 0.0}] [expr {[llength $shares] ? [lindex $shares end] : 0.0}] $median] \
  "$clipped shares outside 0 to 1 were clipped to that range." ""
lappend lines [format "%-40s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
set sums {0.0 0.0 0.0}
foreach {group label} $groups {
  lassign [dict get $power $group] internal switching leakage
  set count [dict get $cells $group]
  lappend lines [format "%-40s %7d %10.4f %10.4f %10.4f %10.4f" $label $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {($internal + $switching + $leakage) * 1e3}]]
  set sums [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] \
    [expr {[lindex $sums 2] + $leakage}]]
  if {$count == 0 && [dict exists $present $group]} {
    lappend lines "  ERROR: no cell was classed as $label, though the block has such cells"
    set failed 1
  }
}
lassign $sums internal switching leakage
set total [expr {$internal + $switching + $leakage}]
lappend lines [format "%-40s %7s %10.4f %10.4f %10.4f %10.4f" total "" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
lappend lines ""
lappend lines [format "Switching of the clock nets (%.4f mW) driven by clock gates and other cells outside the tree is counted with the clock buffers." [expr {$moved * 1e3}]]
lappend lines "Switching of register output nets is counted with register data."
lappend lines "$fill fill cells are left out of the counts, their power is in combinational logic."
if {$reference <= 0.0} {
  lappend lines "ERROR: sign-off total is zero"
  set failed 1
} else {
  set error [expr {($total - $reference) / $reference * 100.0}]
  set verdict [expr {abs($error) <= 0.1 ? "MATCHED" : "MISMATCH"}]
  lappend lines [format "%s: total %.4f mW against the sum of instances.tsv %.4f mW (%+.3f %%, limit 0.1 %%)" \
    $verdict [expr {$total * 1e3}] [expr {$reference * 1e3}] $error]
  if {$verdict ne "MATCHED"} {
    set failed 1
  }
}

set summary [llength $lines]

# GATED REGISTERS
# Registers are found forward from each gate output through buffers and
# inverters. Toggle rates come from the annotation on the gate's pins.
proc activity_of {inst port} {
  foreach pin [get_pins -of_objects [dict get $::sta_insts $inst]] {
    if {[$pin port_name] eq $port} {
      return [lindex [get_property $pin activity] 0]
    }
  }
  return 0.0
}

proc registers_below {net} {
  set found {}
  set work [list $net]
  set seen [dict create]
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master] && [clock_iterm $inst] eq $iterm} {
        lappend found $inst
      } elseif {[is_buffer $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend work [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

lappend lines "" "Clock gates" ""
lappend lines [format "%-60s %8s %9s %14s" gate enable registers "clock pin mW"]
set gated [dict create]
foreach inst [$block getInsts] {
  if {![is_gate [$inst getMaster]]} {
    continue
  }
  set clock_rate [activity_of $inst CLK]
  set gated_rate [activity_of $inst GCLK]
  set share [expr {$clock_rate > 0 ? $gated_rate / $clock_rate : 0.0}]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set served {}
  if {$output ne "" && $output ne "NULL"} {
    set served [registers_below $output]
  }
  set clock_power 0.0
  foreach register $served {
    dict set gated $register 1
    set clock_power [expr {$clock_power + [dict get $clock_pin_power $register]}]
  }
  lappend lines [format "%-60s %8.4f %9d %14.4f" [$inst getName] $share [llength $served] [expr {$clock_power * 1e3}]]
}

# UNGATED REGISTERS
proc rtl_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  if {[regexp {^_[0-9]+_$} $name]} {
    return "(unnamed)"
  }
  return $name
}

set ungated [dict create]
foreach inst $registers {
  if {[dict exists $gated $inst]} {
    continue
  }
  set clock_rate [activity_of $inst [[[clock_iterm $inst] getMTerm] getName]]
  set output_rate [dict get $output_rates $inst]
  # Two clock transitions make one cycle, one output transition is a change.
  set share [expr {$clock_rate > 0 ? 2.0 * $output_rate / $clock_rate : 0.0}]
  set key [rtl_name [$inst getName]]
  if {![dict exists $ungated $key]} {
    dict set ungated $key {0 0.0 0.0 0.0}
  }
  lassign [dict get $ungated $key] count most sum clock_power
  dict set ungated $key [list [expr {$count + 1}] [expr {max($most, $share)}] [expr {$sum + $share}] \
    [expr {$clock_power + [dict get $clock_pin_power $inst]}]]
}

lappend lines "" "Registers on the ungated clock by RTL name"
lappend lines "The share is the output toggle rate per cycle, a lower bound of the rate at which the register loads."
lappend lines "It is given as the range from the busiest bit to the sum over bits (capped at 1)." ""
lappend lines [format "%-60s %5s %8s %8s %14s" register bits "max" "sum" "clock pin mW"]
set rows {}
dict for {key row} $ungated {
  lassign $row count most sum clock_power
  lappend rows [list $key $count $most [expr {min($sum, 1.0)}] $clock_power]
}
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row key count most sum clock_power
  lappend lines [format "%-60s %5d %8.4f %8.4f %14.4f" $key $count $most $sum [expr {$clock_power * 1e3}]]
}

set channel [open $::env(POWER_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join [lrange $lines 0 $summary-1] "\n"]
if {$failed} {
  puts "Error: power groups failed, see $::env(POWER_REPORT)"
  exit 1
}
