# Asynchronous inputs and clock crossings

# Time the asynchronous inputs from their own clock edge
# Their real budget is the bound below, so they carry no outside delay.
set core_async [get_ports {rst_n pwr_sw_iso}]
set_input_delay -clock clk 0 $core_async
set_input_delay -clock pclk 0 [get_ports presetn]

# Bound the asynchronous inputs to one core period
# rst_n and pwr_sw_iso reach their synchronizers and the raw term of the
# clamp enable, presetn only its synchronizer. The bound keeps each of these
# paths within one core period, and hold has no meaning on a pin that changes
# at any time.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n pwr_sw_iso presetn}]
set_false_path -hold -from [get_ports {rst_n pwr_sw_iso presetn}]

# Bound the APB handshake both ways to one core period
# The request and acknowledge levels pass two-flop synchronizers, and the held
# address, write data and read data are sampled only after the synchronized
# level, so one core period of skew leaves them settled. Clock groups would
# drop the bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
