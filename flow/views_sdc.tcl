source flow/settings.tcl
source flow/helpers.tcl

# HAND-OFF CONSTRAINTS OF A MODE
# The mode's constraints resolved for the chip: each port delay names the reference register that
# the constraints choose on extracted wires at the slow corner. This session runs in the open timer,
# the one that sign-off uses, on the routed DEF. The router's own session chose, in the shift mode,
# reference registers behind clock gates; with the gates' test enable held at 1 by the mode, the open
# timer passes no clock edge to those registers, and the port delays that named them timed nothing.
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
read_libraries slow
read_lefs
read_def $::env(DEF)
set ::clock_tree_built 1
read_spef $views_dir/bsc_slow.spef
read_constraints [dict get $mode_constraints $mode]
set_propagated_clock [all_clocks]

# Each register that a port delay names must have a clock arrival in this mode.
foreach name {core config} {
    if {[info exists $name]} {
        set pin [lindex [set $name] 3]
        set arrival [get_property $pin arrival_max_rise]
        if {[llength [get_pins -quiet $pin]] != 1 || ![string is double -strict $arrival]
            || [string match *INF* $arrival]} {
            puts "error: the $name reference register [get_full_name $pin] has no clock arrival in mode $mode"
            exit 1
        }
        puts "reference of $name: [get_full_name $pin], arrival $arrival"
    }
}
write_sdc -digits 4 $views_dir/bsc_$mode.sdc
