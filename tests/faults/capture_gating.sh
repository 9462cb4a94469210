#!/bin/sh
# Netlist without a wrapper's scan-mode gating
set -eu

if [ $# -lt 2 ]; then
  echo "usage: capture_gating.sh NETLIST OUTPUT [WRAPPER]"
  exit 2
fi
netlist=$1
output=$2
wrapper=${3:-u_leftstore.u_column}
folder=$(dirname "$output")/capture_gating

# Refuse to overwrite a netlist reached through a link
# The working tree's build folder is a link to the build cache, while the
# sign-off command plants faults in a copy whose build folder is real.
if [ "$(realpath -m "$output")" = "$(realpath -m "$netlist")" ] && \
   [ "$(realpath -m "$netlist")" != "$(realpath -ms "$netlist")" ]; then
  echo "capture-gating: $netlist lies behind a link, so it is not overwritten"
  exit 1
fi

# Take the router's command from the make files
router=$(make --no-print-directory -s --eval 'print-router: ; @echo $(PNR)' print-router)

# Write the copy with the proof's own damage step
echo "capture-gating: removing the scan-mode gating of $wrapper from $netlist"
mkdir -p "$folder"
CHECK_NETLIST=$netlist CAPTURE_PROOF_RESULTS=$folder CAPTURE_PROOF_DAMAGE=$wrapper \
  $router scripts/capture_proof.tcl < /dev/null > "$folder/damage.log" 2>&1 || true
grep '^capture-proof: damage' "$folder/damage.log" | sed 's/^capture-proof: /capture-gating: /'
if ! grep -q '^capture-proof: damage: copy written' "$folder/damage.log"; then
  tail -n 5 "$folder/damage.log"
  echo "capture-gating: no copy written, see $folder/damage.log"
  exit 1
fi
mv "$folder/damaged.v" "$output"
echo "capture-gating: copy written to $output"
