#!/bin/sh
# Four-state reset simulation of merger_clock_reset (Icarus). RTL_DIR may point at another copy of rtl/.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=${BUILD_DIR:-$root/build/reset_sim}
mkdir -p "$out"

iverilog -g2012 -o "$out/reset_sim.vvp" -s merger_clock_reset_tb \
  "$here/merger_clock_reset_tb.sv" \
  "$rtl/merger_clock_reset.sv" "$rtl/merger_clock_mux.sv" "$rtl/merger_sync.sv" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
vvp -n "$out/reset_sim.vvp" | tee "$out/reset_sim.log"
grep -q '^PASS reset_sim' "$out/reset_sim.log"
