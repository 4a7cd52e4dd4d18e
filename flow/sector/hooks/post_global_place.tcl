source $::env(COMMON_DIR)/macro_registers.tcl

# SCAN CHAINS
set ::scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set ::scan_first_stages {*sync*stage*0* *sync*first*}
source $::env(COMMON_DIR)/scan_stitch.tcl
