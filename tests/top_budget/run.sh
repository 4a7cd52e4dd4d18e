#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rasterizers=${RASTERIZERS:-2}
events=${EVENTS:-120}
cases=${CASES:-ring ring_cut full full_cut}
work=${WORK:-$root/build/top_budget_r$rasterizers}
slot=$((4096 / rasterizers))
memory=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"
started=$(date +%s)

# RTL
# Release 2.1's RTL is rtl/ with the capture patch. A fresh patched copy at
# this setting is built every run, and a copy from the flow is used only when
# it is identical, so that a stale copy is never measured.
case $rasterizers in
  1) flow_copy=$root/build/capture/rtl ;;
  2) flow_copy=$root/build/r2/rtl ;;
  *) echo "top budget: FAIL, RASTERIZERS must be 1 or 2, not '$rasterizers'"; exit 1 ;;
esac
rm -rf "$work/rtl"
cp -r "$root/rtl" "$work/rtl"
patch --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d "$work/rtl" \
  -i "$root/eco/capture/test_enable.patch" > "$work/patch.log" || {
  echo "top budget: FAIL, the capture patch does not apply to rtl/"; exit 1; }
test "$(grep -c '^  localparam int RASTERIZERS = 1;$' "$work/rtl/abe_pkg.sv")" = 1 || {
  echo "top budget: FAIL, abe_pkg.sv does not set RASTERIZERS = 1 in one line"; exit 1; }
sed -i "s/^  localparam int RASTERIZERS = 1;\$/  localparam int RASTERIZERS = $rasterizers;/" "$work/rtl/abe_pkg.sv"
rtl=$work/rtl
if [ "$rasterizers" = 2 ] || [ -f "$root/build/capture/rtl.done" ]; then
  diff -r "$work/rtl" "$flow_copy" > "$work/rtl.diff" 2>&1 || {
    echo "top budget: FAIL, $flow_copy is not rtl/ with the capture patch at RASTERIZERS = $rasterizers (see $work/rtl.diff)"
    exit 1; }
  rtl=$flow_copy
fi
commit=$(git -C "$root" rev-parse HEAD)
changes=$(git -C "$root" status --porcelain -- rtl eco/capture/test_enable.patch model | wc -l)
echo "top budget: RASTERIZERS $rasterizers, S $slot, RTL $rtl"
echo "top budget: commit $commit, $changes files of rtl/, the capture patch and model/ differ from it"

# STREAMS
wait_all() {
  failed=0
  for pid in $pids; do wait "$pid" || failed=1; done
  return $failed
}
pids=
for name in $cases; do
  python3 "$root/tests/top_budget/make_stream.py" "$name" "$work/$name.stream" --slot "$slot" --events "$events" &
  pids="$pids $!"
done
wait_all || { echo "top budget: FAIL, a stream could not be written"; exit 1; }
generated=$(date +%s)
echo "top budget: streams written in $((generated - started)) s"

# SIMULATION
# BUDGET_SIM is the simulator's command up to its file list (tools/top_budget.mk).
# Without it the bench is built with Verilator, as the unit tests are.
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/abe.json" |
  sed "s#^rtl/#$rtl/#")
models="$memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v $memory/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $memory/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $memory/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
if [ -n "$BUDGET_SIM" ]; then
  printf '%s\n' +define+FUNCTIONAL $files $models "$cells/sg13g2_udp.v" "-v $cells/sg13g2_stdcell.v" \
    "$root/tests/top_budget/abe_budget_tb.sv" > "$work/files.f"
  simulate() { $BUDGET_SIM "$work/files.f" "$@"; }
else
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module abe_budget_tb \
    --Mdir "$work/verilator" -o budget_tb $files $models "$root/tests/sector/sg13g2_slgcp_1.sv" \
    "$root/tests/top_budget/abe_budget_tb.sv" > "$work/verilator_build.log" 2>&1 || {
    echo "top budget: FAIL, the Verilator build failed (see $work/verilator_build.log)"; exit 1; }
  simulate() { "$work/verilator/budget_tb" "$@"; }
fi
pids=
for name in $cases; do
  ( cd "$work" && simulate +stream="$work/$name.stream" $PLUSARGS > "$work/$name.log" 2>&1 ) &
  pids="$pids $!"
done
wait_all || true
simulated=$(date +%s)
echo "top budget: simulation took $((simulated - generated)) s"

# FIGURES
status=0
for name in $cases; do
  python3 "$root/tests/top_budget/figures.py" "r$rasterizers" "$work/$name.stream" "$work/$name.log" || status=1
done
echo "top budget: $((simulated - started)) s in all"
exit $status
