#!/bin/sh
# Scan capture proof on a netlist
set -u

# Take the inputs, then the router's command
if [ $# -lt 5 ] || [ "$5" != "--" ]; then
  echo "usage: capture_proof.sh NETLIST POWER_NETLIST FOLDER WRAPPER_OR_EMPTY -- ROUTER COMMAND"
  exit 2
fi
netlist=$1
supply=$2
folder=$3
damage=$4
shift 5
timeout_seconds=${CAPTURE_PROOF_TIMEOUT:-1800}
held=${CAPTURE_PROOF_HELD:-0 1}
case "$held" in
  0|1|"0 1") ;;
  *) echo "capture-proof: FAIL (CAPTURE_PROOF_HELD is '$held', not 0, 1 or '0 1')"; exit 1 ;;
esac
script=$(dirname "$0")/capture_proof.tcl
mkdir -p "$folder"

# Run one step of the Tcl script and show its own lines as they come
# A step passes only on exit status 0 and its closing line, so that a script
# error that still ends with 0 is a failure. A step's verdict is reworded, so
# that the check's own verdict is the only PASS or FAIL line.
run_step() {
  step_netlist=$1
  step_damage=$2
  step_isolation=$3
  step_folder=$4
  log=$5
  closing=$6
  shift 6
  mkdir -p "$step_folder"
  rm -f "$step_folder/status"
  {
    CHECK_NETLIST=$step_netlist CAPTURE_PROOF_RESULTS=$step_folder CAPTURE_PROOF_DAMAGE=$step_damage \
      CAPTURE_PROOF_ISOLATION=$step_isolation CAPTURE_PROOF_SWITCHED=$folder/switched_cells.txt timeout "$timeout_seconds" "$@" "$script" < /dev/null 2>&1
    echo $? > "$step_folder/status"
  } | tee "$log" | grep --line-buffered '^capture-proof:' | \
    sed -u -e "s/^capture-proof: PASS\$/capture-proof: proof with pwr_sw_iso held at $step_isolation passed/" \
      -e "s/^capture-proof: FAIL\$/capture-proof: proof with pwr_sw_iso held at $step_isolation failed/"
  status=$(cat "$step_folder/status" 2> /dev/null || echo missing)
  if [ "$status" = 0 ] && grep -q "^capture-proof: $closing" "$log"; then
    return 0
  fi
  if ! grep -q '^capture-proof: FAIL' "$log"; then
    tail -n 5 "$log"
    echo "capture-proof: the run ended with status $status and without its closing line, see $log"
  fi
  return 1
}

# Remove one wrapper's gating in a copy first, when asked
start=$(date +%s)
if [ -n "$damage" ]; then
  echo "capture-proof: removing the scan-mode gating of $damage in a copy of $netlist"
  if ! run_step "$netlist" "$damage" 0 "$folder" "$folder/damage.log" "damage: copy written" "$@"; then
    echo "capture-proof: FAIL (no damaged copy)"
    exit 1
  fi
  netlist=$folder/damaged.v
fi

# List the cells on VDD_SW from the power netlist, for the proof at 1
# A damaged copy keeps every instance of the netlist, so the list holds.
rm -f "$folder/switched_cells.txt"
if [ "$held" != "${held#*1}" ]; then
  python3 "$(dirname "$0")/supply_cells.py" "$supply" "$netlist" "$folder/switched_cells.txt" \
    > "$folder/supply_cells.log" 2>&1
  status=$?
  sed 's/^supply-cells:/capture-proof:/' "$folder/supply_cells.log"
  if [ "$status" != 0 ] || [ ! -s "$folder/switched_cells.txt" ]; then
    echo "capture-proof: FAIL (no list of VDD_SW cells from $supply)"
    exit 1
  fi
fi

# Prove the netlist with pwr_sw_iso held at each value asked, 0 and 1 by default
# Release 1.0 opens every clamp in scan mode, so only 0 applies to it.
failed=""
for isolation in $held; do
  echo "capture-proof: proving $netlist with pwr_sw_iso held at $isolation"
  step_folder=$folder/pwr_sw_iso_$isolation
  if ! run_step "$netlist" "" "$isolation" "$step_folder" "$step_folder/proof.log" "PASS" "$@"; then
    failed="$failed $isolation"
  fi
done
echo "capture-proof: $(( $(date +%s) - start )) s"
if [ -n "$failed" ]; then
  echo "capture-proof: FAIL (pwr_sw_iso held at$(echo "$failed" | sed 's/ \([01]\) \([01]\)/ \1 and \2/'))"
  exit 1
fi
echo "capture-proof: PASS"
