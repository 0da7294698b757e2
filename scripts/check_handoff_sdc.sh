#!/usr/bin/env bash
# Hand-off constraints against the block's own
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
odb=${1:-build/pdaf_wsched/final.odb}
views=${2:-build/views}
out=${OUT_DIR:-build/checks/handoff_sdc}
modes=${MODES:-func shift}
corners=${CORNERS:-SS TT FF}
threads=${THREADS:-2}

# The block and the read-back run side by side, so each takes half the threads
half=$((threads / 2 > 0 ? threads / 2 : 1))

# Rounding of the written delays and of the timer's single-precision times
# reached 0.001 ps on run 12, so 0.01 ps still separates it from a real change
tolerance=0.01

rm -rf "$out"
mkdir -p "$out"
for file in "$odb" "$views/pdaf_wsched.v"; do
  if [ ! -s "$file" ]; then
    echo "check_handoff_sdc: FAIL, no $file (run make views first)"
    exit 1
  fi
done

failed=0
compared=0
for mode in $modes; do
  for corner in $corners; do
    case $corner in
      SS) suffix=slow ;;
      TT) suffix=typical ;;
      FF) suffix=fast ;;
      *) echo "FAIL unknown corner $corner"; exit 1 ;;
    esac
    label=${mode}_$corner
    spef=$views/pdaf_wsched_$suffix.spef
    sdc=$views/pdaf_wsched_${mode}_$suffix.sdc
    for file in "$spef" "$sdc"; do
      if [ ! -s "$file" ]; then
        echo "FAIL $label: no $file"
        failed=1
        continue 2
      fi
    done

    # Time the block's own constraints on the final database and the hand-off file on the netlist
    echo "check_handoff_sdc: $label, block on $odb and $(basename "$sdc") on pdaf_wsched.v"
    DESIGN_ODB=$odb CORNER=$corner MODE=$mode SPEF=$spef SLACKS=$out/block_$label.tsv \
      openroad -no_init -exit -threads "$half" scripts/write_handoff_sdc.tcl > "$out/block_$label.log" 2>&1 &
    block=$!
    VIEWS_DIR=$views SDC=$sdc CORNER=$corner MODE=$mode SLACKS=$out/handoff_$label.tsv \
      sta -no_init -exit -threads "$half" scripts/read_handoff_sdc.tcl > "$out/handoff_$label.log" 2>&1 &
    handoff=$!
    session_failed=0
    for pair in block:$block handoff:$handoff; do
      name=${pair%%:*}
      if ! wait "${pair##*:}"; then
        echo "FAIL $label: $name session exited with an error, see $out/${name}_$label.log"
        session_failed=1
      fi
      if grep -E '^(\[ERROR|Error|ERROR|FAIL)' "$out/${name}_$label.log"; then
        echo "FAIL $label: errors in $out/${name}_$label.log"
        session_failed=1
      fi
      grep -E '^(slacks|read back):' "$out/${name}_$label.log"
    done
    if [ $session_failed -ne 0 ]; then
      failed=1
      continue
    fi

    # Compare slack by slack
    if ! tclsh scripts/compare_slacks.tcl "$label" "$out/block_$label.tsv" "$out/handoff_$label.tsv" $tolerance \
        | tee "$out/compare_$label.txt"; then
      failed=1
    fi
    compared=$((compared + 1))
  done
done
if [ $compared -eq 0 ]; then
  echo "FAIL no mode and corner was compared"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "check_handoff_sdc: FAIL"
  exit 1
fi
echo "check_handoff_sdc: PASS"
