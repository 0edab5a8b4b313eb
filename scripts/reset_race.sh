#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}             # another RTL directory may be given to try a modified copy
work=$root/build/bench/reset_race
mkdir -p "$work"

fail() {
  echo "RESET RACE FAIL: $*"
  exit 1
}

# TOOLS AND SOURCES
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
# Icarus 13 or later is required, because Icarus 12 simulates the lane's staging write condition as
# unknown and would fail every core trial.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "iverilog 13 or later needed, found ${version:-an unknown version}"
for unit in pim_pkg pim_sync pim_ahb_slave pim_status pim_clock_gate pim_bcast_station pim_reset_pipe pim_lane pim_staging_ram pim_acc_ram; do
  [ -f "$rtl/$unit.sv" ] || fail "missing $rtl/$unit.sv"
done
[ -f "$root/tb/reset_race_tb.sv" ] || fail "missing $root/tb/reset_race_tb.sv"
macro_models=$(ls "$rtl"/macro_models/*.sv "$rtl"/macro_models/*.v 2>/dev/null)
[ -n "$macro_models" ] || fail "no macro models in $rtl/macro_models"
cell_models=$(ls "$root"/tb/models/*.v 2>/dev/null)
[ -n "$cell_models" ] || fail "no cell models in tb/models"
sources="$rtl/pim_pkg.sv $(ls "$rtl"/*.sv | grep -v '/pim_pkg\.sv$') $macro_models $cell_models $root/tb/reset_race_tb.sv"

# The command file gives the RTL the testbench's timescale, because the RTL has none of its own.
echo "+timescale+1ns/100fs" >"$work/timescale.f"

# COMPILE
for bench in fabric core read echo; do
  iverilog -g2012 -f "$work/timescale.f" -s "reset_race_${bench}_tb" -o "$work/$bench.vvp" $sources >"$work/${bench}_compile.log" 2>&1 \
    || { cat "$work/${bench}_compile.log"; fail "iverilog could not compile the $bench reset bench"; }
done

# RUN EVERY CASE
# Every case runs before the verdict, so one failure does not hide another.
reasons=""
for bench in fabric core read echo; do
  log=$work/${bench}_run.log
  timeout 120 vvp -n "$work/$bench.vvp" >"$log" 2>&1
  status=$?
  cat "$log"
  failure=$(grep -E "^[A-Z]+ RESET RACE FAIL" "$log" | head -n 1)
  if [ $status -eq 124 ]; then
    reasons="${reasons:+$reasons; }$bench bench stopped after 120 s"
  elif [ $status -ne 0 ]; then
    reasons="${reasons:+$reasons; }vvp exited with $status on the $bench bench"
  elif [ -n "$failure" ]; then
    reasons="${reasons:+$reasons; }${failure#* FAIL: } in the $bench bench"
  elif ! grep -qE "^[A-Z]+ RESET RACE PASS" "$log"; then
    reasons="${reasons:+$reasons; }no verdict from the $bench bench"
  fi
done

[ -z "$reasons" ] || fail "$reasons"
echo "RESET RACE PASS"
exit 0
