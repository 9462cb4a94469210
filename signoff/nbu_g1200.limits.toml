# Lepidolite-NBU sign-off limits, 1.2 GHz grade
#
# The block's limits at the faster grade: the core clock at 833 ps, every
# port budget the same share of the period as at 909 ps, and the SRAM power
# scaled with the clock. Everything else is the block's. The configuration
# that follows the implementation is signoff/nbu_g1200.toml.

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 48,000 instances
cells = 96000

[limits]
# Static drop is linear in current, so 3% at 1.25 times the workload's
# power is 2.4% at the workload's power, which is what the check measures.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power at the specification's corner, SS 0.63 V 100 C
[power]
corner = "SS"

# SRAM power for IR analysis, per instance: the block's figures at 1.1 GHz
# times 1200/1100, rounded up
[power.macro_mw]
fakeram_256x128 = 3.28
fakeram_256x64 = 2.19
fakeram7_64x256 = 2.73

# Core clock at 1.2 GHz, functional modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "func_swoff"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# APB clock, functional modes
[[timing.clock]]
name = ["pclk"]
modes = ["func", "func_swoff"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Engine ports: 364 of 909 ps is 40.04%, rounded up
[[timing.port]]
name = ["eng*"]
modes = ["func", "func_swoff"]
input_pct = [0.0, 40.1]
output_pct = [0.0, 40.1]

# CTU commands: 409 of 909 ps is 44.99%
[[timing.port]]
name = ["ctu_*"]
modes = ["func", "func_swoff"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Reconstruction input: 455 of 909 ps is 50.06%, rounded up
[[timing.port]]
name = ["wb_*"]
modes = ["func", "func_swoff"]
input_pct = [0.0, 50.1]
output_pct = [0.0, 50.1]

# APB, against pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func", "func_swoff"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port, and every port in scan shift, 40% of its clock's
# period outside; drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: the lower of the two groups' context words per 1,000 cycles
# while all eight ports stream and writeback runs at full rate
[[goal]]
figure = "bench_context_words_per_kcycle"
min = 950

# Throughput of group 0 with the switched region isolated
[[goal]]
figure = "bench_swoff_words_per_kcycle"
min = 950

# Longest request-to-data latency without contention, in cycles
[[goal]]
figure = "bench_max_request_latency_cycles"
max = 4

# Longest writeback-to-waiting-port latency, in cycles
[[goal]]
figure = "bench_max_forward_latency_cycles"
max = 4

# The block's outline, 260.82 x 173.88 um, so the grade fits the same slot
[[goal]]
figure = "die_area_um2"
min = 45351
max = 45352
