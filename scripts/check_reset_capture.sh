#!/usr/bin/env bash
# Reset capture check on the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/checks/reset_capture}
mkdir -p "$out"

# Flatten the RTL to single-bit gates and flip-flops, with the kit cells and
# the SRAM model as black boxes
files="$rtl/pdaf_pkg.sv $(ls "$rtl"/pdaf_*.sv | grep -v -e '/pdaf_pkg.sv$' -e '/pdaf_wsched.sv$' | tr '\n' ' ') $rtl/pdaf_wsched.sv"
models="$root/tb/models/ICGx1_ASAP7_75t_L.sv $root/tb/models/fakeram_256x64.sv"
echo "check_reset_capture: elaborating $(echo $files | wc -w) RTL files"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "read_verilog -sv -lib $models; read_slang $files --top pdaf_wsched; hierarchy -top pdaf_wsched; proc; chformal -remove; flatten; opt_expr; opt_clean; opt_dff; techmap; opt_expr; opt_clean; write_json $out/netlist.json"

echo "check_reset_capture: tracing"
python3 "$root/scripts/check_reset_capture.py" "$out/netlist.json" | tee "$out/report.txt"
