#!/usr/bin/env bash
# ============================================================================
# spare_used_negative.sh  The spare check with faulty lists of used spares
# ============================================================================
#
# scripts/spare_used_negative.sh FIXED_DEF USED_LIST OUT_DIR
#
# On a layout with a metal fix, the check must fail when the list leaves out
# a used gate fed by new nets only (its inputs leave the tie nets and its
# output drives a net, so spare_ties and spare_outputs fail), when it leaves out a used flop (whose
# clock pin is on a clock net, so spare_clock_scan fails as well), and when
# it names a cell that is no spare (spare_used). Each run must end with the
# check's summary line and exit status 1.
set -uo pipefail
cd "$(dirname "$0")/.."

def=$1
used=$2
out=$3
mkdir -p "$out"
rm -f "$out"/used_*.txt "$out"/check_*.log "$out"/check_*.status
test -s "$used" || { echo "error: $used is missing or empty"; exit 1; }

# A gate whose inputs are all new nets or ties, so that no other item sees it
gate=$(grep -v '^#' "$used" | awk '$2 != "flop" && $3 ~ /^([A-Z0-9]+=(eco|spare)_[^,]*,?)+$/ {print $1; exit}')
flop=$(grep -v '^#' "$used" | awk '$2 == "flop" {print $1; exit}')
test -n "$gate" && test -n "$flop" || { echo "error: $used has no used gate or flop"; exit 1; }
grep -v "^$gate " "$used" > "$out/used_gate.txt"
grep -v "^$flop " "$used" > "$out/used_flop.txt"
{ cat "$used"; echo "u_cfg.u_ring.ring_out_cell  flop  -  -"; } > "$out/used_foreign.txt"

run() {
  local name=$1
  RFD_DEF=$def RFD_SPARES_USED=$out/used_$name.txt openroad -python -exit scripts/check_spares.py \
    > "$out/check_$name.log" 2>&1
  echo $? > "$out/check_$name.status"
}
run gate &
run flop &
run foreign &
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
expect gate "spare_outputs spare_ties"
expect flop "spare_clock_scan spare_outputs spare_ties"
expect foreign "spare_used"
exit $failed
