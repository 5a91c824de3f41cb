#!/usr/bin/env bash
# ============================================================================
# ci.sh  Continuous integration steps, timed
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p $logs
rm -f $logs/*.log $logs/failed.txt
touch $logs/failed.txt
begin=$(date +%s)

step() {
  local name=$1
  shift
  local start=$(date +%s)
  local status=passed
  make --no-print-directory "$@" > $logs/$name.log 2>&1 || status=failed
  printf 'step %-22s %-7s %5d s   (%s)\n' "$name" "$status" $(( $(date +%s) - start )) "$(date -u +%T)"
  if [ $status = failed ]; then
    echo "$name" >> $logs/failed.txt
    tail -30 $logs/$name.log | sed "s/^/  $name| /"
  fi
}

# Quick checks
step lint lint
step model-test model-test

# The testbench with coverage and mutants runs beside synthesis and the
# layouts, which use 8 threads, and so do the patched testbench of release
# 1.2 on the patched RTL, the frozen testbench on the four-lane RTL and the
# worst-case throughput runs. A synthesis netlist's equivalence check starts
# as soon as the netlist exists. The layouts run one after the other. The
# flow check of each level, four sessions of one thread, starts as soon as
# its layout is routed: release 1.1's and release 1.2's beside the next
# layout, rfd4's with the checks below.
step eco-src eco-src
step rfd4-src rfd4-src
step bench-ci bench-ci &
step eco-bench-ci eco-bench-ci &
step rfd4-bench-ci rfd4-bench-ci &
step throughput-rfd4 throughput-rfd4 &
step throughput-release11 throughput-release11 &
step throughput-negative throughput-negative &
step synth synth
step equivalence-synth equivalence-synth &
step eco-synth eco-synth
step rfd4-synth rfd4-synth
step rfd4-equivalence-synth rfd4-equivalence-synth &
step layout finish
for check in func-slow func-fast shift-slow shift-fast; do
  step flow-check-$check flow-check-$check &
done
step eco-layout eco-layout
step eco-flow-check eco-flow-check &
step rfd4-layout rfd4-eco
wait

# Checks of the routed layouts, side by side. The flow check, which holds
# slack, router violations, unrouted nets, unconstrained endpoints, unmatched
# constraints, macros and supplies to the rules, runs at every level: here
# for rfd4, above for releases 1.1 and 1.2. The committed abstract is
# held against release 1.1's layout, the access check must fail on faulty
# abstracts, and the top-level trial routes and powers the committed
# abstract. For rfd4 the abstract is also written from its routed layout and
# checked, and the negative test runs on that one.
step equivalence-layout equivalence-layout &
step early early-check &
step floorplan-check floorplan-check &
step floorplan-negative floorplan-check-negative &
step abstract-check abstract-check ABSTRACT_LEF=handoff/recifo_rfd.lef &
step abstract-negative abstract-check-negative &
step top-trial top-trial &
step eco-equivalence eco-equivalence &
step eco-checks eco-checks &
step eco-spare-negative eco-spare-check-negative &
step rfd4-flow-check rfd4-flow-check &
step rfd4-early rfd4-early-check &
step rfd4-equivalence-layout rfd4-equivalence-layout &
step rfd4-abstract rfd4-abstract-ci &
wait

# Results
for log in $logs/flow-check-*.log $logs/floorplan-check.log; do
  grep -E "^FAIL |^(flow_check|check_floorplan|check_spares):" "$log" | sed "s/^/$(basename "$log" .log): /"
done
 for level in eco rfd4; do
  grep -E "^FAIL |^PASS (setup|hold) |^flow_check:" $logs/$level-flow-check.log | sed "s/^/$level-flow-check: /"
done
grep -E "^FAIL |^check_spares:|^PASS spare_used" $logs/eco-checks.log | sed "s/^/eco-checks: /" | cut -c1-200
grep -hE "^rfd eco:" $logs/eco-layout.log
grep -hE "^(FAIL|PASS) negative " $logs/floorplan-negative.log $logs/eco-spare-negative.log
grep -hE "^equivalence .*: exit|SIGNOFF" $logs/equivalence-*.log $logs/eco-equivalence.log $logs/early.log \
  $logs/bench-ci.log $logs/eco-bench-ci.log
grep -HE "^equivalence .*: exit|SIGNOFF" $logs/rfd4-equivalence-*.log $logs/rfd4-early.log $logs/rfd4-bench-ci.log \
  | sed "s|^$logs/||; s|\.log:|: |"
grep -hE "^PASS (rfd4|release11|threshold|corrupt_window|drop_beat|empty_span|watchdog|reaches)|^FAIL " \
  $logs/throughput-*.log | sed "s/^/throughput: /" | cut -c1-160
grep -hE "^(FAIL|PASS negative) |^(check_abstract|check_abstract_access|check_top_trial):|^PASS slack" \
  $logs/abstract-check.log $logs/abstract-negative.log $logs/top-trial.log
grep -hE "^(FAIL|PASS negative) |^(check_abstract|check_abstract_access):" $logs/rfd4-abstract.log | sed "s/^/rfd4-abstract: /"
echo "ci: $(( $(date +%s) - begin )) s in all"
if [ -s $logs/failed.txt ]; then
  echo "ci: failed steps: $(tr '\n' ' ' < $logs/failed.txt)"
  exit 1
fi
echo "ci: every step passed"
