#!/usr/bin/env bash
# ======================================================================
# power_breakdown_faults.sh
# Power breakdown on sign-off inputs with planted faults
# ======================================================================

set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 SIGNOFF_DIR CLASSES_TSV LIMITS_TOML ACCESSES_TSV" >&2
  exit 2
fi
signoff=$1
classes=$2
limits=$3
accesses=$4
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
counts=$work/counts.tsv
cp "$accesses" "$work/accesses.tsv" || exit 1
cp "$accesses" "$counts"

status=0

run_case() {
  local name=$1 expected=$2 log=$work/$1.log code
  python3 "$script" --signoff "$copy" --classes "$classes" --limits "$limits" --accesses "$counts" > "$log" 2>&1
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
  cp "$work/accesses.tsv" "$counts"
}

# Count file with one pin's row changed: $1 pin, $2 edges added, $3
# accesses added, $4 unknown added
change_count() {
  awk -F'\t' -v OFS='\t' -v pin="$1" -v edges="$2" -v accesses="$3" -v unknown="$4" \
    '$1 == pin { $2 += edges; $3 += accesses; $4 += unknown } { print }' "$work/accesses.tsv" > "$counts"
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

# The packet macro's read clock toggling half as often in the activity
python3 - "$work/activity.tcl" "$copy/activity/activity.tcl" <<'PYTHON'
import re, sys
pin = r'("::so::activity\(u_packet_fifo\.u_ram\.u_macro\.rclk\)" \{)(\S+)'
text = open(sys.argv[1]).read()
text = re.sub(pin, lambda m: m.group(1) + "%g" % (float(m.group(2)) / 2), text)
open(sys.argv[2], "w").write(text)
PYTHON
run_case activity_edges_halved "u_packet_fifo.u_ram.u_macro.rclk: .* counted edges per us"
restore

# One write edge of a stream macro passed without an access
change_count u_stream_fifo2.u_ram_low.u_macro.wclk 1 0 0
run_case write_edge_without_access "u_stream_fifo2.u_ram_low.u_macro.wclk: 1 of .* counted edges without an access"
restore

# Two more read edges, each with an access, than the activity holds
change_count u_stream_fifo1.u_ram_high.u_macro.rclk 2 2 0
run_case counted_edges_off_activity "u_stream_fifo1.u_ram_high.u_macro.rclk: .* counted edges per us"
restore

# Three write edges of the packet macro with its enable unknown
change_count u_packet_fifo.u_ram.u_macro.wclk 0 -3 3
run_case enable_unknown "u_packet_fifo.u_ram.u_macro.wclk: enable unknown at 3 edges"
restore

# One pin left out of the count
grep -v "^u_stream_fifo3\.u_ram_low\.u_macro\.rclk	" "$work/accesses.tsv" > "$counts"
run_case pin_not_counted "u_stream_fifo3.u_ram_low.u_macro.rclk: not counted"
restore

# No count file
rm "$counts"
run_case count_file_missing "input accesses: no file at"
restore

exit $status
