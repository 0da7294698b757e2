#!/usr/bin/env bash
# Read latency check in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/checks/read_latency}
mkdir -p "$out"

# Build the crossbar, the eight banks and one correlator around the bench
echo "check_read_latency: building"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module read_latency_tb \
  -Mdir "$out/obj" -o read_latency \
  "$rtl/pdaf_pkg.sv" "$rtl/pdaf_sync.sv" "$rtl/pdaf_clock_gate.sv" "$rtl/pdaf_bank_arbiter.sv" \
  "$rtl/pdaf_crossbar.sv" "$rtl/pdaf_bank_ram.sv" "$rtl/pdaf_correlator.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/tb/models/fakeram_256x64.sv" \
  "$root/scripts/read_latency_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "check_read_latency: FAIL (build)"; exit 1; }

echo "check_read_latency: running"
"$out/obj/read_latency" | tee "$out/read_latency.log"

if grep -q "LATENCY FAIL" "$out/read_latency.log" || ! grep -q "^LATENCY PASS" "$out/read_latency.log"; then
  echo "check_read_latency: FAIL"
  exit 1
fi
echo "check_read_latency: PASS"
