#!/usr/bin/env bash
# Timing models against the block's own port paths
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
odb=${1:-build/pdaf_wsched/final.odb}
views=${VIEWS_DIR:-build/views}
out=${OUT_DIR:-build/checks/model}
threads=${THREADS:-4}
mkdir -p "$out"
for file in "$odb" "$views/pdaf_wsched_slow.spef" "$views/pdaf_wsched.v"; do
  if [ ! -s "$file" ]; then
    echo "compare_timing_model: FAIL, no $file (run make views first)"
    exit 1
  fi
done

# Time each mode and corner on the block and on its model
failed=0
for run in func:SS:slow shift:SS:slow func:TT:typical func:FF:fast; do
  IFS=: read -r mode corner suffix <<< "$run"
  echo "compare_timing_model: block in $mode at $corner"
  if ! DESIGN_ODB=$odb SPEF=$views/pdaf_wsched_slow.spef CORNER=$corner MODE=$mode \
      openroad -no_init -exit -threads "$threads" scripts/report_port_paths.tcl > "$out/block_${mode}_$corner.log" 2>&1; then
    echo "FAIL block session, see $out/block_${mode}_$corner.log"
    failed=1
  fi
  grep '^port_clock' "$out/block_${mode}_$corner.log"
  echo "compare_timing_model: model in $mode at $corner"
  if ! LIBERTY=$views/pdaf_wsched_$suffix.lib NETLIST=$views/pdaf_wsched.v SDC=constraints/$mode.sdc \
      MODE=$mode CORNER=$corner WORK_DIR=$out \
      sta -no_init -exit -threads "$threads" scripts/report_port_paths.tcl > "$out/model_${mode}_$corner.log" 2>&1; then
    echo "FAIL model session, see $out/model_${mode}_$corner.log"
    failed=1
  fi
done
if grep -hE '^(Error|\[ERROR)' "$out"/block_*.log "$out"/model_*.log; then
  failed=1
fi

# Join the two on mode, corner, group and check
grep -h '^port block' "$out"/block_*.log | sort -k3,6 > "$out/block.txt"
grep -h '^port model' "$out"/model_*.log | sort -k3,6 > "$out/model.txt"
join -j1 -o 1.2,1.3,1.4,1.5,1.6,2.6 \
  <(awk '{print $3"/"$4"/"$5"/"$6, $3, $4, $5, $6, $7}' "$out/block.txt" | sort) \
  <(awk '{print $3"/"$4"/"$5"/"$6, $3, $4, $5, $6, $7}' "$out/model.txt" | sort) |
  awk 'BEGIN { printf "%-6s %-6s %-14s %-6s %9s %9s %9s\n", "mode", "corner", "ports", "check", "block", "model", "model-block" }
    $5 == "none" || $6 == "none" { printf "%-6s %-6s %-14s %-6s %9s %9s %9s\n", $1, $2, $3, $4, $5, $6, "-"; next }
    { printf "%-6s %-6s %-14s %-6s %9.1f %9.1f %9.1f\n", $1, $2, $3, $4, $5, $6, $6 - $5 }' > "$out/compare.txt"
cat "$out/compare.txt"
rows=$(($(wc -l < "$out/compare.txt") - 1))
if [ "$rows" -ne 96 ]; then
  echo "FAIL $rows rows in the comparison, expected 96 (4 runs, 12 port groups, 2 checks)"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "compare_timing_model: FAIL"
  exit 1
fi
echo "compare_timing_model: done, table in $out/compare.txt"
