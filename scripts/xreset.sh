#!/bin/bash
# Four-state reset simulation of mre_top in Icarus; fails unless every control output is known after reset.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/xreset}
rtl=${2:-$root/rtl}
mkdir -p "$out"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files=("$rtl/mre_pkg.sv")
for file in "$rtl"/*.sv; do
  [[ $file == */mre_pkg.sv ]] || files+=("$file")
done

iverilog -g2012 -o "$out/xreset.vvp" -s mre_xreset_tb \
  "${files[@]}" "$root"/tb/models/*.sv "$cells" "$root/tb/xreset/mre_xreset_tb.sv" 2>&1 | tee "$out/compile.log"
timeout 600 vvp -n "$out/xreset.vvp" | tee "$out/sim.log"
grep -q "^XRESET PASS" "$out/sim.log"
