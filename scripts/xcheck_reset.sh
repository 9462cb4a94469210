#!/bin/sh
# Reset X check
set -u

# Take the inputs, then the simulator command, which reads FOLDER/run.f
if [ $# -lt 5 ] || [ "$4" != "--" ]; then
  echo "usage: xcheck_reset.sh NETLIST CELL_LIST FOLDER -- SIMULATOR COMMAND"
  exit 2
fi
netlist=$1
cell_list=$2
folder=$3
shift 4
signal_count=30
timeout_seconds=${XCHECK_TIMEOUT:-1800}
bench=$(dirname "$0")/../tests/cases/xcheck_reset_tb.sv

# Refuse to pass without inputs
for input in "$netlist" "$cell_list" "$bench"; do
  if [ ! -f "$input" ]; then
    echo "xcheck: $input is missing, so nothing was run"
    echo "0 passed, $signal_count failed"
    exit 1
  fi
done
mkdir -p "$folder"

# Write the file list
{
  echo "-f $(realpath "$cell_list")"
  realpath "$netlist"
  realpath "$bench"
} > "$folder/run.f"

# Run from an unknown start
echo "xcheck: simulating $netlist in four states from an unknown start"
start=$(date +%s)
timeout "$timeout_seconds" "$@" > "$folder/sim.log" 2>&1 < /dev/null
status=$?
echo "xcheck: simulation ended with status $status after $(( $(date +%s) - start )) s, see $folder/sim.log"
grep -E '^XCHECK (resets|first|rst_n|isolation|checking|read|clamps|.* unknown at|.* not clamped)' "$folder/sim.log" | sed 's/^XCHECK /xcheck: /'

# Count the outputs that stayed known
passed=0
failed=0
grep '^XCHECK signal ' "$folder/sim.log" > "$folder/signals.txt"
while read -r _ _ name _ count _; do
  if [ "$count" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "xcheck: $name failed, unknown in $count cycles"
  fi
done < "$folder/signals.txt"
reported=$((passed + failed))
if [ "$reported" -ne "$signal_count" ]; then
  echo "xcheck: $reported of $signal_count outputs reported, the rest count as failed"
  failed=$((signal_count - passed))
fi
finished=yes
grep -q '^XCHECK done' "$folder/sim.log" || finished=no
if [ "$status" -ne 0 ] || [ "$finished" = no ]; then
  echo "xcheck: the simulation did not finish cleanly"
  tail -n 5 "$folder/sim.log"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$status" -eq 0 ] && [ "$finished" = yes ]
