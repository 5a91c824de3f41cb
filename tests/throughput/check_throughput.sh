#!/bin/bash
# ============================================================================
# check_throughput.sh  Verdict of one throughput run from its log
# ============================================================================
#
# Usage: check_throughput.sh LOG at-least|below THRESHOLD
#
# The log must hold exactly one figure, the simulation's exit status as a
# last line "exit N" and BENCH PASS. A log that cannot be read this way fails.

set -u

log=$1
mode=$2
threshold=$3
name=$(basename "$log" .log)

fail() {
  echo "FAIL $name: $*"
  exit 1
}

[ -s "$log" ] || fail "no log at $log"

figure_lines=$(grep -c '^FIGURE worst_beats_per_kcycle ' "$log")
[ "$figure_lines" -eq 1 ] || fail "$figure_lines figure lines, first failure: $(grep -m1 ' FAIL ' "$log")"
figure=$(sed -n 's/^FIGURE worst_beats_per_kcycle \([0-9][0-9]*\)$/\1/p' "$log")
lanes=$(sed -n 's/^FIGURE lanes \([0-9][0-9]*\)$/\1/p' "$log")
[ -n "$figure" ] && [ -n "$lanes" ] || fail "figure or lane count not readable"

status=$(tail -1 "$log" | sed -n 's/^exit \([0-9][0-9]*\)$/\1/p')
[ "$status" = 0 ] || fail "simulation ended with status ${status:-unknown}, first failure: $(grep -m1 ' FAIL ' "$log")"
grep -q '^BENCH PASS$' "$log" || fail "no BENCH PASS"
! grep -q 'BENCH FAIL\| FAIL ' "$log" || fail "failures in the log: $(grep -m1 ' FAIL ' "$log")"

case $mode in
  at-least)
    [ "$figure" -ge "$threshold" ] || fail "$figure read beats per 1000 cycles at $lanes lanes, below $threshold"
    echo "PASS $name: $figure read beats per 1000 cycles at $lanes lanes, at least $threshold" ;;
  below)
    [ "$figure" -lt "$threshold" ] || fail "$figure read beats per 1000 cycles at $lanes lanes, reaches $threshold"
    echo "PASS $name: $figure read beats per 1000 cycles at $lanes lanes, below $threshold" ;;
  *)
    fail "unknown mode $mode" ;;
esac
