# Lepidolite-NBU sign-off configuration, release 1.1

# Release 1.1 is the patched copy of the tree in build/eco1/src, which make
# eco1-tree writes (ECO 1's patches, then ECO 2's and ECO 3's), with a layout
# of its own in build/eco1 in the slot of release 1.0. The design file names
# the copy's files from the project's root. Crossings, allowed inputs, scan, outline,
# power and bumps are release 1.0's, as in signoff/nbu.toml.
include = "signoff/nbu_eco1.limits.toml"
design = "$design_file"

# The design file and the synthesized netlist may be swapped (-D): for
# release 1.0's, to see ECO 1's bench, gatesim, equiv and rtl checks fail on
# the frozen design, as runs/eco-01.rst records; for
# build/eco1/unmended/eco2/design.json or build/eco1/unmended/eco3/design.json
# (make eco1-design-unmended), to see the bench of ECO 2's or ECO 3's mend
# fail on the RTL before it.
[vars]
design_file = "build/eco1/design.json"
synth_netlist = "build/eco1/synth/nbu_top.v"

# Every tool's time-out, multiplied by five
# The command took a factor of three for this size, 60 minutes for a timing
# audit. The audit at SS ran about 44 minutes with the cores to itself in
# sign-off 05 (route 13), and did not finish in 60 in a release run that
# shared the cores with a second sign-off run.
patience = 5

[files]
synth = "$synth_netlist"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["build/eco1/src/constraints/nbu_func.sdc"]

[[mode]]
name = "func_swoff"
sdc = ["build/eco1/src/constraints/nbu_func_swoff.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/constraints/nbu_shift.sdc"]

# SRAM macros, with the project's plain-overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/src/sim/fakeram7_64x256.v"]

# Stuck cells and the March C- sequence at the macros' pins, in a bench
# built around the testbench
[[extra_bench]]
top = "bist_fault_tb"
files = ["build/eco1/src/model/nbu_ref.sv", "build/eco1/src/tb/nbu_tb.sv", "build/eco1/src/tests/cases/bist_fault_tb.sv"]
inc = ["build/eco1/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault", "+test=bist"]

# The BIST start against transfers at the edge that takes it and across
# rst_n, the count of region responses at isolation, and the clear written
# with a start, at the pins; the runs of the first three fail on the RTL
# before ECO 2's mend (make eco1-mend-bench)
[[extra_bench]]
top = "start_count_tb"
files = ["build/eco1/src/tests/cases/start_count_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=start_command", "+test=start_port", "+test=reset", "+test=count", "+test=clear"]

# Late words whose beats follow bottom-row group 15, with parked fetches,
# candidates and releases around them, and wb_ready at the save, also where
# group 15 waits behind a slot check; every run fails on the RTL before ECO
# 3's mend (make eco1-mend-bench)
[[extra_bench]]
top = "late_word_tb"
files = ["build/eco1/src/tests/cases/late_word_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=forward", "+test=verdict", "+test=ready", "+test=random +seed=1", "+test=random +seed=2", "+test=lock"]

# Resets, each through two flops of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_rst.stage1_q*"]
reason = "core reset, asynchronous at the pin, synchronized to clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_sync_preset.stage1_q*"]
reason = "APB reset, asynchronous at the pin, synchronized to pclk"

# Isolation request
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_iso"]
to = ["u_sync_iso.stage1_q*"]
gated_by = ["u_sync_rst.stage2_q*"]
reason = "the power controller drives pwr_sw_iso without regard to clk; the synchronizer resets to 1 with the core reset"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_q*"]
to = ["u_apb_regs.u_request_sync.stage1_q*"]
reason = "APB request level, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge_q*"]
to = ["u_apb_regs.u_acknowledge_sync.stage1_q*"]
gated_by = ["u_sync_preset.stage2_q*"]
reason = "APB acknowledge level, clk to pclk; the synchronizer resets to 1 with the APB reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_address_q*", "u_apb_regs.held_write_q*", "u_apb_regs.held_wdata_q*"]
reason = "address and write data of an access, held in pclk while the request is up and read in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data_q*", "u_apb_regs.response_error_q*"]
reason = "read data and error of an access, held in clk while the acknowledge is up and read in pclk only after the synchronized acknowledge"

# Raw term of the clamp enable
[[crossing]]
scheme = "other"
from = ["rst_n", "pwr_sw_iso"]
reason = "while rst_n is low, pwr_sw_iso closes the clamps through gates before any clock runs; a register that samples the change is reset by the synchronized core reset two cycles later, and the clamp_closed_q registers keep the clamps closed until 4 cycles after the reset ends"

# Inputs that the interface specification leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address of 32-bit registers, and bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL, bits 1:0, is the only writable register"

[[allow]]
what = "unread_input"
names = ["ctu_cmd[25]", "ctu_cmd[26]", "ctu_cmd[27]"]
reason = "edge_right is informational, since the block takes the row's end from the width, and bits 27:26 are reserved"

[[allow]]
what = "unread_input"
names = ["wb_index[4]", "wb_index[5]", "wb_index[6]", "wb_index[7]"]
reason = "bits 7:4 of wb_index must be 0 and are ignored"

[[allow]]
what = "unread_input"
names = ["wb_data[198]", "wb_data[199]", "wb_data[200]", "wb_data[201]", "wb_data[202]", "wb_data[203]", "wb_data[204]", "wb_data[205]", "wb_data[206]", "wb_data[207]", "wb_data[208]", "wb_data[209]", "wb_data[210]", "wb_data[211]", "wb_data[212]", "wb_data[213]", "wb_data[214]", "wb_data[215]", "wb_data[216]", "wb_data[217]", "wb_data[218]", "wb_data[219]", "wb_data[220]", "wb_data[221]", "wb_data[222]", "wb_data[223]", "wb_data[224]", "wb_data[225]", "wb_data[226]", "wb_data[227]", "wb_data[228]", "wb_data[229]", "wb_data[230]", "wb_data[231]", "wb_data[232]", "wb_data[233]", "wb_data[234]", "wb_data[235]", "wb_data[236]", "wb_data[237]", "wb_data[238]", "wb_data[239]", "wb_data[240]", "wb_data[241]", "wb_data[242]", "wb_data[243]", "wb_data[244]", "wb_data[245]", "wb_data[246]", "wb_data[247]", "wb_data[248]", "wb_data[249]", "wb_data[250]", "wb_data[251]", "wb_data[252]", "wb_data[253]", "wb_data[254]", "wb_data[255]"]
reason = "the line store is indexed by column group and the left store by slot, so the beat's CTU y (bits 203:198) is not needed, and bits 255:204 are zero and ignored"

# Scan, added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after the first global placement"

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 260.82
max = 260.82

[[goal]]
figure = "die_height_um"
min = 173.88
max = 173.88

# Power of the workload's steady streaming, at the specification's corner
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Bump feed points, generated by scripts/bumps.py from the floorplan's DEF
# and compared with it by make bumps. VDD and VSS bumps at 50 um pitch over
# the whole block, half a pitch apart, VDD_SW bumps over the region, and
# points on the M9 straps under each 16 um pad.
sources.VDD = [
    ["M9", 30.740, 19.000], ["M9", 30.740, 25.000], ["M9", 30.740, 31.000], ["M9", 20.740, 19.000], ["M9", 20.740, 25.000], ["M9", 20.740, 31.000],
    ["M9", 30.740, 69.000], ["M9", 30.740, 75.000], ["M9", 30.740, 81.000], ["M9", 20.740, 69.000], ["M9", 20.740, 75.000], ["M9", 20.740, 81.000],
    ["M9", 30.740, 119.000], ["M9", 30.740, 125.000], ["M9", 30.740, 131.000], ["M9", 20.740, 119.000], ["M9", 20.740, 125.000], ["M9", 20.740, 131.000],
    ["M9", 80.740, 19.000], ["M9", 80.740, 25.000], ["M9", 80.740, 31.000], ["M9", 70.740, 19.000], ["M9", 70.740, 25.000], ["M9", 70.740, 31.000],
    ["M9", 80.740, 69.000], ["M9", 80.740, 75.000], ["M9", 80.740, 81.000], ["M9", 70.740, 69.000], ["M9", 70.740, 75.000], ["M9", 70.740, 81.000],
    ["M9", 80.740, 119.000], ["M9", 80.740, 125.000], ["M9", 80.740, 131.000], ["M9", 70.740, 119.000], ["M9", 70.740, 125.000], ["M9", 70.740, 131.000],
    ["M9", 130.740, 19.000], ["M9", 130.740, 25.000], ["M9", 130.740, 31.000], ["M9", 120.740, 19.000], ["M9", 120.740, 25.000], ["M9", 120.740, 31.000],
    ["M9", 130.740, 69.000], ["M9", 130.740, 75.000], ["M9", 130.740, 81.000], ["M9", 120.740, 69.000], ["M9", 120.740, 75.000], ["M9", 120.740, 81.000],
    ["M9", 130.740, 119.000], ["M9", 130.740, 125.000], ["M9", 130.740, 131.000], ["M9", 120.740, 119.000], ["M9", 120.740, 125.000], ["M9", 120.740, 131.000],
    ["M9", 180.740, 19.000], ["M9", 180.740, 25.000], ["M9", 180.740, 31.000], ["M9", 170.740, 19.000], ["M9", 170.740, 25.000], ["M9", 170.740, 31.000],
    ["M9", 180.740, 69.000], ["M9", 180.740, 75.000], ["M9", 180.740, 81.000], ["M9", 170.740, 69.000], ["M9", 170.740, 75.000], ["M9", 170.740, 81.000],
    ["M9", 180.740, 119.000], ["M9", 180.740, 125.000], ["M9", 180.740, 131.000], ["M9", 170.740, 119.000], ["M9", 170.740, 125.000], ["M9", 170.740, 131.000],
    ["M9", 232.936, 19.000], ["M9", 232.936, 25.000], ["M9", 232.936, 31.000], ["M9", 222.936, 19.000], ["M9", 222.936, 25.000], ["M9", 222.936, 31.000],
    ["M9", 232.936, 69.000], ["M9", 232.936, 75.000], ["M9", 232.936, 81.000], ["M9", 222.936, 69.000], ["M9", 222.936, 75.000], ["M9", 222.936, 81.000],
    ["M9", 232.936, 119.000], ["M9", 232.936, 125.000], ["M9", 232.936, 131.000], ["M9", 222.936, 119.000], ["M9", 222.936, 125.000], ["M9", 222.936, 131.000],
]
sources.VSS = [
    ["M9", 55.740, 44.000], ["M9", 55.740, 50.000], ["M9", 55.740, 56.000], ["M9", 45.740, 44.000], ["M9", 45.740, 50.000], ["M9", 45.740, 56.000],
    ["M9", 55.740, 94.000], ["M9", 55.740, 100.000], ["M9", 55.740, 106.000], ["M9", 45.740, 94.000], ["M9", 45.740, 100.000], ["M9", 45.740, 106.000],
    ["M9", 55.740, 144.000], ["M9", 55.740, 150.000], ["M9", 55.740, 156.000], ["M9", 45.740, 144.000], ["M9", 45.740, 150.000], ["M9", 45.740, 156.000],
    ["M9", 105.740, 44.000], ["M9", 105.740, 50.000], ["M9", 105.740, 56.000], ["M9", 95.740, 44.000], ["M9", 95.740, 50.000], ["M9", 95.740, 56.000],
    ["M9", 105.740, 94.000], ["M9", 105.740, 100.000], ["M9", 105.740, 106.000], ["M9", 95.740, 94.000], ["M9", 95.740, 100.000], ["M9", 95.740, 106.000],
    ["M9", 105.740, 144.000], ["M9", 105.740, 150.000], ["M9", 105.740, 156.000], ["M9", 95.740, 144.000], ["M9", 95.740, 150.000], ["M9", 95.740, 156.000],
    ["M9", 155.740, 44.000], ["M9", 155.740, 50.000], ["M9", 155.740, 56.000], ["M9", 145.740, 44.000], ["M9", 145.740, 50.000], ["M9", 145.740, 56.000],
    ["M9", 155.740, 94.000], ["M9", 155.740, 100.000], ["M9", 155.740, 106.000], ["M9", 145.740, 94.000], ["M9", 145.740, 100.000], ["M9", 145.740, 106.000],
    ["M9", 155.740, 144.000], ["M9", 155.740, 150.000], ["M9", 155.740, 156.000], ["M9", 145.740, 144.000], ["M9", 145.740, 150.000], ["M9", 145.740, 156.000],
    ["M9", 207.936, 44.000], ["M9", 207.936, 50.000], ["M9", 207.936, 56.000], ["M9", 197.936, 44.000], ["M9", 197.936, 50.000], ["M9", 197.936, 56.000],
    ["M9", 207.936, 94.000], ["M9", 207.936, 100.000], ["M9", 207.936, 106.000], ["M9", 197.936, 94.000], ["M9", 197.936, 100.000], ["M9", 197.936, 106.000],
    ["M9", 207.936, 144.000], ["M9", 207.936, 150.000], ["M9", 207.936, 156.000], ["M9", 197.936, 144.000], ["M9", 197.936, 150.000], ["M9", 197.936, 156.000],
    ["M9", 255.740, 44.000], ["M9", 255.740, 50.000], ["M9", 255.740, 56.000], ["M9", 245.740, 44.000], ["M9", 245.740, 50.000], ["M9", 245.740, 56.000],
    ["M9", 255.740, 94.000], ["M9", 255.740, 100.000], ["M9", 255.740, 106.000], ["M9", 245.740, 94.000], ["M9", 245.740, 100.000], ["M9", 245.740, 106.000],
    ["M9", 255.740, 144.000], ["M9", 255.740, 150.000], ["M9", 255.740, 156.000], ["M9", 245.740, 144.000], ["M9", 245.740, 150.000], ["M9", 245.740, 156.000],
]
sources.VDD_SW = [
    ["M9", 200.436, 19.000], ["M9", 200.436, 25.000], ["M9", 200.436, 31.000],
    ["M9", 200.436, 69.000], ["M9", 200.436, 75.000], ["M9", 200.436, 81.000],
    ["M9", 200.436, 119.000], ["M9", 200.436, 125.000], ["M9", 200.436, 131.000],
]

[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.1 is a new layout of the patched RTL in the slot of release 1.0"

# Own checks, each planted with a damage that it must catch
# Each build damages a built file in place in the sign-off command's copy,
# so that the same command passes on a clean copy. The checks run in the
# patched tree (make eco1-check), which reads its own testbench and
# settings, and leaves the layout stages as they are.
[[fault]]
name = "floorplan_cells_added"
build = "python3 tests/faults/layout_faults.py grow-cells --share 0.2 build/eco1/pnr/floorplan.def build/eco1/pnr/floorplan.def"
command = "make eco1-check-floorplan ECO1_FLOORPLAN_CHECK=faults/check_floorplan PNR_THREADS=4"
says = "FAIL utilization"
needs = ["build/eco1/pnr/place.odb", "build/eco1/pnr/floorplan.def"]
release = true

[[fault]]
name = "bump_strap_moved"
build = "python3 tests/faults/layout_faults.py move-strap --net VDD --shift 1.0 build/eco1/pnr/floorplan.def build/eco1/pnr/floorplan.def"
command = "make eco1-bumps"
says = "bumps: FAIL"
needs = ["build/eco1/pnr/floorplan.def"]
release = true

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/netlist_faults.py cut-chain --chain 5 --position 100 build/eco1/pnr/final.v build/eco1/pnr/final.v"
command = "make eco1-check ECO1_CHECKS=scan-shift ECO1_CHECK_RESULTS=faults/scan_shift SIM_THREADS=4"
says = "scan-shift: chain 5 failed"
needs = ["build/eco1/pnr/final.v"]
release = true

[[fault]]
name = "bist_reset_cut"
build = "python3 tests/faults/netlist_faults.py cut-reset --flop u_mbist.running_q build/eco1/pnr/final.v build/eco1/pnr/final.v"
command = "make eco1-check ECO1_CHECKS=xcheck ECO1_CHECK_RESULTS=faults/xcheck SIM_THREADS=4"
says = "xcheck: wb_ready failed"
needs = ["build/eco1/pnr/final.v"]
release = true

[[fault]]
name = "region_clamp_open"
build = "python3 tests/faults/netlist_faults.py open-clamp --port eng5_req_ready build/eco1/pnr/final.v build/eco1/pnr/final.v"
command = "make eco1-check ECO1_CHECKS=region-x ECO1_CHECK_RESULTS=faults/region_x SIM_THREADS=4"
says = "clamped output of the region not 0"
needs = ["build/eco1/pnr/final.v", "build/eco1/pnr/final_pg.v"]
release = true

[[fault]]
name = "left_store_gating_removed"
build = "PNR_THREADS=4 sh tests/faults/capture_gating.sh build/eco1/pnr/final.v build/eco1/pnr/final.v u_leftstore.u_column"
command = "make eco1-check ECO1_CHECKS=capture-proof ECO1_CHECK_RESULTS=faults/capture_proof PNR_THREADS=4"
says = "reached from SRAM read data"
needs = ["build/eco1/pnr/final.v", "build/eco1/pnr/final_pg.v"]
release = true

[[fault]]
name = "line_store_read_bit_stuck"
build = "python3 tests/faults/netlist_faults.py stick-read-bit --macro 'u_linestore.bank[2].u_samples.u_macro' --bit 7 build/eco1/pnr/final.v build/eco1/pnr/final.v"
command = "make eco1-check ECO1_CHECKS=netlist-bench ECO1_CHECK_RESULTS=faults/netlist_bench SIM_THREADS=4"
says = "run bist: BIST_PASS read 0x00001ffb"
needs = ["build/eco1/pnr/final.v"]
release = true

[[fault]]
name = "root_clock_gates_open"
build = "python3 tests/faults/layout_faults.py open-gates --gates u_clock_gate.u_icg build/eco1/pnr/final.def build/eco1/pnr/final.def"
command = "make eco1-check ECO1_CHECKS=idle-power ECO1_CHECK_RESULTS=faults/idle_power SIM_THREADS=4 PNR_THREADS=4"
says = "idle-power: failed: idle power is"
needs = ["build/eco1/pnr/final.def", "build/eco1/pnr/final.spef"]
release = true

[[fault]]
name = "half_rvt_to_slvt"
build = "python3 tests/faults/layout_faults.py swap-to-slvt --share 0.5 build/eco1/pnr/final.def build/eco1/pnr/final.def"
command = "make eco1-check ECO1_CHECKS=layout-figures ECO1_CHECK_RESULTS=faults/layout_figures PNR_THREADS=4"
says = "layout-figures: failed: SLVT share"
needs = ["build/eco1/pnr/final.def"]
release = true

[[fault]]
name = "scan_clamps_open"
build = "python3 tests/faults/netlist_faults.py open-scan-clamps --supply build/eco1/pnr/final_pg.v build/eco1/pnr/final.v build/eco1/pnr/final.v"
command = "make eco1-check ECO1_CHECKS=region-scan ECO1_CHECK_RESULTS=faults/region_scan SIM_THREADS=4"
says = "clamp outputs not at 0 at start"
needs = ["build/eco1/pnr/final.v", "build/eco1/pnr/final_pg.v"]
release = true

[[fault]]
name = "scan_clamps_open_proof"
build = "python3 tests/faults/netlist_faults.py open-scan-clamps --supply build/eco1/pnr/final_pg.v build/eco1/pnr/final.v build/eco1/pnr/final.v"
command = "make eco1-check ECO1_CHECKS=capture-proof ECO1_CHECK_RESULTS=faults/capture_proof_isolation PNR_THREADS=4"
says = "inputs outside the region reached from VDD_SW cells"
needs = ["build/eco1/pnr/final.v", "build/eco1/pnr/final_pg.v"]
release = true

[[fault]]
name = "clamp_consensus_removed"
build = "python3 tests/faults/netlist_faults.py cut-consensus build/eco1/pnr/final.v build/eco1/pnr/final.v"
command = "make eco1-check ECO1_CHECKS=clamp-hazard ECO1_CHECK_RESULTS=faults/clamp_hazard PNR_THREADS=2"
says = "clamp-hazard: failed: both open"
needs = ["build/eco1/pnr/final.v"]
release = true
