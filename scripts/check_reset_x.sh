#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/checks/reset_x}
mkdir -p "$out"

# Elaborate the RTL to plain Verilog, which Icarus reads. Assertions are dropped
# because they fire on the unknown state before reset, which is what this run starts from.
files="$rtl/pdaf_pkg.sv $(ls "$rtl"/pdaf_*.sv | grep -v -e '/pdaf_pkg.sv$' -e '/pdaf_wsched.sv$' | tr '\n' ' ') $rtl/pdaf_wsched.sv"
models="$root/tb/models/ICGx1_ASAP7_75t_L.sv $root/tb/models/fakeram_256x64.sv"
echo "check_reset_x: elaborating $(echo $files | wc -w) RTL files"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "read_slang $files $models --top pdaf_wsched; hierarchy -top pdaf_wsched; proc; chformal -remove; bwmuxmap; opt_clean; write_verilog -noattr $out/elaborated.v"

# Simulate from an unknown start through both resets
echo "check_reset_x: simulating"
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb "$out/elaborated.v" "$root/scripts/reset_x_tb.v"
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"

if grep -q "XCHECK FAIL" "$out/reset_x.log" || ! grep -q "^XCHECK PASS" "$out/reset_x.log"; then
  echo "check_reset_x: FAIL"
  exit 1
fi
echo "check_reset_x: PASS"
