#!/bin/sh
# Scan capture proof on a netlist
set -u

# Take the inputs, then the router's command
if [ $# -lt 4 ] || [ "$4" != "--" ]; then
  echo "usage: capture_proof.sh NETLIST FOLDER WRAPPER_OR_EMPTY -- ROUTER COMMAND"
  exit 2
fi
netlist=$1
folder=$2
damage=$3
shift 4
timeout_seconds=${CAPTURE_PROOF_TIMEOUT:-1800}
script=$(dirname "$0")/capture_proof.tcl
mkdir -p "$folder"

# Run one step of the Tcl script and show its own lines as they come
# A step passes only on exit status 0 and its closing line, so that a script
# error that still ends with 0 is a failure.
run_step() {
  step_netlist=$1
  step_damage=$2
  log=$3
  closing=$4
  shift 4
  rm -f "$folder/status"
  {
    CHECK_NETLIST=$step_netlist CAPTURE_PROOF_RESULTS=$folder CAPTURE_PROOF_DAMAGE=$step_damage \
      timeout "$timeout_seconds" "$@" "$script" < /dev/null 2>&1
    echo $? > "$folder/status"
  } | tee "$log" | grep --line-buffered '^capture-proof:'
  status=$(cat "$folder/status" 2> /dev/null || echo missing)
  if [ "$status" = 0 ] && grep -q "^capture-proof: $closing" "$log"; then
    return 0
  fi
  if ! grep -q '^capture-proof: FAIL' "$log"; then
    tail -n 5 "$log"
    echo "capture-proof: the run ended with status $status and without its closing line, see $log"
    echo "capture-proof: FAIL"
  fi
  return 1
}

# Remove one wrapper's gating in a copy first, when asked
start=$(date +%s)
if [ -n "$damage" ]; then
  echo "capture-proof: removing the scan-mode gating of $damage in a copy of $netlist"
  run_step "$netlist" "$damage" "$folder/damage.log" "damage: copy written" "$@" || exit 1
  netlist=$folder/damaged.v
fi

# Prove the netlist
echo "capture-proof: proving $netlist"
run_step "$netlist" "" "$folder/proof.log" "PASS" "$@"
status=$?
echo "capture-proof: $(( $(date +%s) - start )) s"
exit $status
