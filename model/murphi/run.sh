#!/bin/sh
# ============================================================================
# run.sh  Build and check the protocol models
# ============================================================================

# Usage: run.sh [models|faults|all]. Every model must report no error, and
# every seeded fault must be caught with its expected message.

set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model}/murphi
mode=${1:-all}
threads=4
failures=0

mkdir -p "$out"

# Generate, compile and run one variant, then compare the result with the
# expectation: "pass", or the text of the error that must be reported.
check() {
  name=$1
  source=$2
  expect=$3
  edit=$4
  sed -e "$edit" "$here/$source" > "$out/$name.m"
  if [ "$edit" != "" ] && cmp -s "$here/$source" "$out/$name.m"; then
    echo "FAIL $name: the edit changed nothing"
    failures=$((failures + 1))
    return
  fi
  rumur --quiet --threads $threads --output "$out/$name.c" "$out/$name.m"
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  start=$(date +%s)
  "$out/$name" > "$out/$name.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log")
  if [ "$expect" = pass ]; then
    if grep -q "No error found" "$out/$name.log"; then
      echo "PASS $name: $states states, $seconds s"
    else
      echo "FAIL $name: see $out/$name.log"
      failures=$((failures + 1))
    fi
  else
    if grep -q "error(s) found" "$out/$name.log" && grep -q "$expect" "$out/$name.log"; then
      echo "PASS $name: caught, $expect"
    else
      echo "FAIL $name: expected \"$expect\", see $out/$name.log"
      failures=$((failures + 1))
    fi
  fi
}

# ============================================================================
# Models
# ============================================================================

if [ "$mode" = models ] || [ "$mode" = all ]; then
  check fetch fetch.m pass ""
  check pipeline pipeline.m pass ""
  check pipeline_lanes2 pipeline.m pass "s/^  LANES:          4;/  LANES:          2;/"

  # Lane and aligner both one cycle later, the RTL's schedule, with the
  # RTL's four credits and four buffer entries (about ten minutes).
  check pipeline_spare_cycle pipeline.m pass \
    "s/^  WRITE_FIRST:    8;/  WRITE_FIRST:    9;/; s/^  ALIGN_AGE:      12;/  ALIGN_AGE:      13;/"
fi

# ============================================================================
# Seeded faults
# ============================================================================

if [ "$mode" = faults ] || [ "$mode" = all ]; then
  check fault_fabric_not_reset fetch.m "fabric reads are outstanding in the tracker" \
    '/^rule "core reset"/,/^endrule/{/reset_fabric();/d;}'
  check fault_id_reuse fetch.m "exactly one read\|AR with an ID that is outstanding" \
    "s/!ar.valid & !tracker_id\[i\].busy & /!ar.valid \& /"
  check fault_slot_reuse fetch.m "not the one requested\|not waiting for it" \
    "s/slot\[issue_seq % SLOTS\].state = FREE$/slot[issue_seq % SLOTS].state != ISSUED/"
  check fault_lost_read fetch.m "deadlock\|liveness" \
    "s/^    fabric\[i\].busy$/    fabric[i].busy \& fabric[i].address != 5/"

  check fault_credits pipeline.m "output buffer overflow" \
    "s/^  BUFFER:         4;/  BUFFER:         1;/; s/^  CREDITS:        4;/  CREDITS:        2;/"
  check fault_late_aligner pipeline.m "overwritten before it is read" \
    "s/^  ALIGN_AGE:      12;/  ALIGN_AGE:      13;/"
  check fault_slow_lane pipeline.m "before it is written\|never written" \
    "s/^  WRITE_FIRST:    8;/  WRITE_FIRST:    9;/"
  check fault_tile_register pipeline.m "tile register taken while still in use" \
    "s/^  TILE_REGISTERS: 2;/  TILE_REGISTERS: 1;/"
  check fault_groups pipeline.m "overwritten before it is read" \
    "s/^  GROUPS:         4;/  GROUPS:         3;/"
fi

echo "$failures failed"
[ "$failures" -eq 0 ]
