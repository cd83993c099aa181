#!/bin/bash
# Usage: tests/run_bench.sh [TEST ...]   (all runs when no test is named)
set -uo pipefail
cd "$(dirname "$0")/.."

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload modes fills fill_pressure conflicts pairs one_set registers reset_tex reset_fab formats all_locked)
fi
period_ns="${PERIOD_NS:-1.0}"
build=build/tb/obj
log=build/tb/logs
mkdir -p "$build" "$log"

# Packages go first.
rtl=$(ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg\.sv$')
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module anatase_bcd_tb -Mdir "$build" -o anatase_bcd_tb \
  tb/bcd_tb_pkg.sv $rtl tb/sram/*.sv tb/bcd_tb_memory.sv tb/bcd_tb_ahb.sv tb/anatase_bcd_tb.sv \
  > "$log/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$log/build.log"
  echo "build failed, see $log/build.log"
  exit 1
fi

failed=0
total=0
printf '%-16s %-6s %8s\n' test result seconds
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  "$build/anatase_bcd_tb" "+test=$test" "+period_ns=$period_ns" > "$log/$test.log" 2>&1
  end=$(date +%s.%N)
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.2f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')
  last=$(grep -v '^- \|^\s*$' "$log/$test.log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log/$test.log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-16s %-6s %8.2f\n' "$test" "$result" "$seconds"
  grep '^FIGURE' "$log/$test.log"
done
printf 'total simulation %.2f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
