#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?level: mre_bank, mre_repacker or mre_top}
build=${BUILD_ROOT:-$root/build}
out=${2:-$build/scan/$level}
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "SCAN FAIL $level: $*"
  exit 1
}

# NETLISTS AND CHAIN LISTS
netlists=("$build/$level/6_final.v")
chains=$build/$level/scan_chains.txt
if [[ $level == mre_top ]]; then
  netlists+=("$build/mre_bank/6_final.v" "$build/mre_repacker/6_final.v")
fi
for file in "${netlists[@]}" "$chains"; do
  [[ -r $file ]] || fail "$file is missing"
done

case $level in
  mre_top) width=8; ring=(-DSCAN_RING) ;;
  mre_bank | mre_repacker) width=4; ring=() ;;
  *) fail "unknown level" ;;
esac
[[ $(wc -l < "$chains") -eq $width ]] || fail "$chains lists $(wc -l < "$chains") chains, the level has $width"

# FLOP COUNT
# Every scan flop must sit on a chain. A partition's flops count once for each of its instances in the top.
scan_flops() {
  grep -cE '^\s*SDFHx[0-9]_ASAP7_75t_(R|L|SL)\s' "$1" || true
}
flops=$(scan_flops "${netlists[0]}")
if [[ $level == mre_top ]]; then
  for partition in mre_bank mre_repacker; do
    copies=$(grep -cE "^\s*$partition\s" "${netlists[0]}" || true)
    [[ $copies -gt 0 ]] || fail "the top netlist has no $partition"
    flops=$((flops + copies * $(scan_flops "$build/$partition/6_final.v")))
  done
fi
listed=$(awk '{ total += $2 } END { print total + 0 }' "$chains")
[[ $flops -eq $listed ]] || fail "the netlist has $flops scan flops, the chains list $listed"
echo "SCAN $level: $flops scan flops on $width chains"

# CELL MODELS
# The kit's models are RVT only, so the LVT and SLVT names are made from the same files.
models=$out/cells
mkdir -p "$models"
for file in "$kit"/asap7sc7p5t_{SEQ,AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v; do
  for flavour in R L SL; do
    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$flavour/" "$file" > "$models/$(basename "$file" .v)_$flavour.v"
  done
done

# SCAN FLOP DELAY
# The kit's scan flop has no clock-to-output delay, so behind a clock tree of unequal depth a flop
# can take its neighbour's new value in the same edge and the chain loses a bit. Each scan flop is
# wrapped with a 10 ps output delay, which stands in for the real one and hides nothing else.
wrappers=$models/scan_flops.v
echo '`timescale 1ns / 1ps' > "$wrappers"
for flavour in R L SL; do
  for drive in 1 2 3 4; do
    cell=SDFHx${drive}_ASAP7_75t_$flavour
    sed -i -E "s/^module $cell\b/module ${cell}_model/" "$models"/*_"$flavour".v
    cat >> "$wrappers" <<EOF
module $cell (output QN, input D, input SE, input SI, input CLK);
  wire state;
  ${cell}_model flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule
EOF
  done
done

# SIMULATION
iverilog -g2012 -o "$out/scan.vvp" -s mre_scan_tb -DSCAN_DUT="$level" -DSCAN_CHAINS="$width" "${ring[@]}" \
  "$root/tb/scan/mre_scan_tb.sv" "${netlists[@]}" "$root"/tb/models/*.sv "$wrappers" "$models"/*_{R,L,SL}.v \
  > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; fail "compilation failed"; }
timeout 3600 vvp -n "$out/scan.vvp" +chains="$chains" | tee "$out/sim.log"
grep -q "^SCAN PASS all" "$out/sim.log" || fail "a chain lost or inverted bits"
