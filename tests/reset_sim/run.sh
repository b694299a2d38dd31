#!/bin/sh
# Four-state reset simulation of merger_clock_reset (Icarus), on the RTL or a netlist
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$kit/verilog/stdcell
out=${BUILD_DIR:-$root/build/reset_sim}
mkdir -p "$out"

fail() {
  echo "FAIL reset_sim: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
test -d "$cells" || fail "no cell models in $cells"

# Design under test
# NETLIST=path takes a gate-level netlist of merger_clock_reset or a flat netlist of the whole
# merger (yosys or OpenROAD). NETLIST=block first synthesizes merger_clock_reset alone from
# RTL_DIR, so that the enable decodes, which a flat merger netlist merges into the core, are
# simulated as gates too.
netlist=${NETLIST:-}
defines=""
if [ "$netlist" = block ]; then
  command -v yosys >/dev/null || fail "yosys not found"
  lib=$kit/lib/NLDM
  libraries=""
  for name in AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
              OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz; do
    test -f "$lib/asap7sc7p5t_$name" || fail "no liberty $lib/asap7sc7p5t_$name"
    libraries="$libraries $lib/asap7sc7p5t_$name"
  done
  netlist=$out/merger_clock_reset_netlist.v
  rm -f "$netlist"
  {
    for file in $libraries; do echo "read_liberty -lib $file"; done
    echo "read_slang $rtl/merger_clock_reset.sv $rtl/merger_clock_mux.sv $rtl/merger_sync.sv --top merger_clock_reset"
    echo "synth -top merger_clock_reset -flatten"
    echo "dfflibmap -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use DFFHQx4*"
    echo "abc$(for file in $libraries; do printf ' -liberty %s' "$file"; done) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*"
    echo "hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L"
    echo "opt_clean -purge"
    echo "check -assert"
    echo "write_verilog -noattr $netlist"
  } > "$out/block_synth.ys"
  yosys -q -l "$out/block_synth.log" -s "$out/block_synth.ys" >/dev/null || fail "synthesis of merger_clock_reset, see $out/block_synth.log"
fi

if [ -z "$netlist" ]; then
  mode=rtl
  sources="$rtl/merger_clock_reset.sv $rtl/merger_clock_mux.sv $rtl/merger_sync.sv \
    $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "reset_sim: RTL in $rtl"
else
  test -f "$netlist" || fail "no netlist $netlist"
  if grep -q '^module merger_clock_reset\b' "$netlist"; then
    mode=block
  elif grep -Eq '^module merger[ (]' "$netlist"; then
    mode=flat
    defines="-DMERGER_FLAT"
  else
    fail "$netlist has neither merger_clock_reset nor merger"
  fi

  # The kit has Verilog models for its RVT cells only. The LVT and SLVT cells have the same
  # function, so we map their names onto the RVT models in a copy of the netlist.
  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$out/netlist_rvt.v"
  # The standard-cell models run in Icarus as they are. Icarus cannot parse the kit's fakeram
  # models (an edge-sensitive specify path), and no SRAM data reaches the clock and reset
  # block, so the macros are port-only here.
  sources="$out/netlist_rvt.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v $here/fakeram_ports.v"
  echo "reset_sim: $mode netlist $netlist"
fi

# Compile and run
# Icarus reports every 'ifnone' edge path of the sequential cell models as unsupported. These
# paths only carry zero delays, so we drop those lines from the compile output.
name=reset_sim_$mode
iverilog -g2012 $defines -o "$out/$name.vvp" -s merger_clock_reset_tb \
  "$here/merger_clock_reset_tb.sv" $sources 2> "$out/$name.compile.log" \
  || { cat "$out/$name.compile.log"; fail "compile"; }
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/$name.compile.log" || true

status=0
timeout 1200 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || status=$?
cat "$out/$name.log"
[ $status -eq 0 ] || fail "vvp exit status $status"
tail -n 1 "$out/$name.log" | grep -q '^PASS reset_sim' || { echo "reset_sim: log in $out/$name.log"; exit 1; }
