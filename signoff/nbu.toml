# Lepidolite-NBU sign-off configuration

include = "signoff/nbu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/nbu_top.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/nbu_func.sdc"]

[[mode]]
name = "func_swoff"
sdc = ["constraints/nbu_func_swoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbu_shift.sdc"]

# SRAM macros, with the project's plain-overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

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

# Scan, added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after the first global placement"
