#!/usr/bin/env bash
# Model comparison on a damaged model
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
odb=${1:-build/pdaf_wsched/final.odb}
views=${VIEWS_DIR:-build/views}
out=${OUT_DIR:-build/checks/model_fail}
model=pdaf_wsched_func_slow
for side in early late; do
  if [ ! -s "$views/${model}_$side.lib" ]; then
    echo "compare_timing_model_fail: FAIL, no $views/${model}_$side.lib (run make views first)"
    exit 1
  fi
done

# Copy the views that the comparison reads
rm -rf "$out"
mkdir -p "$out/views"
for file in pdaf_wsched.v pdaf_wsched_slow.spef ${model}_early.lib ${model}_late.lib; do
  cp "$views/$file" "$out/views/$file"
done

# Move one arc in the late library
# The rise setup arc of ph_valid goes 10 ps down, which lets the input arrive
# later than the block allows, and the rise max_clock_tree_path arc of clk
# goes 50 ps up, past the latest register of the block.
move_arc() {
  local pin=$1 type=$2 table=$3 step=$4 file=$5
  awk -v pin="$pin" -v type="$type" -v table="$table" -v step="$step" '
    index($0, "pin(\"" pin "\")") { in_pin = 1 }
    in_pin && index($0, "timing_type : " type ";") { in_type = 1 }
    in_type && index($0, table "(") { in_table = 1 }
    in_table && /values\(/ && !done {
      match($0, /"[-0-9.]+"/)
      old = substr($0, RSTART + 1, RLENGTH - 2)
      sub(/"[-0-9.]+"/, sprintf("\"%.5f\"", old + step))
      printf "compare_timing_model_fail: %s %s %s %s -> %.5f\n", pin, type, table, old, old + step > "/dev/stderr"
      done = 1
    }
    { print }
    END { if (!done) exit 1 }' "$file" > "$file.new" && mv "$file.new" "$file"
}
if ! move_arc ph_valid setup_rising rise_constraint -10 "$out/views/${model}_late.lib" \
    || ! move_arc clk max_clock_tree_path cell_rise 50 "$out/views/${model}_late.lib"; then
  echo "compare_timing_model_fail: FAIL, an arc to move is missing from ${model}_late.lib"
  exit 1
fi

# Run the comparison in the functional mode at SS and expect it to fail at both arcs alone
OUT_DIR=$out/check VIEWS_DIR=$out/views RUNS=func:SS:slow scripts/compare_timing_model.sh "$odb" > "$out/compare.log" 2>&1
status=$?
grep -E '^FAIL|^compare_timing_model: (PASS|FAIL)' "$out/compare.log"
if [ $status -ne 0 ] && [ "$(grep -c '^FAIL' "$out/compare.log")" -eq 2 ] \
    && grep -qE '^FAIL port func +SS +ph_valid +setup +rise .*FAIL, optimistic' "$out/compare.log" \
    && grep -q '^FAIL tree func SS clk rise' "$out/compare.log"; then
  echo "compare_timing_model_fail: PASS, the comparison failed at ph_valid and at the clk tree arc alone (exit status $status)"
  exit 0
fi
echo "compare_timing_model_fail: FAIL, the comparison did not fail at exactly the two moved arcs (exit status $status), see $out/compare.log"
exit 1
