source flow/settings.tcl
source flow/helpers.tcl

# DESIGN
read_libraries {slow fast}
read_db $results_dir/6_finish.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# The round repairs what sign-off saw, so its own extraction is read where it exists.
set block [ord::get_db_block]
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
report_stage 7_eco.before

# The cells as they stand, to find the nets that the round touches.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# TIMING REPAIR
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or resized cell are taken out and routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $results_dir/7_eco.drc.rpt \
    -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    error "$violations routing violations, see $results_dir/7_eco.drc.rpt"
}
# Decap cells carry M1 shapes that could break spacing to the new wires, so only fillers go back.
filler_placement [lsearch -all -inline -glob $fill_masters FILLER*]
global_connect

# CHECKS
check_placement -verbose
check_macros
check_supplies
save_stage 7_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/7_eco.spef
read_spef $results_dir/7_eco.spef
check_constrained $results_dir/7_eco.unconstrained.rpt
report_stage 7_eco
