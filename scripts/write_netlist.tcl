read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# PORTS LEFT OUT
# The equivalence run holds scan off, and the scan outputs are then the only
# ports that differ from the RTL, so its copy of the netlist goes without them.
set patterns [expr {[info exists ::env(NETLIST_REMOVE_PORTS)] ? $::env(NETLIST_REMOVE_PORTS) : ""}]
foreach pattern $patterns {
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
  if {$removed == 0} {
    error "netlist: no port of [$block getName] matches $pattern"
  }
}

write_verilog $::env(NETLIST_FILE)
