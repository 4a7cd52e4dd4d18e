read_db $::env(BREAKDOWN_DB)

# CAUSES
set causes {
  registers        "registers (scan flip-flops and lockups)"
  clock_gates      "clock gates"
  macros           "SRAMs and partitions"
  logic            "synthesized logic"
  ports            "port buffers"
  design_repair    "buffers from design repair (slew, capacitance, fanout, length)"
  timing_repair    "buffers and rebuilt logic from setup repair"
  hold             "hold buffers"
  clock_tree       "clock tree buffers"
  ties             "tie cells"
  antenna          "antenna diodes"
  scan             "scan-out buffers"
  fill             "fill cells (apart)"
}

# The flow names the cells that its steps insert by prefix. Registers, clock
# gates, ties and antenna diodes are told by their masters instead, and what
# is left came from synthesis.
set prefixes {
  clkbuf clock_tree clkload clock_tree
  hold hold
  rebuffer timing_repair remap timing_repair split timing_repair clone timing_repair
  fanout design_repair load_slew design_repair max_cap design_repair max_length design_repair wire design_repair
  input ports output ports
  scan_out scan
}
foreach {cause label} $causes {
  dict set counts $cause 0
}

proc cause_of {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match *fill* $master_name]} {
    return fill
  }
  if {[$master isBlock]} {
    return macros
  }
  if {[string match *antenna* $master_name]} {
    return antenna
  }
  if {[string match *tie* $master_name]} {
    return ties
  }
  if {[string match *gcp* $master_name]} {
    return clock_gates
  }
  if {[$master isSequential]} {
    return registers
  }
  set name [$inst getName]
  foreach {prefix cause} $::prefixes {
    if {[string match "${prefix}*" $name]} {
      return $cause
    }
  }
  return logic
}

# COUNT
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [cause_of $inst]
}

# REPORT
set placed 0
set lines [list "Cells of [[ord::get_db_block] getName] from $::env(BREAKDOWN_DB)"]
foreach {cause label} $causes {
  set count [dict get $counts $cause]
  lappend lines [format "  %7d  %s" $count $label]
  if {$cause ne "fill"} {
    incr placed $count
  }
}
lappend lines [format "  %7d  placed cells without fill" $placed]
set channel [open $::env(BREAKDOWN_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
