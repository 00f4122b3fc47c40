source flow/settings.tcl
source flow/helpers.tcl
source flow/eco_helpers.tcl

# DESIGN
# The base is the finished layout of the frozen flow. The edit script comes from comparing the two
# syntheses with the routed netlist (flow/eco_patch.py).
set base_dir $::env(BASE_DIR)
read_libraries {slow fast}
read_db $base_dir/6_finish.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

record_base_cells $results_dir/eco_base_cells.txt
remove_fillers
global_route -start_incremental

# PATCH
source $::env(ECO_EDITS)
puts "patch: [llength $::eco_new_cells] cells added, [llength $::eco_reconnected] register pins reconnected"
sweep_dead_logic
puts "patch: [llength $::eco_removed] cells without loads removed"

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects to, so that it lands beside its
# logic, and the legalizer moves only new cells, since every base cell is locked.
place_near_logic $::eco_new_cells
place_spares $results_dir/spares.txt
lock_base_cells
detailed_placement
unlock_base_cells
check_placement -verbose
fix_spares

# SCAN
# New flops join the core chains 0 to 14 beside their nearest chain flop, never the cfg_clk chain.
connect_scan_enables $::eco_new_cells
stitch_new_flops $base_dir/scan_chains.txt $results_dir/scan_chains.txt $::eco_new_cells
global_connect
check_supplies

# CLOCK GATES
hang_new_gates $::eco_new_cells

# ROUTING
# Every net of the patch, of the scan links and of the removed cells is routed again.
set touched [touched_nets]
puts "patch: [llength $touched] nets to route"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ECO_PLACED_ONLY stops here with the placed patch, to judge it before the router runs.
if {[info exists ::env(ECO_PLACED_ONLY)]} {
    save_stage eco_1_placed
    write_eco_record $results_dir/eco_1_placed.changes.txt
    exit
}
route_and_fill eco_1_patch

# CHECKS
check_placement -verbose
check_macros
check_supplies
save_stage eco_1_patch
write_eco_record $results_dir/eco_1_patch.changes.txt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_1_patch.spef
read_spef $results_dir/eco_1_patch.spef
eco_check_constrained $results_dir/eco_1_patch.unconstrained.rpt
report_stage eco_1_patch
