`verilator_config
// The flow stitches the scan inputs, so the RTL reads none of them.
lint_off -rule UNUSEDSIGNAL -file "*rtl/abe_sector.sv" -match "*scan_in*"
// The SRAM port models are empty.
lint_off -rule UNUSEDSIGNAL -file "*/lint/sram_ports.v"
lint_off -rule UNDRIVEN -file "*/lint/sram_ports.v"
// The package serves both levels, so each level leaves some of it unused.
lint_off -rule UNUSEDPARAM -file "*rtl/abe_pkg.sv"
// The core reset is also read as a level in clk_cfg, through a synchronizer.
lint_off -rule SYNCASYNCNET -file "*rtl/abe.sv" -match "*rst_core_n*"
// Top chain 8 is stitched by the flow.
lint_off -rule UNUSEDSIGNAL -file "*rtl/abe.sv" -match "*scan_in*"
// The divider's trial differences and the finalize stage's rounding keep
// their low or high bits only.
lint_off -rule UNUSEDSIGNAL -file "*rtl/abe_divider.sv" -match "*minus_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/abe_finalize.sv" -match "*signal_rounded*"
// BANDS keeps bits 3:0 and 11:8 of a write; the other bits are ignored.
lint_off -rule UNUSEDSIGNAL -file "*rtl/abe_regs.sv" -match "*request_data*"
