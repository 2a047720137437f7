#!/bin/sh
# Four-state reset and traffic run of the psch RTL in Icarus.
# Usage: scripts/xprop_check.sh [--slang] [--case NAME | PATCH]
# The traffic runs once for each seed in XPROP_SEEDS (default 1 to 8), all on one compiled image;
# the check passes only when every seed's run prints XPROP PASS.
#   --slang      run the design as elaborated by yosys-slang, for RTL that Icarus does not take
#   --case NAME  apply tests/cases/xprop_NAME.patch, a planted fault that must make the check fail
#   PATCH        applied to a copy of the RTL first
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${XPROP_BUILD:-$root/build/verif/xprop}
seeds=${XPROP_SEEDS:-1 2 3 4 5 6 7 8}
seconds=${XPROP_TIMEOUT:-600}
frontend=icarus
patch_file=""

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --slang) frontend=slang ;;
    --case)
      [ $# -ge 2 ] || fail "--case needs a name"
      patch_file=$root/tests/cases/xprop_$2.patch
      shift ;;
    -*) fail "unknown option $1" ;;
    *) patch_file=$(realpath "$1") ;;
  esac
  shift
done
if [ -n "$patch_file" ] && [ ! -f "$patch_file" ]; then
  fail "no patch $patch_file"
fi

tools="python3 patch iverilog vvp timeout"
if [ $frontend = slang ]; then
  tools="$tools yosys"
fi
for tool in $tools; do
  command -v $tool > /dev/null 2>&1 || fail "$tool not found"
done
start=$(date +%s)

# sources from design.json, on a patched copy if asked
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "cannot read the file list of design.json"
(cd "$root" && cp $files "$build/rtl/") || fail "missing RTL files"
if [ -n "$patch_file" ]; then
  patch --batch -s -d "$build" -p1 < "$patch_file" || fail "$patch_file does not apply"
  echo "RTL patched with $patch_file"
fi
sources=$(for file in $files; do echo "$build/rtl/$(basename "$file")"; done)

# The slang front end writes the elaborated design with the kit cells and macros left as
# black boxes, and their models in tb/models take their place in the run.
if [ $frontend = slang ]; then
  cat > "$build/black_boxes.sv" <<'VERILOG'
(* blackbox *) module fakeram_256x64 (output logic [63:0] rd_out, input logic [63:0] wd_in,
  input logic [7:0] addr_in, input logic we_in, input logic ce_in, input logic clk); endmodule
(* blackbox *) module fakeregfile_128x64 (output logic [63:0] rdata_out, input logic rclk,
  input logic ren_in, input logic [6:0] raddr_in, input logic wclk, input logic wen_in,
  input logic [6:0] waddr_in, input logic [63:0] wmask_in, input logic [63:0] wdata_in); endmodule
(* blackbox *) module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE,
  input logic CLK); endmodule
(* blackbox *) module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN,
  input logic SETN, input logic CLK); endmodule
VERILOG
  yosys -q -l "$build/yosys.log" -p "read_slang $build/black_boxes.sv $(echo $sources) --top psch; \
    hierarchy -top psch; bwmuxmap; write_verilog -noattr $build/psch_elaborated.v" > /dev/null 2>&1 \
    || fail "yosys-slang does not elaborate psch, see $build/yosys.log"
  sources=$build/psch_elaborated.v
fi

iverilog -g2012 -gsupported-assertions -o "$build/psch_xprop.vvp" -s psch_xprop_tb \
  "$root/tb/psch_fault_pkg.sv" $sources "$root"/tb/models/*.sv "$root/tests/xprop/psch_xprop_tb.sv" \
  > "$build/compile.log" 2>&1 || {
  grep ": error:" "$build/compile.log" | awk -F': error: ' '!seen[$1]++' | sed "s|$build/||" | head -n 20
  fail "Icarus does not compile psch, see $build/compile.log"
}

# A crash or time-out leaves no pass line, so only the line decides, seed by seed.
[ -n "$(echo $seeds)" ] || fail "XPROP_SEEDS names no seed"
for seed in $seeds; do
  status=0
  log="$build/run_$seed.log"
  timeout "$seconds" vvp -n "$build/psch_xprop.vvp" +seed=$seed > "$log" 2>&1 || status=$?
  grep -v "finish called" "$log" | tail -n 12
  echo "xprop run ($frontend, seed $seed) ended $(( $(date +%s) - start )) s after the start"
  if [ $status -eq 124 ]; then
    fail "vvp timed out after $seconds s with seed $seed"
  fi
  if [ $status -ne 0 ]; then
    fail "vvp exited with status $status with seed $seed"
  fi
  grep -q "^XPROP PASS" "$log" || fail "no pass line with seed $seed, see $log"
done
echo "XPROP PASS on seeds $(echo $seeds)"
