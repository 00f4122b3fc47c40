source flow/settings.tcl
source flow/helpers.tcl

# One corner a session, because with several loaded every view takes the slow clock to output.
set corner $::env(VIEW_CORNER)
set views_dir $results_dir/views
file mkdir $views_dir

# DESIGN
read_libraries $corner
read_db $results_dir/6_finish.odb
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/bsc_$corner.spef
read_spef $views_dir/bsc_$corner.spef

# TIMING VIEW
write_timing_model -library_name bsc_$corner $views_dir/bsc_$corner.lib

# The abstract, netlist and constraints do not depend on the corner.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/bsc.lef
    write_verilog $views_dir/bsc.v
    write_sdc $views_dir/bsc.sdc
}
