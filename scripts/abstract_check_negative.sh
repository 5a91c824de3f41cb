#!/usr/bin/env bash
# ============================================================================
# abstract_check_negative.sh  The abstract access check on faulty abstracts
# ============================================================================
#
# scripts/abstract_check_negative.sh DEF FAULTY_COPY_SOURCE OUT_DIR [covered]
#
# The check must fail the release 1.0 abstract (tests/abstract), whose
# obstructions cover every pin, on clearance and edge_access alone, and a
# copy of the given abstract with seeded faults (scripts/abstract_faults.py)
# on full_layers, metal_covered and supply_access alone. Each run must end
# with the check's summary line and exit status 1.
#
# The release 1.0 abstract fits only its own die of 243.0 x 121.5 um. For a
# block of another size, 'covered' puts in its place a copy of the given
# abstract that is obstructed in the same way (abstract_faults.py --covered).
set -uo pipefail
cd "$(dirname "$0")/.."

def=$1
source=$2
out=$3
mkdir -p "$out"
python3 scripts/abstract_faults.py "$source" "$out/recifo_rfd_faults.lef" || exit 1
first=release_1.0
first_lef=tests/abstract/recifo_rfd_v1.0.lef
if [ "${4:-}" = covered ]; then
  first=covered
  first_lef=$out/recifo_rfd_covered.lef
  python3 scripts/abstract_faults.py --covered "$source" "$first_lef" || exit 1
fi

# Both checks run side by side, then each is judged.
run() {
  local name=$1 lef=$2
  RFD_LEF=$lef RFD_DEF=$def openroad -python -exit scripts/check_abstract_access.py > "$out/check_$name.log" 2>&1
  echo $? > "$out/check_$name.status"
}
rm -f "$out"/check_*.log "$out"/check_*.status
run "$first" "$first_lef" &
run seeded_faults "$out/recifo_rfd_faults.lef" &
wait

failed=0
expect() {
  local name=$1 wanted=$2
  local log=$out/check_$name.log
  local status
  status=$(cat "$out/check_$name.status" 2>/dev/null || echo none)
  local got
  got=$(grep -E "^FAIL " "$log" | awk '{print $2}' | sort | tr '\n' ' ' | sed 's/ $//')
  if [ "$status" = 1 ] && grep -q "^check_abstract_access: " "$log" && [ "$got" = "$wanted" ]; then
    echo "PASS negative $name: the check failed on {$got}, as it must"
  else
    echo "FAIL negative $name: exit $status, failed on {$got}, expected {$wanted}"
    tail -5 "$log" | sed 's/^/     /'
    failed=1
  fi
}
expect "$first" "clearance edge_access"
expect seeded_faults "full_layers metal_covered supply_access"
exit $failed
