# Functional mode

set sdc_dir [file dirname [file normalize [info script]]]

# Clocks at mission rate
set core_period 909
set apb_period 10000
source $sdc_dir/clocks.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_en]   ;# no shift, root clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode] ;# pclk drives the APB registers, clamps follow isolation

# Cut the clk leg of the scan clock mux
# The case on scan_mode already stops clk there, but the timer's clock network
# ignores constants and would count the APB registers as clocked by both.
set_disable_timing -from A1 -to Y [get_cells u_pclk_mux.u_mux]

# Ports and crossings
source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
