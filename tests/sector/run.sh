#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
memory=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${WORK:-$root/build/tests/sector}
mkdir -p "$work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module abe_sector_tb --Mdir "$work" -o sector_test \
  $(sed "s#^rtl/#$rtl/#" "$root/tests/sector/rtl.f") \
  "$memory/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$memory/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$memory/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tests/sector/sg13g2_slgcp_1.sv" "$root/tests/sector/abe_sector_tb.sv" > "$work/build.log"
"$work/sector_test" "$@" | tee "$work/run.log"
grep -q "^SECTOR TEST PASS$" "$work/run.log"
