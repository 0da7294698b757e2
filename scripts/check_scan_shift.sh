#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-${DESIGN_ODB:-$root/build/pdaf_wsched/final.odb}}
out=${SCAN_DIR:-$root/build/scan}
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
models="$root/tb/models/fakeram_256x64.sv"
start=$SECONDS

fail() {
  echo "check_scan_shift: FAIL, $*"
  exit 1
}

# Run a step under a time limit and fail on a tool error
run_step() {
  local name=$1 limit=$2 log=$3
  shift 3
  timeout "$limit" "$@" >"$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    fail "$name timed out after $limit s (see $log)"
  elif [ $status -ne 0 ]; then
    tail -n 12 "$log"
    fail "$name exited with $status (see $log)"
  fi
}

if [ ! -f "$odb" ]; then
  fail "no database at $odb"
fi
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/sim.log"
if [ -n "${SCAN_NETLIST:-}" ]; then
  netlist=$SCAN_NETLIST
  [ -f "$netlist" ] || fail "no netlist at $netlist"
else
  netlist=$out/netlist.v
  rm -f "$netlist"
fi

# Trace the chains and write the netlist
echo "check_scan_shift: reading $odb"
export DESIGN_ODB=$odb SCAN_DIR=$out
run_step "chain trace" 900 "$out/chains.log" openroad -no_init -exit -threads 4 "$root/scripts/scan_shift_chains.tcl"
grep '^scan chains:' "$out/chains.log"
[ "$(wc -l <"$out/chains.txt")" -eq 9 ] || fail "expected 9 chains in $out/chains.txt"
echo "check_scan_shift: simulating $netlist"

# Build cell models from the typical Liberty of each Vt
echo "check_scan_shift: building cell models"
reads=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$lib" ] || fail "no $group $vt Liberty in $lib_dir"
    reads="$reads read_liberty -ignore_miss_func $lib;"
  done
done
run_step "yosys" 600 "$out/cells.log" yosys -q -p "$reads opt_clean -purge; write_verilog -noattr $out/cells.v"

# Give every clock gate size in the netlist the gate model, which Liberty lacks
for cell in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_L\b/$cell/" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" > "$out/$cell.sv"
  models="$models $out/$cell.sv"
done
echo "check_scan_shift: clock gate models for $(echo "$models" | grep -o 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | tr '\n' ' ')"

# Compile the gate-level netlist
# C++ is built at -O0, because the compiler takes several times longer at -Os than the run it saves.
echo "check_scan_shift: compiling with Verilator, several minutes"
rm -rf "$out/obj"
run_step "verilator" 3600 "$out/verilate.log" verilator --binary --timing -j 4 --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$out/obj" -o scan_shift_sim \
  "$netlist" "$out/cells.v" $models "$root/scripts/scan_shift_tb.sv"

# Shift every chain
echo "check_scan_shift: shifting"
timeout 900 "$out/obj/scan_shift_sim" "+chains=$out/chains.txt" 2>&1 | tee "$out/sim.log" | grep '^scan shift'
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))
if [ "$status" -eq 124 ]; then
  fail "simulation timed out after 900 s"
elif [ "$status" -ne 0 ]; then
  fail "simulation exited with $status after $elapsed s"
elif ! grep -q '^scan shift: PASS$' "$out/sim.log" || grep -q 'FAIL' "$out/sim.log"; then
  fail "no pass line in $out/sim.log"
fi
echo "check_scan_shift: PASS, 9 chains in $elapsed s"
