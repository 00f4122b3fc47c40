source flow/settings.tcl
source flow/helpers.tcl

# DESIGN
read_libraries {slow fast}
read_db $results_dir/5_droute.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHECKS
# The kit has no antenna rules, so this only confirms that none are read.
check_antennas -report_file $results_dir/6_finish.antenna.rpt
check_placement -verbose
check_macros
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results_dir/6_finish.$net.grid.rpt
}

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_finish

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner takes the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_finish.spef
read_spef $results_dir/6_finish.spef
constraints_on_parasitics [list "" $results_dir/6_finish.spef]
check_constrained $results_dir/6_finish.unconstrained.rpt
report_stage 6_finish
report_clock_skew -digits 1 > $results_dir/6_finish.skew.rpt
