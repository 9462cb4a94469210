# Clocks and on-chip variation

# Create the core clock
create_clock -name clk -period $core_period [get_ports clk]

# Create the APB clock where the mode has one
# In scan shift the clock mux gives the APB registers clk, so pclk reaches nothing.
if {$apb_period ne ""} {
  create_clock -name pclk -period $apb_period [get_ports pclk]
}

# Set the uncertainty of every clock
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%
# Their Liberty is a typical view only. Delays spread both ways, and setup and
# hold checks both grow, because an early derate under 1 on a check eases hold.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells
