source flow/settings.tcl
source flow/helpers.tcl

# DESIGN
read_libraries {slow fast}
read_db $results_dir/4_groute.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Fill and decap cells go in before the wires, so they cannot break spacing to them.
filler_placement $fill_masters
global_connect
check_placement -verbose

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $results_dir/5_droute.drc.rpt \
    -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    error "$violations routing violations, see $results_dir/5_droute.drc.rpt"
}

# ROUTED REPAIR
# Hold near the margin can fail once the wires are extracted, mostly on port paths, so one round of
# repair runs on the router's extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_droute.spef
read_spef $results_dir/5_droute.spef
if {[info exists routed_constraints_on_parasitics]} {
    constraints_on_parasitics [list "" $results_dir/5_droute.spef]
}
report_stage 5_droute.before
routed_repair_round 5_droute
check_antennas -report_file $results_dir/5_droute.antenna.rpt

# CHECKS
check_placement -verbose
check_macros
check_supplies
save_stage 5_droute
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_droute.spef
read_spef $results_dir/5_droute.spef
if {[info exists routed_constraints_on_parasitics]} {
    constraints_on_parasitics [list "" $results_dir/5_droute.spef]
}
report_stage 5_droute
