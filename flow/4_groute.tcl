source flow/settings.tcl
source flow/helpers.tcl

# DESIGN
read_libraries {slow fast}
read_db $results_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $results_dir/4_groute.congestion.rpt
estimate_parasitics -global_routing
report_stage 4_groute.before

# CLOCK GATE BALANCE
# Resizing after the tree and the routed wires can leave a gate late again.
balance_clock_gates -global_routing

# TIMING REPAIR
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repairs moved cells, so the nets are routed again from scratch.
global_route -verbose -congestion_report_file $results_dir/4_groute.congestion.rpt
estimate_parasitics -global_routing

# CHECKS
check_macros
check_supplies
check_constrained $results_dir/4_groute.unconstrained.rpt
report_stage 4_groute
save_stage 4_groute
