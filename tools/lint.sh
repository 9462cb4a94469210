#!/bin/sh
# Lint of the RTL
set -eu

# Arguments: output folder, RTL files
out_dir=$1
shift
lib_dir=$PLATFORM_DIR/lib/NLDM
mkdir -p "$out_dir"

# Declare the kit cells that the RTL instantiates, with their Liberty pins
cells=$(grep -ho '[A-Za-z0-9]*_ASAP7_75t_[RL]' "$@" | sort -u)
declarations=$out_dir/kit_cells.v
: > "$declarations"
for cell in $cells; do
  zcat -f "$lib_dir"/asap7sc7p5t_*_RVT_SS_nldm_*.lib* | awk -v cell="$cell" '
    $0 ~ "^ *cell *\\( *" cell " *\\)" { inside = 1; next }
    inside && /^ *cell *\(/ { exit }
    inside && /^ *pin *\(/ { gsub(/[ ()]|pin|\{/, ""); pin = $0 }
    inside && /direction/ && pin != "" { gsub(/[ ;]/, ""); sub(/direction:/, "") }
    inside && /^(input|output)$/ { ports = ports sep $0 " " pin; sep = ", " }
    inside && /^(input|output|internal)$/ { pin = "" }
    END { if (ports != "") printf "module %s (%s);\nendmodule\n", cell, ports }
  ' >> "$declarations"
  grep -q "^module $cell " "$declarations" || { echo "lint: no Liberty view of $cell"; exit 1; }
done
echo "lint: declared $(echo $cells | wc -w) kit cells"

# Lint with the chip rules, macro models and kit cells trusted
models=$(ls sim/*.v)
ours=""
for model in $models; do
  ours="$ours --ours $model"
done
echo "lint: $# RTL files"
gatesyn lint --top nbu_top --rules chip --empty-blackboxes --ours "$declarations" $ours "$@"
echo "lint: passed"
