#!/bin/sh
# Four-state reset and traffic run of the psch RTL in Icarus.
# Usage: scripts/xprop_check.sh [--slang] [PATCH]
#   --slang  run the design as elaborated by yosys-slang, for RTL that Icarus does not take
#   PATCH    applied to a copy of the RTL first
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${XPROP_BUILD:-$root/build/dft/xprop}
seed=${XPROP_SEED:-1}
frontend=icarus
if [ "$1" = "--slang" ]; then
  frontend=slang
  shift
fi
start=$(date +%s)

# sources from design.json, on a patched copy if asked
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
(cd "$root" && cp $files "$build/rtl/")
if [ $# -gt 0 ]; then
  patch -s -d "$build" -p1 < "$(realpath "$1")"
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
    hierarchy -top psch; bwmuxmap; write_verilog -noattr $build/psch_elaborated.v" > /dev/null 2>&1 || {
    echo "XPROP FAIL: yosys-slang does not elaborate psch, see $build/yosys.log"
    exit 1
  }
  sources=$build/psch_elaborated.v
fi

iverilog -g2012 -gsupported-assertions -o "$build/psch_xprop.vvp" -s psch_xprop_tb \
  "$root/tb/psch_fault_pkg.sv" $sources "$root"/tb/models/*.sv "$root/tests/xprop/psch_xprop_tb.sv" \
  > "$build/compile.log" 2>&1 || {
  grep ": error:" "$build/compile.log" | awk -F': error: ' '!seen[$1]++' | sed "s|$build/||" | head -n 20
  echo "XPROP FAIL: Icarus does not compile psch, see $build/compile.log"
  exit 1
}
vvp -n "$build/psch_xprop.vvp" +seed=$seed > "$build/run.log" 2>&1 || true
grep -v "finish called" "$build/run.log" | tail -n 12
echo "xprop run ($frontend) took $(( $(date +%s) - start )) s"
grep -q "^XPROP PASS" "$build/run.log"
