#!/bin/sh
# Correlator and crossbar unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/corr/unit"
mkdir -p "$build"
cd "$root" || exit 1

# Simulate the clock gate behaviourally, since the kit ships no model of
# its gate cell. Sampling the enable on the falling edge stands in for the
# latch, because every enable in zero-delay simulation settles while the
# clock is high.
gate="$build/pdaf_clock_gate.sv"
cat > "$gate" <<'MODEL'
module pdaf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic enable_latched;
  always_ff @(negedge clk) begin
    enable_latched <= enable | test_enable;
  end
  assign gated_clk = clk & enable_latched;
endmodule
MODEL

# Build the bench
echo "building tb_corr"
verilator --binary --timing -j "${NUM_CORES:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_corr -Mdir "$build/obj" -o tb_corr \
  rtl/pdaf_pkg.sv rtl/pdaf_bank_arbiter.sv rtl/pdaf_crossbar.sv rtl/pdaf_correlator.sv \
  rtl/pdaf_bank_ram.sv tb/models/fakeram_256x64.sv "$gate" \
  tests/unit/corr/tb_corr.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "FAIL: tb_corr did not build"
  exit 1
fi

# Run each test
status=0
for test in rate limits contention; do
  for seed in 1 2; do
    echo "running $test seed $seed"
    "$build/obj/tb_corr" +test=$test +seed=$seed > "$build/$test.$seed.log" 2>&1
    grep -E '^(rate|limits|contention|latency):' "$build/$test.$seed.log"
    if grep -q "^tb_corr $test: .*, PASS$" "$build/$test.$seed.log" && ! grep -q FAIL "$build/$test.$seed.log"; then
      echo "PASS: $test seed $seed"
    else
      grep -m 10 FAIL "$build/$test.$seed.log"
      echo "FAIL: $test seed $seed"
      status=1
    fi
  done
done
exit $status
