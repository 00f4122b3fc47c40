source flow/settings.tcl
source flow/helpers.tcl
source flow/eco_helpers.tcl

# DESIGN
read_libraries {slow fast}
read_db $results_dir/eco_1_patch.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_base_cells $results_dir/eco_base_cells.txt

# PARASITICS
# The round repairs what sign-off saw where its extraction of the patched layout exists.
set signoff_spef [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$signoff_spef ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $signoff_spef/[dict get $corner_names $corner].spef
    }
} else {
    read_spef $results_dir/eco_1_patch.spef
}
report_stage eco_2_repair.before

# TIMING REPAIR
# Setup and hold are repaired over the whole design at both corners, since the new clock sinks move
# the base's leaves too. Base cells are held, so repair buffers their nets rather than resizing them.
eco_repair_round eco_2_repair

# CHECKS
check_placement -verbose
check_macros
check_supplies
save_stage eco_2_repair
write_eco_record $results_dir/eco_2_repair.changes.txt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_2_repair.spef
read_spef $results_dir/eco_2_repair.spef
eco_check_constrained $results_dir/eco_2_repair.unconstrained.rpt
report_stage eco_2_repair
report_clock_skew -digits 1 > $results_dir/eco_2_repair.skew.rpt
