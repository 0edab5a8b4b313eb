#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
netlist=${2:-$root/build/$level/final.v}
lane_netlist=${LANE_NETLIST:-$root/build/pim_lane/final.v}
work=${SCAN_SHIFT_WORK:-$root/build/scan_shift/$level}
simulator=${SIMULATOR:-verilator}
threads=${THREADS:-4}
python=${PYTHON:-/usr/bin/python3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
run_limit=${SCAN_SHIFT_TIMEOUT:-3600}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

seconds() {
  echo $(( $(date +%s) - $1 ))
}

# LEVEL AND NETLISTS
case $level in
  pim_lane)
    netlists=("$netlist")
    define=SCAN_LANE
    ;;
  valongo_pim)
    netlists=("$netlist" "$lane_netlist")
    define=SCAN_TOP
    ;;
  *)
    fail "level must be pim_lane or valongo_pim, not '$level'"
    ;;
esac
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "no netlist $file"
done
models=("$root"/tb/models/*.v "$root"/rtl/macro_models/*.sv)
for file in "${models[@]}" "$root/tb/scan_shift_tb.sv" "$root/scripts/scan_chains.py"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$flow_home/platforms/asap7/lib/NLDM" ] || fail "no ASAP7 Liberty under $flow_home"
rm -rf "$work"
mkdir -p "$work"

# TOOLS
case $simulator in
  verilator) tools="verilator timeout" ;;
  icarus) tools="iverilog vvp timeout" ;;
  *) fail "SIMULATOR must be verilator or icarus" ;;
esac
for tool in $python $tools; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done

# CHAINS FROM THE NETLIST
start=$(date +%s)
model_args=()
for file in "${models[@]}"; do model_args+=(--models "$file"); done
netlist_args=()
for file in "${netlists[@]}"; do netlist_args+=(--netlist "$file"); done
$python "$root/scripts/scan_chains.py" --top "$level" "${netlist_args[@]}" "${model_args[@]}" \
  --liberty-dir "$flow_home/platforms/asap7/lib/NLDM" --synchronizer '_sync\.stage\[[0-9]+\]' \
  --cells-out "$work/cells.v" --chains-out "$work/scan_chains.svh" \
  >"$work/chains.log" 2>&1
trace_status=$?
cat "$work/chains.log"
echo "chain trace: $(seconds $start) s"
[ -s "$work/scan_chains.svh" ] || fail "the chain trace wrote no chain table (exit $trace_status)"
traced=$(sed -n 's/^localparam int TRACED = \([0-9]*\);/\1/p' "$work/scan_chains.svh")
[ -n "$traced" ] || fail "no chain count in $work/scan_chains.svh"
expected=$(( traced + $(grep -c '^SCAN FAIL chain' "$work/chains.log") ))
[ "$traced" -gt 0 ] || fail "no intact chain to shift"

# COMPILE
start=$(date +%s)
sources=("$work/cells.v" "${models[@]}" "${netlists[@]}" "$root/tb/scan_shift_tb.sv")
if [ "$simulator" = verilator ]; then
  verilator --binary --timing --top-module scan_shift_tb +define+$define +incdir+"$work" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -j "$threads" --Mdir "$work/obj" -o scan_shift -CFLAGS -O1 "${sources[@]}" >"$work/compile.log" 2>&1 \
    || { tail -30 "$work/compile.log"; fail "Verilator could not build the testbench"; }
  binary=("$work/obj/scan_shift")
else
  iverilog -g2012 -s scan_shift_tb -D$define -I "$work" -o "$work/scan_shift.vvp" "${sources[@]}" \
    >"$work/compile.log" 2>&1 || { tail -30 "$work/compile.log"; fail "iverilog could not compile the testbench"; }
  binary=(vvp -n "$work/scan_shift.vvp")
fi
echo "compile: $(seconds $start) s"

# SHIFT
start=$(date +%s)
timeout "$run_limit" "${binary[@]}" >"$work/run.log" 2>&1
run_status=$?
grep '^SCAN' "$work/run.log"
echo "shift: $(seconds $start) s"
[ $run_status -eq 0 ] || { tail -20 "$work/run.log"; fail "the simulation exited with $run_status"; }
grep -q '^SCAN DONE' "$work/run.log" || fail "no verdict from the simulation"
passed=$(grep -c '^SCAN PASS chain' "$work/run.log")
grep -q '^SCAN FAIL' "$work/run.log" && fail "$passed of $expected chains shift correctly"
[ $trace_status -eq 0 ] || fail "the chain trace failed, and $passed of $expected chains shift correctly"
[ "$passed" -eq "$expected" ] || fail "$passed of $expected chains passed"
echo "SCAN PASS: $passed chains of $level"
