#!/bin/sh
# Equivalence of the synthesized netlist with the RTL
set -eu

# Arguments: synthesis folder, output folder
synth_dir=$1
out_dir=$2
lib_dir=$PLATFORM_DIR/lib/NLDM

# Copy the inputs one folder below a real working folder, as the checker wants
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$synth_dir/nbu_top.v" "$synth_dir/nbu_top.ref.v" "$synth_dir/nbu_top.ref.v.boxes" "$work/in/"
cp -r "$synth_dir/hints" "$work/in/hints"

# Write the job, with every library that synthesis read
libs=$(ls "$lib_dir"/asap7sc7p5t_*_RVT_SS_nldm_* "$lib_dir"/asap7sc7p5t_*_LVT_SS_nldm_* \
  "$lib_dir"/fakeram_256x128.lib "$lib_dir"/fakeram_256x64.lib "$lib_dir"/fakeram7_64x256.lib \
  | grep -v 'FAKE\|SRAM' | sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<EOF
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
hints: ['in/hints']
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
EOF

# Prove it; only exit 0 is a pass
echo "equiv: proving $synth_dir/nbu_top.v against the RTL"
cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
  echo "equiv: equivalent"
else
  status=$?
  tail -n 5 run.log
  echo "equiv: not proved (exit $status), see $work/run.log"
  exit 1
fi
