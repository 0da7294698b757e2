#!/bin/sh
# Band writer and scheduler unit tests

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/sched/unit
mkdir -p "$out"
status=0

# Build and run one bench
run_bench() {
  bench=$1
  shift
  echo "building $bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${NUM_CORES:-4}" \
      --top-module "$bench" -Mdir "$out/$bench" "$@" "$root/tests/unit/sched/$bench.sv" \
      > "$out/$bench.build.log" 2>&1; then
    echo "FAIL $bench (build, see $out/$bench.build.log)"
    status=1
    return
  fi
  echo "running $bench"
  "$out/$bench/V$bench" | tee "$out/$bench.log" | grep -v "beats left"
  if tail -n 20 "$out/$bench.log" | grep -q "^$bench PASS"; then
    echo "PASS $bench"
  else
    echo "FAIL $bench"
    status=1
  fi
}

run_bench band_writer_tb "$root/rtl/pdaf_pkg.sv" "$root/rtl/pdaf_band_writer.sv"
run_bench scheduler_tb "$root/rtl/pdaf_pkg.sv" "$root/rtl/pdaf_band_writer.sv" "$root/rtl/pdaf_scheduler.sv"

exit $status
