#!/bin/sh
# Run the track unit tests
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/track
jobs=${NUM_CORES:-4}
seconds=${TRACK_RUN_SECONDS:-60}
mkdir -p "$out"

# Generate vectors and compare the arithmetic with the reference model
python3 "$root/tests/unit/track/track_vectors.py" --out "$out/vectors"
python3 "$root/tests/unit/track/track_vectors.py" --compare 20000

# Build the testbench
echo "build: verilator"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --assert \
  -Mdir "$out/obj" --top-module track_tb -o track_tb \
  "$root/rtl/pdaf_pkg.sv" "$root/rtl/pdaf_track_multiplier.sv" "$root/rtl/pdaf_track_divider.sv" \
  "$root/rtl/pdaf_track_curve.sv" "$root/rtl/pdaf_track_fit.sv" "$root/rtl/pdaf_track_reorder.sv" \
  "$root/rtl/pdaf_track_filter.sv" "$root/rtl/pdaf_track.sv" "$root/tests/unit/track/track_tb.sv" \
  > "$out/verilator.log" 2>&1 || { echo "FAIL: build, see $out/verilator.log"; exit 1; }

# Run every scenario
# The bench's own watchdog needs simulated time to advance, so each run also
# has a limit in seconds, which catches a loop that never leaves a time step.
status=0
for run in "curve +seed=1" "curve +seed=2 +full_rate" "filter +seed=3" "filter +seed=4 +full_rate" \
           "reorder +seed=5" "reorder +seed=6 +full_rate" "rate +seed=7"; do
  name=${run%% *}
  options=${run#* }
  seed=${options#+seed=}
  log="$out/$name.${seed%% *}.log"
  echo "running $name $options"
  code=0
  timeout "$seconds" "$out/obj/track_tb" +vectors="$out/vectors/$name.hex" $options > "$log" 2>&1 || code=$?
  if [ "$code" -eq 124 ]; then
    echo "FAIL: $name $options still running after $seconds s, stopped" >> "$log"
  fi
  grep -E '^(track:|FAIL)' "$log" | tail -4
  if grep -q "TRACK TEST PASS" "$log"; then
    echo "PASS $name $options"
  else
    echo "FAIL $name $options"
    status=1
  fi
done
exit $status
