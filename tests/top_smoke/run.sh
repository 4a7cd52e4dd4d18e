#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK:-$root/build/tests/top_smoke}
mkdir -p "$work"
top="abe_pkg abe_clock_gate abe_sync abe_reset_sync abe_counter abe_input_stage abe_track_table
     abe_hit_steer abe_accumulate abe_event_timer abe_divider abe_finalize abe_output_stage abe_regs
     abe_cfg_port abe"
sources=$(for module in $top; do echo "$rtl/$module.sv"; done)

# CASE FILES
# The case files are written for one slot length, so they are taken from the RASTERIZERS of the
# RTL under test. A setting without case files stops the test rather than skipping it.
rasterizers=$(sed -n 's/^ *localparam int RASTERIZERS = \([0-9][0-9]*\);.*/\1/p' "$rtl/abe_pkg.sv")
case $rasterizers in
  1) prefix= ;;
  2) prefix=r2_ ;;
  *) echo "top_smoke: FAIL, no case files for RASTERIZERS '$rasterizers' in $rtl/abe_pkg.sv"; exit 1 ;;
esac
for cases in framing arith; do
  file=$root/tests/cases/$prefix$cases.txt
  if ! grep -qx "slot $((4096 / rasterizers))" "$file"; then
    echo "top_smoke: FAIL, $file is missing or not written for a slot of $((4096 / rasterizers)) cycles"
    exit 1
  fi
done

options="--binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style"

# FINALIZE
python3 "$root/tests/top_smoke/make_vectors.py" "$work/finalize_vectors.txt"
verilator $options --top-module finalize_tb --Mdir "$work/finalize" -o finalize_test \
  "$rtl/abe_pkg.sv" "$rtl/abe_divider.sv" "$rtl/abe_finalize.sv" \
  "$root/tests/top_smoke/finalize_tb.sv" > "$work/finalize_build.log"
"$work/finalize/finalize_test" +vectors="$work/finalize_vectors.txt" | tee "$work/finalize.log"
grep -q "^1 passed, 0 failed$" "$work/finalize.log"

# TOP WITH STAND-IN SECTORS
verilator $options --top-module top_smoke_tb --Mdir "$work/top" -o top_test $sources \
  "$root/tests/top_smoke/abe_sector.sv" "$root/tests/sector/sg13g2_slgcp_1.sv" \
  "$root/tests/top_smoke/top_smoke_tb.sv" > "$work/top_build.log"
for cases in framing arith; do
  "$work/top/top_test" +cases="$root/tests/cases/$prefix$cases.txt" | tee "$work/top_$cases.log"
  grep -q "^1 passed, 0 failed$" "$work/top_$cases.log"
done
