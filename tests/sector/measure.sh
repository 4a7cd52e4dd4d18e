#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}

rasterizers=$(sed -n 's/^ *localparam int RASTERIZERS = \([0-9][0-9]*\);.*/\1/p' "$rtl/abe_pkg.sv")
case $rasterizers in
  [1-9]) ;;
  *) echo "measure: FAIL, no RASTERIZERS in $rtl/abe_pkg.sv"; exit 1 ;;
esac
work=${WORK:-$root/build/tests/measure_r$rasterizers}
mkdir -p "$work"
echo "measure: RASTERIZERS $rasterizers, slot $((4096 / rasterizers)) cycles, RTL $rtl"

# SECTOR RUNS
# Each mode runs one seed in all four sectors, so that every event is seen whole.
for mode in workload centred; do
  case $mode in
    workload) options="+workload +events=12 +seed=1" ;;
    centred) options="+centred +events=20 +seed=2" ;;
  esac
  for sector in 0 1 2 3; do
    log=$work/${mode}_$sector.log
    if ! WORK=$work/build RTL_DIR=$rtl sh "$root/tests/sector/run.sh" $options +sector=$sector > "$log" 2>&1; then
      echo "measure: FAIL, $mode run of sector $sector, see $log"
      exit 1
    fi
    grep "^summary" "$log"
  done
done

# FIGURES
for mode in workload centred; do
  python3 "$root/tests/sector/figures.py" $mode "$work/${mode}_0.log" "$work/${mode}_1.log" \
    "$work/${mode}_2.log" "$work/${mode}_3.log" > "$work/$mode.figures"
  cat "$work/$mode.figures"
done
grep -q "^FIGURE busiest_sector_cycles [0-9]* [0-9]*$" "$work/workload.figures"
grep -q "^FIGURE sixteen_centred_cycles [0-9]* [0-9]* late [0-9]*\.\.[0-9]*$" "$work/centred.figures"
