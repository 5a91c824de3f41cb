#!/usr/bin/env bash
# ============================================================================
# spare_check_negative.sh  The spare check on faulty layouts
# ============================================================================
#
# scripts/spare_check_negative.sh PLACED_DEF OUT_DIR
#
# The check must fail a copy of the placed layout without the groups of the
# register-file band on spare_reach alone, one with a spare output joined to
# a flop's D net on spare_outputs alone, and one with a spare flop on a clock
# net on spare_ties and spare_clock_scan alone (scripts/spare_faults.py).
# Each run must end with the check's summary line and exit status 1.
set -uo pipefail
cd "$(dirname "$0")/.."

def=$1
out=$2
mkdir -p "$out"
rm -f "$out"/spares_*.def "$out"/check_*.log "$out"/check_*.status
RFD_DEF=$def RFD_OUT=$out openroad -python -exit scripts/spare_faults.py > "$out/spare_faults.log" 2>&1 \
  || { tail -5 "$out/spare_faults.log"; exit 1; }

run() {
  local name=$1
  RFD_DEF=$out/spares_$name.def openroad -python -exit scripts/check_spares.py > "$out/check_$name.log" 2>&1
  echo $? > "$out/check_$name.status"
}
run region &
run output &
run clock &
wait

failed=0
expect() {
  local name=$1 wanted=$2
  local log=$out/check_$name.log
  local status
  status=$(cat "$out/check_$name.status" 2>/dev/null || echo none)
  local got
  got=$(grep -E "^FAIL " "$log" | awk '{print $2}' | sort | tr '\n' ' ' | sed 's/ $//')
  if [ "$status" = 1 ] && grep -q "^check_spares: [0-9]" "$log" && [ "$got" = "$wanted" ]; then
    echo "PASS negative $name: the check failed on {$got}, as it must"
  else
    echo "FAIL negative $name: exit $status, failed on {$got}, expected {$wanted}"
    tail -5 "$log" | sed 's/^/     /'
    failed=1
  fi
}
expect region "spare_reach"
expect output "spare_outputs"
expect clock "spare_clock_scan spare_ties"
exit $failed
