#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
memory=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${WORK:-$root/build/tests/bank}
mkdir -p "$work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module abe_claim_bank_tb --Mdir "$work" -o bank_test \
  "$rtl/abe_pkg.sv" "$rtl/abe_clock_gate.sv" "$rtl/abe_claim_bank.sv" "$rtl/abe_sram_1p.sv" \
  "$root/tests/sector/sg13g2_slgcp_1.sv" \
  "$memory/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/bank/abe_claim_bank_tb.sv" > "$work/build.log"
"$work/bank_test" | tee "$work/run.log"
grep -q "^BANK TEST PASS$" "$work/run.log"
