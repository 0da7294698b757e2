#!/usr/bin/env bash
# Configuration unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${CONFIG_TEST_OUT:-$root/build/cfg/unit}
seeds=${CONFIG_TEST_SEEDS:-"1 2 3"}
flags=(--binary --timing -j "${NUM_CORES:-4}" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique)
failures=0

mkdir -p "$out"
cd "$root"

# build one bench
build() {
  local top=$1
  shift
  echo "build $top"
  if ! verilator "${flags[@]}" --Mdir "$out/$top" --top-module "$top" "$@" > "$out/$top.build.log" 2>&1; then
    echo "FAIL build $top (see $out/$top.build.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# run one bench and judge its last line
run() {
  local top=$1
  local name=$2
  shift 2
  local log="$out/$name.log"
  "$out/$top/V$top" "$@" > "$log" 2>&1
  grep -E "^(test|  |FAIL)" "$log" | head -40
  if tail -n 5 "$log" | grep -q "^$top: PASS"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $log)"
    failures=$((failures + 1))
  fi
}

if build reset_sync_tb rtl/pdaf_sync.sv rtl/pdaf_reset_sync.sv rtl/pdaf_clock_gate.sv \
    tb/models/ICGx1_ASAP7_75t_L.sv tests/unit/config/reset_sync_tb.sv; then
  run reset_sync_tb reset_sync +verilator+rand+reset+2
fi

if build config_tb rtl/pdaf_pkg.sv rtl/pdaf_sync.sv rtl/pdaf_reset_sync.sv \
    rtl/pdaf_ring_node.sv rtl/pdaf_config_sync.sv tests/unit/config/config_tb.sv; then
  for seed in $seeds; do
    for test in framing apply resets; do
      run config_tb "config_${test}_seed$seed" +test=$test +verilator+rand+reset+2 +verilator+seed+$seed
    done
  done
fi

if [ "$failures" -eq 0 ]; then
  echo "config unit tests: PASS"
else
  echo "config unit tests: FAIL ($failures)"
  exit 1
fi
