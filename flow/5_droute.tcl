source flow/settings.tcl
source flow/helpers.tcl

# DESIGN
read_libraries {slow fast}
read_db $results_dir/4_groute.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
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
check_antennas -report_file $results_dir/5_droute.antenna.rpt

# CHECKS
set violations [detailed_route_num_drvs]
if {$violations} {
    error "$violations routing violations, see $results_dir/5_droute.drc.rpt"
}
check_macros
check_supplies
estimate_parasitics -global_routing
report_stage 5_droute
save_stage 5_droute
