source flow/settings.tcl
source flow/helpers.tcl
source flow/eco_helpers.tcl

# DESIGN
# The spliced DEF (flow/metal_wires.py): release 1.1's wires with the edits and the new pieces.
read_lefs
read_libraries {slow fast}
read_def $results_dir/metal_splice.def
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# CHECKS
check_placement -verbose
check_macros
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results_dir/metal_3_finish.$net.grid.rpt
}

# WIRING AND RULES
# Opens and dead ends by metal alone, and the router's rule check over the whole die. The check is
# also run on release 1.1's layout (metal_3_base.drc.rpt), and the ECO must add no violation.
set wiring_faults [check_wiring -verbose]
puts "wiring: $wiring_faults faults"
drt::check_drc -output_file $results_dir/metal_3_finish.drc.rpt -marker_name metal
save_stage metal_3_finish

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/metal_3_finish.spef
read_spef $results_dir/metal_3_finish.spef
eco_check_constrained $results_dir/metal_3_finish.unconstrained.rpt
report_stage metal_3_finish
file delete $results_dir/metal_3_finish.ports.rpt
foreach port {egr_valid ing_smp_ready ing_sec_ready} {
    report_checks -to [get_ports $port] -path_delay max -fields {slew cap fanout} -digits 1 >> $results_dir/metal_3_finish.ports.rpt
}
