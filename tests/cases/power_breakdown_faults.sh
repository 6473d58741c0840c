#!/usr/bin/env bash
# ======================================================================
# power_breakdown_faults.sh
# Power breakdown on sign-off inputs with planted faults
# ======================================================================

set -u

if [ $# -ne 3 ]; then
  echo "usage: $0 SIGNOFF_DIR CLASSES_TSV LIMITS_TOML" >&2
  exit 2
fi
signoff=$1
classes=$2
limits=$3
script=$(cd "$(dirname "$0")/../../scripts" && pwd)/power_breakdown.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy of the inputs the script reads
copy=$work/signoff
mkdir -p "$copy/power" "$copy/activity" "$copy/layout"
cp "$signoff/report.json" "$copy/" || exit 1
cp "$signoff/power/instances.tsv" "$signoff/power/power.tcl" "$signoff/power/mode.sdc" \
   "$signoff"/power/*.lib "$copy/power/" || exit 1
cp "$signoff/activity/activity.tcl" "$copy/activity/" || exit 1
cp "$signoff/layout/final.v" "$copy/layout/" || exit 1
cp "$copy/power/instances.tsv" "$work/instances.tsv"
cp "$copy/report.json" "$work/report.json"

status=0

run_case() {
  local name=$1 expected=$2 log=$work/$1.log code
  python3 "$script" --signoff "$copy" --classes "$classes" --limits "$limits" > "$log" 2>&1
  code=$?
  grep "^FAIL" "$log" | sed "s/^/  $name: /"
  if [ -z "$expected" ]; then
    if [ $code -eq 0 ]; then
      echo "CASE $name: passes as it must (exit 0)"
    else
      echo "CASE $name: the unchanged copy fails (exit $code)"
      status=1
    fi
  elif [ $code -eq 1 ] && grep -q "^FAIL $expected" "$log"; then
    echo "CASE $name: caught (exit 1, 'FAIL $expected')"
  else
    echo "CASE $name: NOT caught (exit $code, no 'FAIL $expected')"
    status=1
  fi
}

cp "$copy/activity/activity.tcl" "$work/activity.tcl"

restore() {
  cp "$work/instances.tsv" "$copy/power/instances.tsv"
  cp "$work/report.json" "$copy/report.json"
  cp "$work/activity.tcl" "$copy/activity/activity.tcl"
}

# Unchanged copy
run_case unchanged ""

# One macro row removed from instances.tsv
grep -v "^u_stream_fifo3\.u_ram_low\.u_macro	" "$work/instances.tsv" > "$copy/power/instances.tsv"
run_case macro_row_removed "power_mw"
restore

# One clock-tree buffer row removed, below the 0.1 mW tolerance
row=$(awk -F'\t' '$1 ~ /^clkbuf_/ { print $1; exit }' "$work/instances.tsv")
awk -F'\t' -v row="$row" '$1 != row' "$work/instances.tsv" > "$copy/power/instances.tsv"
run_case clock_row_removed "classes: census instances without a power row: 1,"
restore

# clock_power_mw of report.json raised by 0.5 mW
python3 - "$work/report.json" "$copy/report.json" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["clock_power_mw"] += 0.5
json.dump(report, open(sys.argv[2], "w"), indent=1)
PYTHON
run_case clock_figure_changed "clock_power_mw"
restore

# The packet macro's read address toggling twice as often as its clock
python3 - "$work/activity.tcl" "$copy/activity/activity.tcl" <<'PYTHON'
import re, sys
pin = r'"::so::activity\(u_packet_fifo\.u_ram\.u_macro\.'
text = open(sys.argv[1]).read()
clock = float(re.search(pin + r'rclk\)" \{(\S+) ', text).group(1))
text = re.sub(r'(' + pin + r'raddr_in\\\[0\\\]\)" \{)\S+', lambda m: m.group(1) + "%g" % clock, text)
open(sys.argv[2], "w").write(text)
PYTHON
run_case accesses_over_edges "u_packet_fifo.u_ram.u_macro.rclk: "
restore

exit $status
