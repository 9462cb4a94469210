#!/bin/sh
# Simulation models of the kit cells in the RTL
set -eu

# Arguments: model file to write, RTL files
model_file=$1
shift
lib_dir=$PLATFORM_DIR/lib/NLDM
mkdir -p "$(dirname "$model_file")"

# Model every RVT cell from its Liberty function
all_models=$model_file.all
libs=""
for family in SEQ SIMPLE AO OA INVBUF; do
  libs="$libs --lib $(ls "$lib_dir"/asap7sc7p5t_${family}_RVT_SS_nldm_*)"
done
gatesyn models $libs -o "$all_models" 2> "$model_file.log"

# Keep the cells that the RTL instantiates
# Synthesis writes no model of a clock gate, so each ICG gets a latch model here.
: > "$model_file"
for cell in $(grep -ho '[A-Za-z0-9]*_ASAP7_75t_R' "$@" | sort -u); do
  case $cell in
    ICG*)
      cat >> "$model_file" <<EOF
module $cell (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
      ;;
    *)
      awk -v cell="$cell" '$0 ~ "^module " cell "\\(" { keep = 1 } keep { print } keep && /^endmodule/ { exit }' "$all_models" >> "$model_file"
      grep -q "^module $cell(" "$model_file" || { echo "kit models: no model of $cell"; exit 1; }
      ;;
  esac
done
rm -f "$all_models"
echo "kit models: $(grep -c '^module' "$model_file") cells"
