#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK:-$root/build/sector_bound/check_selftest}
tightenings=${TIGHTEN:---offset=0 --per-track=0}
mkdir -p "$work"

# LOGS
WORK=$work RTL_DIR=$rtl SIMULATE_ONLY=1 sh "$root/tests/sector_bound/run.sh" > "$work/run.log" 2>&1 || {
  tail -5 "$work/run.log"; echo "sector bound self-check: FAIL, the runs did not complete"; exit 1; }

# CONSTANTS AS GIVEN
# A miss here is allowed, since the self-check is about the tightened runs.
python3 "$root/tests/sector_bound/bound.py" "$work"/logs/*.log > "$work/given.txt" || true
given=$(sed -n 's/^BOUND r[0-9]* rows [1-9][0-9]* violations \([0-9]*\) smallest margin .*/\1/p' "$work/given.txt")
test -n "$given" || { tail -3 "$work/given.txt"; echo "sector bound self-check: FAIL, the check does not run on the logs"; exit 1; }

# TIGHTENED CONSTANTS
# Each must fail on more rows above the bound than the constants as given.
for option in $tightenings; do
  name=${option#--}
  name=${name%%=*}
  if python3 "$root/tests/sector_bound/bound.py" "$option" "$work"/logs/*.log > "$work/$name.txt"; then
    echo "sector bound self-check: FAIL, the check passed with $option"
    exit 1
  fi
  count=$(sed -n 's/^BOUND r[0-9]* rows [1-9][0-9]* violations \([0-9]*\) smallest margin -.*/\1/p' "$work/$name.txt")
  if [ -z "$count" ] || [ "$count" -le "$given" ] || ! grep -q "^bound: FAIL, $count rows finish after the bound$" "$work/$name.txt"; then
    tail -3 "$work/$name.txt"
    echo "sector bound self-check: FAIL, the check failed with $option for another reason"
    exit 1
  fi
  echo "with $option:"
  grep -m 1 " VIOLATION$" "$work/$name.txt"
  grep "^BOUND r[0-9]* rows\|^bound: FAIL" "$work/$name.txt"
done
echo "sector bound self-check: PASS, the check fails with $tightenings ($given rows above the bound as given)"
