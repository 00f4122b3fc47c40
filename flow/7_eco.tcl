source flow/settings.tcl
source flow/helpers.tcl

# DESIGN
read_libraries {slow fast}
read_db $results_dir/6_finish.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# The round repairs what sign-off saw, so its own extraction is read where it exists.
set signoff_spef [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$signoff_spef ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $signoff_spef/[dict get $corner_names $corner].spef
    }
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/7_eco.before.spef
    read_spef $results_dir/7_eco.before.spef
}
if {[info exists routed_constraints_on_parasitics]} {
    if {$signoff_spef ne ""} {
        constraints_on_parasitics [dict map {corner name} [dict filter $corner_names key slow fast] {
            set name $signoff_spef/$name.spef
        }]
    } else {
        constraints_on_parasitics [list "" $results_dir/7_eco.before.spef]
    }
}
report_stage 7_eco.before

# TIMING REPAIR
routed_repair_round 7_eco

# CHECKS
check_placement -verbose
check_macros
check_supplies
save_stage 7_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/7_eco.spef
read_spef $results_dir/7_eco.spef
if {[info exists routed_constraints_on_parasitics]} {
    constraints_on_parasitics [list "" $results_dir/7_eco.spef]
}
check_constrained $results_dir/7_eco.unconstrained.rpt
report_stage 7_eco
