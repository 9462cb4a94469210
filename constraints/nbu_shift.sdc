# Scan shift mode

set sdc_dir [file dirname [file normalize [info script]]]

# Shift clock at 10 ns, no separate APB clock
set core_period 10000
set apb_period ""
source $sdc_dir/clocks.sdc

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]   ;# scan flops take SI, root clock gates are forced open
set_case_analysis 1 [get_ports scan_mode] ;# the clock mux gives the APB registers clk, clamps open

# Ports
source $sdc_dir/ports.sdc
