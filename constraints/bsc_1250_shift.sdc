# CLOCKS
source [file join [file dirname [info script]] bsc_1250_period.sdc]
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# TEST CONTROLS
# Shift holds scan_mode high, so the resets bypass their synchronizers and every clock gate is
# opened by its test enable.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan_en high, so every scan flop loads its scan input and the SRAM chip enables stay low.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
# In test mode rst_n bypasses its synchronizer and is driven by the tester like any other input.
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n ing_* egr_* scan_en scan_mode} -filter "direction == input"]
set core_outputs [get_ports {ing_* egr_*} -filter "direction == output"]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CONFIGURATION CLOCK PORTS
set config [at_mean_arrival cfg_clk]
set config_inputs [get_ports {cfg_rst_n reg_* scan_in[15]} -filter "direction == input"]
set config_outputs [get_ports {reg_* scan_out[15]} -filter "direction == output"]
set_input_delay {*}$config -max 3000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 3000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# CLOCK CROSSING
# No chain crosses between the clocks, so the functional handshake paths keep the bound that they
# have in operation rather than a relation between the two test clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The test clocks have no stated phase relation, so no hold relation exists from cfg_clk to clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The acknowledge and read data paths keep their operating bound for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The test clocks have no stated phase relation, so no hold relation exists from clk to cfg_clk.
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
