source flow/settings.tcl
source flow/helpers.tcl

# One corner a session, because with several loaded every view takes the slow clock to output.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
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

# The abstract and the netlist do not depend on the corner.
if {$corner ne "slow"} {
    exit
}
write_verilog $views_dir/bsc.v

# ABSTRACT
# Every layer in use is blocked over the whole die. The writer also blocks the implant and threshold
# layers of the cells, which the chip's router does not know, so only the signal layers are kept.
write_abstract_lef -bloat_occupied_layers $views_dir/bsc.full.lef
set top_layer [lindex [split $signal_layers -] end]
set obstruction_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend obstruction_layers [$layer getName]
    }
    if {[$layer getName] eq $top_layer} {
        break
    }
}
set stream [open $views_dir/bsc.full.lef]
set lines [split [read $stream] \n]
close $stream
set kept {}
set in_obstruction 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
        set dropped 0
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set dropped [expr {$layer ni $obstruction_layers}]
    }
    if {!($in_obstruction && $dropped)} {
        lappend kept $line
    }
}
set stream [open $views_dir/bsc.lef w]
puts -nonewline $stream [join $kept \n]
close $stream
file delete $views_dir/bsc.full.lef
puts "abstract: obstructions kept on $obstruction_layers"
