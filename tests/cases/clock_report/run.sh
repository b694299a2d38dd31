#!/usr/bin/env bash
# Clock report on small.v: the good databases pass, and each bad one fails on its own figure
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build/clock_report_cases}
threads=${THREADS:-2}
mkdir -p "$work"

if ! CASE_DIR=$work openroad -exit -no_splash -threads "$threads" "$here/build.tcl" > "$work/build.log" 2>&1; then
  echo "clock report cases: the build failed, see $work/build.log"
  exit 1
fi
for database in placed routed detour moved unwired; do
  if [ ! -s "$work/$database.odb" ]; then
    echo "clock report cases: no $database.odb in $work"
    exit 1
  fi
done

# The good databases pass. In both, the clk_qtr register u_qtr.t2_q drives the port scan_out,
# timed against a register about 200 ps earlier, so a crossing pair to a port would fail them.
status=0
for database in placed routed detour moved unwired; do
  CLOCK_SDC=$here/func.sdc CLOCK_ODB=$work/$database.odb CLOCK_MODE=func CLOCK_CORNER=ss \
    openroad -exit -no_splash -threads "$threads" "$root/scripts/clock_report.tcl" > "$work/$database.txt" 2>&1
  echo $? > "$work/$database.rc"
done
for database in placed routed; do
  if [ "$(cat "$work/$database.rc")" != 0 ]; then
    echo "clock report cases: the good case $database failed"
    grep "FAIL\|rror" "$work/$database.txt"
    status=1
  fi
done
grep -q "clk_core path length  *no wires in the database" "$work/placed.txt" \
  || { echo "clock report cases: placed.odb not measured by Manhattan distance"; status=1; }
grep -q "clk_core path length  *routed wire" "$work/routed.txt" \
  || { echo "clock report cases: routed.odb not measured along its wires"; status=1; }

# The path ratio is a target, not a limit: the good databases read within it, and the
# detour, where a clock gate copy moved away from its registers, reads above it.
for database in placed routed; do
  grep -Eq "^func +ss +clk_core path ratio +[0-9.]+ +target +1.3 +WITHIN" "$work/$database.txt" \
    || { echo "clock report cases: $database does not read its path ratio within the target"; status=1; }
done
if grep -Eq "^func +ss +clk_core path ratio +[0-9.]+ +target +1.3 +ABOVE" "$work/detour.txt"; then
  echo "clock report cases: detour reads above the target: $(grep -E "^func +ss +clk_core path ratio" "$work/detour.txt")"
else
  echo "clock report cases: the bad case detour does not read its path ratio above the target"
  status=1
fi

# Each bad database fails, with the given figure among its failures.
while read -r database figure; do
  if [ "$(cat "$work/$database.rc")" = 0 ]; then
    echo "clock report cases: the bad case $database passed"
    status=1
  elif ! grep -Eq "^func +ss +$figure" "$work/$database.txt"; then
    echo "clock report cases: the bad case $database did not fail on: $figure"
    status=1
  else
    echo "clock report cases: $database fails as expected: $(grep -E "^func +ss +$figure" "$work/$database.txt" | head -n 1)"
  fi
done <<'CASES'
moved clk_core insertion, SRAM +unmeasured .*FAIL
moved clk_qtr insertion, register +unmeasured .*FAIL
unwired clk_core path ratio +unmeasured .*FAIL +no routed wire on net trunk_1
CASES

# The path table gives both paths from the routed database and its SPEF, and stops on a
# database without wires or with a net that lost its wire.
python=${PYTHON:-python3}
if ! CLOCK_SDC=$here/func.sdc CLOCK_ODB=$work/routed.odb CLOCK_SPEF=$work/routed.spef CLOCK_TABLE=$work/table.rst \
    CLOCK_RUN=cases openroad -exit -no_splash -threads "$threads" "$root/scripts/clock_path_table.tcl" > "$work/table.log" 2>&1; then
  echo "clock path table: failed on routed.odb, see $work/table.log"
  status=1
elif [ "$(grep -c "^.. list-table:: Clock path from the clk_core pin" "$work/table.rst")" != 2 ]; then
  echo "clock path table: $work/table.rst does not hold both paths"
  status=1
elif ! "$python" -c "import sys, docutils.core; docutils.core.publish_string(open(sys.argv[1]).read(),
    writer_name='null', settings_overrides={'report_level': 2, 'halt_level': 2})" "$work/table.rst"; then
  echo "clock path table: $work/table.rst does not parse"
  status=1
fi
while read -r database message; do
  if CLOCK_SDC=$here/func.sdc CLOCK_ODB=$work/$database.odb CLOCK_SPEF=$work/routed.spef \
      CLOCK_TABLE=$work/table_$database.rst openroad -exit -no_splash -threads "$threads" \
      "$root/scripts/clock_path_table.tcl" > "$work/table_$database.log" 2>&1; then
    echo "clock path table: the bad case $database passed"
    status=1
  elif ! grep -q "^clock_path_table: .*$message" "$work/table_$database.log"; then
    echo "clock path table: the bad case $database did not stop with: $message"
    status=1
  else
    echo "clock path table: $database fails as expected: $(grep "^clock_path_table:" "$work/table_$database.log")"
  fi
done <<'CASES'
placed has no routed wires
unwired no routed wire on net trunk_1
CASES
exit $status
