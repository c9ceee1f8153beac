#!/bin/bash
# Four-state reset simulation of mre_top in Icarus; fails unless every control output is known after reset.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/xreset}
rtl=${2:-$root/rtl}
mkdir -p "$out"

# The kit's cell models are RVT only; the clock gate wrapper uses the LVT gate, so the LVT names are
# made from the same file.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -r $kit ]] || { echo "XRESET FAIL: $kit is missing"; exit 1; }
cells=$out/asap7sc7p5t_SEQ_LVT_TT.v
sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1L/' "$kit" > "$cells"
files=("$rtl/mre_pkg.sv")
for file in "$rtl"/*.sv; do
  [[ $file == */mre_pkg.sv ]] || files+=("$file")
done

iverilog -g2012 -o "$out/xreset.vvp" -s mre_xreset_tb \
  "${files[@]}" "$root"/tb/models/*.sv "$cells" "$root/tb/xreset/mre_xreset_tb.sv" 2>&1 | tee "$out/compile.log"
timeout 600 vvp -n "$out/xreset.vvp" | tee "$out/sim.log"
grep -q "^XRESET PASS" "$out/sim.log"
