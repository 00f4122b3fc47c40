# Timing of the hand-off netlist and parasitics under one SDC, as figures that two runs can compare:
# the project's mode SDC and the hand-off SDC written from it must time the same endpoints alike.
source flow/settings.tcl
source flow/helpers.tcl

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 1
    }
    return $::env($name)
}

read_libraries [need CORNER]
read_lefs
read_verilog [need NETLIST]
link_design bsc
read_spef [need SPEF]
set ::clock_tree_built 1
read_constraints [need SDC]
set_propagated_clock [all_clocks]
set_cmd_units -time ps

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [list [get_name $clock] [get_property $clock period]]
}
foreach clock [lsort -index 0 $clocks] {
    puts [format "FIGURE clock %s period %.1f" {*}$clock]
}
foreach delay {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint -sort_by_slack]
    if {[llength $ends] == 0} {
        puts "error: no $check paths"
        exit 1
    }
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "FIGURE %s endpoints %d" $check [llength $ends]]
    puts [format "FIGURE %s worst %.1f" $check [get_property [lindex $ends 0] slack]]
    puts [format "FIGURE %s failing %d total %.1f" $check $failing $total]
}
