#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}             # another RTL directory may be given to try a modified copy
work=$root/build/bench/xcheck
mkdir -p "$work"

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# TOOLS AND SOURCES
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
for file in "$rtl/pim_pkg.sv" "$rtl/valongo_pim.sv" "$rtl/pim_lane.sv" "$rtl/pim_regs.sv" "$root/tb/xcheck_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
macro_models=$(ls "$rtl"/macro_models/*.sv "$rtl"/macro_models/*.v 2>/dev/null)
[ -n "$macro_models" ] || fail "no macro models in $rtl/macro_models"
cell_models=$(ls "$root"/tb/models/*.v 2>/dev/null)
[ -n "$cell_models" ] || fail "no cell models in tb/models"
sources="$rtl/pim_pkg.sv $(ls "$rtl"/*.sv | grep -v '/pim_pkg\.sv$') $macro_models $cell_models $root/tb/xcheck_tb.sv"

# COMPILE AND RUN
iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" $sources >"$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; fail "iverilog could not compile the design"; }
vvp -n "$work/xcheck.vvp" >"$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^XCHECK FAIL" "$work/run.log" && fail "unknown control output after reset"
grep -q "^XCHECK PASS" "$work/run.log" || fail "no verdict from the simulation"
exit 0
