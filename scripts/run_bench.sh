#!/bin/sh
# Build the psch testbench with Verilator and run every bench run.
# Usage: scripts/run_bench.sh [plusargs of one run]
# BENCH_BUILD names the build folder, BENCH_RTL a folder that replaces rtl/.
set -e
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/verif/bench}
rtl=${BENCH_RTL:-rtl}
period_ns=1.25
threads=3

# rtl package first, then the units, the macro models and the bench
sources="$rtl/psch_pkg.sv $(ls $rtl/*.sv | grep -v psch_pkg.sv)"
if [ -f tb/psch_fault_pkg.sv ]; then
  sources="tb/psch_fault_pkg.sv $sources"
fi
if [ -d tb/models ]; then
  sources="$sources $(ls tb/models/*.sv tb/models/*.v 2>/dev/null || true)"
fi
sources="$sources tb/psch_reference.sv tb/psch_tb.sv"

# The RTL's concurrent assertions are compiled in, so a run with a failed
# assertion stops there and fails.
mkdir -p $build
verilator --binary --timing --assert -j $threads -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module psch_tb -Mdir $build/obj -o psch_tb $sources > $build/build.log 2>&1 || {
  grep -E "^%Error" $build/build.log | head -40
  echo "bench build failed, see $build/build.log"
  exit 1
}

if [ $# -gt 0 ]; then
  runs="$*"
else
  runs="+test=workload
+test=latency
+test=random +seed=1
+test=random +seed=2
+test=random +seed=3
+test=reset,token_reset
+test=errors
+test=rates,sustained
+test=fairness,rounds
+test=lists,fill
+test=transmit
+test=control,limits"
fi

rm -f $build/failed
start=$(date +%s.%N)
echo "$runs" | while read -r run; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  begin=$(date +%s.%N)
  $build/obj/psch_tb $run +period_ns=$period_ns > $log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -v "^- \|^FIGURE " $log | tail -n 1)
  printf '%-24s %6.2f s  %s\n' "$name" "$seconds" "$last"
  grep '^FIGURE' $log | sed 's/^/    /'
  if [ "$last" != "BENCH PASS" ] || grep -q "Assertion failed\|^%Error" $log; then
    grep -m 1 '^MISMATCH\|Assertion failed\|^%Error' $log | sed 's/^/    /' || true
    echo "$name" >> $build/failed
  fi
done
echo "total $(echo "$(date +%s.%N) - $start" | bc) s"

if [ -f $build/failed ]; then
  echo "failed: $(cat $build/failed | tr '\n' ' ')"
  exit 1
fi
