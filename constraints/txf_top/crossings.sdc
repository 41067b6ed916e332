# clock domain crossings
# clk_core and clk_apb are asynchronous. Every path between them ends in a two-stage
# txf_sync or carries data that the sending side holds until the handshake completes,
# so its delay is bounded to one core cycle and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# asynchronous resets
# each raw reset reaches only the asynchronous pins of its two reset synchronizers,
# so it gets the same one-cycle bound and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_core_n apb_presetn}]
