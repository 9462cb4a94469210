#!/bin/sh
# Equivalence of a netlist with the RTL
set -eu

# Arguments: netlist, synthesis folder (reference and hints), output folder,
# and "scan" for a netlist whose scan chains are stitched
netlist=$1
synth_dir=$2
out_dir=$3
kind=${4:-plain}
lib_dir=$PLATFORM_DIR/lib/NLDM

# Copy the inputs one folder below a real working folder, as the checker wants
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in"
mkdir -p "$work/in"
libs_list=$(ls "$lib_dir"/asap7sc7p5t_*_RVT_SS_nldm_* "$lib_dir"/asap7sc7p5t_*_LVT_SS_nldm_* "$lib_dir"/asap7sc7p5t_*_SLVT_SS_nldm_* \
  "$lib_dir"/fakeram_256x128.lib "$lib_dir"/fakeram_256x64.lib "$lib_dir"/fakeram7_64x256.lib | grep -v 'FAKE\|SRAM')
libs=$(echo "$libs_list" | sed "s/.*/'&'/" | paste -sd, -)

cp "$synth_dir/nbu_top.ref.v.boxes" "$work/in/"
cp -r "$synth_dir/hints" "$work/in/hints"
hints="hints: ['in/hints']"
if [ "$kind" = scan ]; then
  # Take the scan outputs off the reference and off a copy of the netlist,
  # drop the tap cells, and hold scan_en low
  sed -e 's/, scan_out);$/);/' -e '/^ *output \[15:0\] scan_out;$/d' \
    "$synth_dir/nbu_top.ref.v" > "$work/in/nbu_top.ref.v"
  sed -e '/^ *TAPCELL_ASAP7_75t_[RLS]* /d' -e '/^ *scan_out,$/d' \
    -e 's/^ *output \[15:0\] scan_out;$/ wire [15:0] scan_out;/' "$netlist" > "$work/in/nbu_top.v"
  constants="constants: {scan_en: 0}"
else
  cp "$netlist" "$work/in/nbu_top.v"
  cp "$synth_dir/nbu_top.ref.v" "$work/in/"
  constants=""
fi

# Write the job
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/nbu_top.ref.v', 'in/nbu_top.ref.v.boxes']
  - ['in/nbu_top.v', 'in/nbu_top.ref.v.boxes']
verilog_design1_top: 'nbu_top'
verilog_design2_top: 'nbu_top'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
clock_gates: as_enables
$constants
$hints
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Prove it; only exit 0 is a pass
echo "equiv: proving $netlist against the RTL"
cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
  echo "equiv: equivalent"
else
  status=$?
  tail -n 5 run.log
  echo "equiv: not proved (exit $status), see $work/run.log"
  exit 1
fi
