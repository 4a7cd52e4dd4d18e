#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK:-$root/build/sector_bound/check}
events=${EVENTS:-64}
memory=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
started=$(date +%s)

rasterizers=$(sed -n 's/^ *localparam int RASTERIZERS = \([0-9][0-9]*\);.*/\1/p' "$rtl/abe_pkg.sv")
case $rasterizers in
  [1-9]) ;;
  *) echo "sector bound: FAIL, no RASTERIZERS in $rtl/abe_pkg.sv"; exit 1 ;;
esac
echo "sector bound: RASTERIZERS $rasterizers, RTL $rtl, $events events a run"
rm -rf "$work/logs"
mkdir -p "$work/logs"

# BUILD
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module abe_sector_bound_tb --Mdir "$work/build" -o sector_bound \
  $(sed "s#^rtl/#$rtl/#" "$root/tests/sector/rtl.f") \
  "$memory/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$memory/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$memory/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tests/sector/sg13g2_slgcp_1.sv" "$root/tests/sector_bound/abe_sector_bound_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "sector bound: FAIL, the bench did not build"; exit 1; }
built=$(date +%s)

# RUNS
# Each mode runs six fixed seeds, each in all four sectors side by side. RUNS
# replaces the list (MODE:SEED ...).
runs=${RUNS:-$(for mode in workload:1 centred:2 dense-workload:3 dense-centred:4 random:5; do
  for tens in 1 2 3 4 5 6; do echo "${mode%:*}:$tens${mode#*:}"; done
done)}
status=0
for run in $runs; do
  mode=${run%:*}
  seed=${run#*:}
  case $mode in
    dense-*) options="+mode=${mode#dense-} +dense" ;;
    *) options="+mode=$mode" ;;
  esac
  pids=
  for sector in 0 1 2 3; do
    "$work/build/sector_bound" $options +seed=$seed +events=$events +sector=$sector \
      > "$work/logs/${mode}_${seed}_$sector.log" 2>&1 &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait "$pid" || status=1
  done
done
test $status -eq 0 || echo "sector bound: a run exited with an error, see $work/logs"
echo "sector bound: built in $((built - started)) s, simulated in $(($(date +%s) - built)) s"

# CHECK
test "${SIMULATE_ONLY:-}" = 1 && exit $status
python3 "$root/tests/sector_bound/bound.py" "$@" "$work"/logs/*.log > "$work/bound.txt" || status=1
grep -v "^ROW" "$work/bound.txt" || true
grep " VIOLATION$" "$work/bound.txt" || true
echo "sector bound: rows in $work/bound.txt, $(($(date +%s) - started)) s in all"
exit $status
