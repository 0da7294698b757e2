#!/usr/bin/env bash
# Reset release check in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/checks/reset_release}
seed=${SEED:-1}
resets=${RESETS:-48}
mkdir -p "$out"

# Elaborate the RTL to plain Verilog, which Icarus reads. The RTL's own
# assertions are dropped because they fire on the unknown state before the first reset.
files="$rtl/pdaf_pkg.sv $(ls "$rtl"/pdaf_*.sv | grep -v -e '/pdaf_pkg.sv$' -e '/pdaf_wsched.sv$' | tr '\n' ' ') $rtl/pdaf_wsched.sv"
models="$root/tb/models/ICGx1_ASAP7_75t_L.sv $root/tb/models/fakeram_256x64.sv"
echo "check_reset_release: elaborating $(echo $files | wc -w) RTL files from $rtl"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "read_slang $files $models --top pdaf_wsched; hierarchy -top pdaf_wsched; proc; chformal -remove; bwmuxmap; opt_clean; write_verilog -noattr $out/elaborated.v"

# Simulate random traffic through repeated resets of both domains
echo "check_reset_release: simulating $resets resets, seed $seed"
iverilog -g2012 -o "$out/reset_release.vvp" -s reset_release_tb "$out/elaborated.v" "$root/scripts/reset_release_tb.sv"
vvp -n "$out/reset_release.vvp" +seed="$seed" +resets="$resets" | tee "$out/reset_release.log"

if grep -q "RELEASE FAIL" "$out/reset_release.log" || ! grep -q "^RELEASE PASS" "$out/reset_release.log"; then
  echo "check_reset_release: FAIL"
  exit 1
fi
echo "check_reset_release: PASS"
