#!/bin/bash
# Synthesized cells by unit: the flow's synthesis with each unit module kept as a level of its own
set -eo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/size_by_unit}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
cd "$root"

export MERGER_ROOT=$root MERGER_FLOW_DIR=$work TMPDIR=/tmp
export MERGER_RTL="$(python3 -c "import json; print(' '.join('$root/'+f for f in json.load(open('design.json'))['files']))")"
units='merger_clock_reset$merger.u_clock_reset merger_ingress$merger.u_ingress_a merger_ingress$merger.u_ingress_b'
units="$units"' merger_hash$merger.u_hash merger_arbiter$merger.u_arbiter'
for bank in 0 1 2 3 4 5 6 7; do
  units="$units merger_flow_bank\$merger.g_bank[$bank].u_bank"
done
units="$units"' merger_release$merger.u_release merger_merge$merger.u_merge merger_export$merger.u_export merger_config$merger.u_config'

# SYNTH_MINIMUM_KEEP_SIZE keeps the automatic selection from keeping anything else.
make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" \
  FLOW_HOME="$flow_home" NUM_CORES=${NUM_CORES:-2} 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=100000000 SYNTH_KEEP_MODULES="$units" \
  do-yosys-canonicalize do-yosys > "$work/synth.log" 2>&1 || { echo "FAIL size_by_unit: synthesis, see $work/synth.log"; exit 1; }

python3 - "$work/reports/asap7/merger/base/synth_stat.txt" <<'PY'
import collections, re, sys

counts = collections.OrderedDict()
module = None
for line in open(sys.argv[1]):
    heading = re.match(r"^=== (.*) ===", line)
    if heading:
        module = heading.group(1)
        counts[module] = collections.Counter()
        continue
    cell = re.match(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\w+|fakeram\w+)\s*$", line)
    if cell and module and module != "design hierarchy":
        number, name = int(cell.group(1)), cell.group(2)
        kind = ("macros" if name.startswith("fakeram") else "flops" if name.startswith("DFF")
                else "gates" if name.startswith("ICG") else "other")
        counts[module][kind] += number
        counts[module]["instances"] += number
counts.pop("design hierarchy", None)
if len(counts) != 18:
    sys.exit(f"FAIL size_by_unit: {len(counts)} modules in the statistics, expected 17 units and the top")

total = sum((c for c in counts.values()), collections.Counter())
print(f"{'unit':54s} {'instances':>9s} {'flops':>6s} {'gates':>5s} {'macros':>6s} {'other':>6s} {'share':>6s}")
for name, c in counts.items():
    unit = name.split("$")[-1] if "$" in name else "top level"
    print(f"{unit:54s} {c['instances']:9d} {c['flops']:6d} {c['gates']:5d} {c['macros']:6d} {c['other']:6d} "
          f"{100.0 * c['instances'] / total['instances']:5.1f}%")
print(f"{'total':54s} {total['instances']:9d} {total['flops']:6d} {total['gates']:5d} {total['macros']:6d} {total['other']:6d}")
PY
