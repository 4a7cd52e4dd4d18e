source $::env(RULES_DIR)/padding.tcl
source $::env(RULES_DIR)/clock_layers.tcl

# SRAM REGISTERS
set ::macro_registers_hold 1
source $::env(COMMON_DIR)/macro_registers.tcl
