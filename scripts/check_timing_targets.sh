#!/usr/bin/env bash
# Grant loop and clock tree targets at every corner
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
odb=${1:-build/pdaf_wsched/final.odb}
out=${OUT_DIR:-build/checks/timing}
threads=${THREADS:-4}
mkdir -p "$out"
if [ ! -f "$odb" ]; then
  echo "check_timing_targets: FAIL, no database $odb"
  exit 1
fi

# Extract afresh in the first session
export DESIGN_ODB=$odb SPEF=$out/design.spef
rm -f "$SPEF"

failed=0
run() {
  local script=$1 corner=$2 mode=$3
  local log=$out/$(basename "$script" .tcl)_${mode}_${corner}.log
  echo "check_timing_targets: $script at $corner in $mode"
  if CORNER=$corner MODE=$mode openroad -no_init -threads "$threads" -exit "$script" > "$log" 2>&1; then
    grep -E '^(ok|FAIL|grant_loop at)' "$log"
  else
    grep -E '^(ok|FAIL|grant_loop at)' "$log"
    echo "FAIL $script at $corner in $mode, see $log"
    failed=1
  fi
}

# Grant loop at the slow and fast corners
run scripts/check_grant_loop.tcl SS func
run scripts/check_grant_loop.tcl FF func

# Reset pins to the gated ports at the slow corner
run scripts/check_reset_ports.tcl SS func

# Clock tree in both modes at every corner
for mode in func shift; do
  for corner in SS TT FF; do
    run scripts/check_clock_tree.tcl $corner $mode
  done
done

if [ $failed -ne 0 ]; then
  echo "check_timing_targets: FAIL"
  exit 1
fi
echo "check_timing_targets: PASS"
