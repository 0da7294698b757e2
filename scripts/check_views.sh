#!/usr/bin/env bash
# Hand-off views read back
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
views=${1:-build/views}
out=${OUT_DIR:-build/checks/views}
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out"
failed=0

# Check that every view is there and not empty
expected="pdaf_wsched.gds pdaf_wsched.lef pdaf_wsched.v pdaf_wsched_power.v
  $(for mode in func shift; do for suffix in slow typical fast; do echo pdaf_wsched_${mode}_${suffix}_{early,late}.lib; done; done)
  pdaf_wsched_slow.spef pdaf_wsched_typical.spef pdaf_wsched_fast.spef
  pdaf_wsched_func_slow.sdc pdaf_wsched_func_typical.sdc pdaf_wsched_func_fast.sdc
  pdaf_wsched_shift_slow.sdc pdaf_wsched_shift_typical.sdc pdaf_wsched_shift_fast.sdc"
for name in $expected; do
  if [ ! -s "$views/$name" ]; then
    echo "FAIL $views/$name is missing or empty"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "check_views: FAIL"
  exit 1
fi

# Run one reader and fail on its exit status or on any error in its log
read_back() {
  local label=$1
  shift
  local log=$out/$label.log
  echo "check_views: $label"
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^read back|^model|^pins|^supply|^FAIL' "$log"
  if [ $status -ne 0 ] || grep -qE '^\[ERROR|^Error|^ERROR|Traceback' "$log"; then
    grep -E '^\[ERROR|^Error|^ERROR|Traceback|^RuntimeError' "$log" | head -5
    echo "FAIL $label, exit status $status, see $log"
    failed=1
  fi
}

# Abstract and netlists into OpenROAD
for view in lef pdaf_wsched.v pdaf_wsched_power.v; do
  read_back "openroad_$view" env VIEWS_DIR="$views" VIEW="$view" \
    openroad -no_init -exit -threads "$threads" scripts/read_views.tcl
done

# Timing models with their mode's constraints into OpenSTA
for pair in SS:slow TT:typical FF:fast; do
  corner=${pair%%:*}
  suffix=${pair##*:}
  for mode in func shift; do
    label=sta_${mode}_$suffix
    read_back "$label" env MODEL="$views/pdaf_wsched_${mode}_$suffix" NETLIST="$views/pdaf_wsched.v" \
      SDC="$views/pdaf_wsched_${mode}_$suffix.sdc" MODE=$mode CORNER=$corner WORK_DIR="$out" \
      sta -no_init -exit -threads "$threads" scripts/read_model.tcl
    # A port that the model lacks is only a warning to OpenSTA
    if grep -E "port '[^']*' not found" "$out/$label.log"; then
      echo "FAIL $label: the constraints name ports that the model does not have"
      failed=1
    fi
  done
done

# Parasitics into OpenSTA with the netlist, once: every corner holds the same extraction
read_back sta_parasitics env VIEWS_DIR="$views" CORNER=SS \
  sta -no_init -exit -threads "$threads" scripts/read_parasitics.tcl
for suffix in typical fast; do
  if ! cmp -s "$views/pdaf_wsched_slow.spef" "$views/pdaf_wsched_$suffix.spef"; then
    echo "FAIL pdaf_wsched_$suffix.spef differs from pdaf_wsched_slow.spef"
    failed=1
  fi
done

# Layout into KLayout
read_back klayout_gds klayout -b -r scripts/read_gds.py -rd gds="$views/pdaf_wsched.gds"

if [ $failed -ne 0 ]; then
  echo "check_views: FAIL"
  exit 1
fi
echo "check_views: PASS"
