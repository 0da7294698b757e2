#!/usr/bin/env bash
# Timing models against the block, port by port
set -uo pipefail
export LC_ALL=C

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
odb=${1:-build/pdaf_wsched/final.odb}
views=${VIEWS_DIR:-build/views}
out=${OUT_DIR:-build/checks/model}
threads=${THREADS:-4}
runs=${RUNS:-"func:SS:slow func:TT:typical func:FF:fast shift:SS:slow shift:TT:typical shift:FF:fast"}
# A model may be this far on the safe side of the block, in ps
max_margin=25
mkdir -p "$out"
rm -f "$out"/block_*.log "$out"/model_*.log
for file in "$odb" "$views/pdaf_wsched_slow.spef" "$views/pdaf_wsched.v"; do
  if [ ! -s "$file" ]; then
    echo "compare_timing_model: FAIL, no $file (run make views first)"
    exit 1
  fi
done

# Time each mode and corner on the block and on its model
failed=0
for run in $runs; do
  IFS=: read -r mode corner suffix <<< "$run"
  echo "compare_timing_model: block in $mode at $corner"
  if ! DESIGN_ODB=$odb SPEF=$views/pdaf_wsched_slow.spef CORNER=$corner MODE=$mode \
      openroad -no_init -exit -threads "$threads" scripts/report_port_paths.tcl > "$out/block_${mode}_$corner.log" 2>&1; then
    echo "FAIL block session, see $out/block_${mode}_$corner.log"
    failed=1
  fi
  grep -h '^ports:' "$out/block_${mode}_$corner.log"
  echo "compare_timing_model: model pdaf_wsched_${mode}_$suffix in $mode at $corner"
  if ! MODEL=$views/pdaf_wsched_${mode}_$suffix NETLIST=$views/pdaf_wsched.v SDC=constraints/$mode.sdc \
      MODE=$mode CORNER=$corner WORK_DIR=$out \
      sta -no_init -exit -threads "$threads" scripts/report_port_paths.tcl > "$out/model_${mode}_$corner.log" 2>&1; then
    echo "FAIL model session, see $out/model_${mode}_$corner.log"
    failed=1
  fi
  grep -h '^ports:' "$out/model_${mode}_$corner.log"
  for side in block model; do
    if ! grep -q '^ports:' "$out/${side}_${mode}_$corner.log"; then
      echo "FAIL $side session in $mode at $corner reported no ports"
      failed=1
    fi
  done
done
if grep -hE '^(Error|\[ERROR|FAIL)' "$out"/block_*.log "$out"/model_*.log; then
  failed=1
fi

# Join the ports on mode, corner, port, check and edge
# The safe side is an earlier latest input, a later earliest input, a later
# latest output and an earlier earliest output.
grep -h '^port block' "$out"/block_*.log | awk '{print $3"/"$4"/"$5"/"$6"/"$7, $8, $9}' | sort > "$out/block.txt"
grep -h '^port model' "$out"/model_*.log | awk '{print $3"/"$4"/"$5"/"$6"/"$7, $8, $9}' | sort > "$out/model.txt"
join -a1 -a2 -e missing -o 0,1.2,1.3,2.2,2.3 "$out/block.txt" "$out/model.txt" |
  awk -v limit=$max_margin '
    BEGIN { printf "%-6s %-6s %-18s %-8s %-4s %10s %10s %8s  %s\n", "mode", "corner", "port", "check", "edge", "block", "model", "margin", "result" }
    {
      split($1, key, "/")
      mode = key[1]; corner = key[2]; port = key[3]; check = key[4]; edge = key[5]
      block = $2; model = $4
      if (block == "missing" || model == "missing") {
        result = "FAIL, reported by one side only"; margin = "-"
      } else if (block == "none" && model == "none") {
        result = "untimed in both (" $3 ")"; margin = "-"
      } else if (block == "none" || model == "none") {
        result = "FAIL, timed on one side only (block " $3 ", model " $5 ")"; margin = "-"
      } else {
        margin = (check == "setup" || check == "earliest") ? block - model : model - block
        result = (margin < 0) ? "FAIL, optimistic" : (margin > limit) ? "FAIL, over " limit " ps" : "ok"
        margin = sprintf("%.3f", margin)
      }
      printf "%-6s %-6s %-18s %-8s %-4s %10s %10s %8s  %s\n", mode, corner, port, check, edge, block, model, margin, result
    }' > "$out/compare.txt"
grep ' FAIL' "$out/compare.txt" | sed 's/^/FAIL port /'
if grep -q ' FAIL' "$out/compare.txt"; then
  failed=1
fi
rows=$(($(wc -l < "$out/compare.txt") - 1))
if [ "$rows" -eq 0 ]; then
  echo "FAIL no port compared"
  failed=1
fi

# Sum up each mode, corner and check
echo "compare_timing_model: margin on the safe side (ps), per mode, corner and check"
awk 'NR > 1 && $8 != "-" {
    key = $1 " " $2 " " $4
    if (!(key in low) || $8 + 0 < low[key]) { low[key] = $8 + 0; lowport[key] = $3 " " $5 }
    if (!(key in high) || $8 + 0 > high[key]) { high[key] = $8 + 0; highport[key] = $3 " " $5 }
    count[key]++
  }
  NR > 1 && $8 == "-" { untimed[$1 " " $2 " " $4]++ }
  END {
    for (key in count) printf "  %-22s %4d edges, %7.3f (%s) to %7.3f (%s)%s\n", key, count[key], low[key], lowport[key], high[key], highport[key], \
      (key in untimed) ? sprintf(", %d untimed", untimed[key]) : ""
  }' "$out/compare.txt" | sort

# Clock tree path arcs within the register range
grep -h '^tree block' "$out"/block_*.log | awk '{print $3"/"$4"/"$5"/"$6, $7, $8}' | sort > "$out/tree_block.txt"
grep -h '^tree model' "$out"/model_*.log | awk '{print $3"/"$4"/"$5"/"$6, $7, $8}' | sort > "$out/tree_model.txt"
echo "compare_timing_model: clock tree path arcs (model) within the register range (block), ps"
join -a1 -a2 -e missing -o 0,1.2,1.3,2.2,2.3 "$out/tree_block.txt" "$out/tree_model.txt" |
  awk '{
    split($1, key, "/")
    label = sprintf("%s %s %s %s", key[1], key[2], key[3], key[4])
    if ($2 == "missing" || $4 == "missing") {
      printf "FAIL tree %s: reported by one side only\n", label; next
    }
    inside = ($4 + 0 >= $2 + 0 && $5 + 0 <= $3 + 0 && $4 + 0 <= $5 + 0)
    printf "%s tree %s: block %.3f to %.3f, model %.3f to %.3f\n", inside ? "ok  " : "FAIL", label, $2, $3, $4, $5
  }' | tee "$out/tree.txt"
if grep -q '^FAIL' "$out/tree.txt" || [ ! -s "$out/tree.txt" ]; then
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "compare_timing_model: FAIL, table in $out/compare.txt"
  exit 1
fi
echo "compare_timing_model: PASS, $rows rows, table in $out/compare.txt"
