source [file join [file dirname [info script]] bsc_1250_shift.sdc]

# CONFIGURATION RESET ON CLK
# From release 2.2 cfg_rst_n also reaches the synchronizer that gives the core side of the register
# handshake its copy of the configuration reset, and in shift it bypasses that synchronizer. The
# tester holds it like any other input, so the path from the port into the core clock gets one test
# clock period in place of the operating bound between the clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks clk]
