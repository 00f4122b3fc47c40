# CLOCKS
source [file join [file dirname [info script]] bsc_1250_period.sdc]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# TEST CONTROLS
# Functional operation holds scan_mode low, which selects the reset synchronizers and keeps the
# clock gates' test enable off. scan_en stays free so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set core [at_mean_arrival clk]

# west streams
set west_inputs [get_ports -filter "direction == input" ing_*]
set west_outputs [get_ports -filter "direction == output" ing_*]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 400 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# egress
set east_inputs [get_ports -filter "direction == input" egr_*]
set east_outputs [get_ports -filter "direction == output" egr_*]
set_input_delay {*}$core -max 578 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 578 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# scan chains 0 to 14 and the test controls
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# CONFIGURATION CLOCK PORTS
set config [at_mean_arrival cfg_clk]

# register port
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$config -max 2000 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set_output_delay {*}$config -max 2000 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# scan chain 15
set_input_delay {*}$config -max [expr {0.3 * 4000}] [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max [expr {0.3 * 4000}] [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n is asynchronous and reaches only the clear pins of its reset synchronizer. Its assertion is
# bounded to one core clock period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the release, so the removal check at its clear pins is dropped.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and reaches only its own reset synchronizer. Its assertion is bounded to
# one configuration clock period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The synchronizer takes the release, so the removal check at its clear pins is dropped.
set_false_path -hold -from [get_ports cfg_rst_n]

# CLOCK CROSSING
# Only the register handshake crosses between the clocks. The request level passes a two-flop
# synchronizer, and address and write data are held while it is high, so they must settle within one
# core clock period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists from cfg_clk to clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The acknowledge level passes a two-flop synchronizer, and read data is held while it is high. It is
# given the same one core clock period as the request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so no hold relation exists from clk to cfg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their arcs get 10% each way.
foreach macro {fakeram_256x128 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
