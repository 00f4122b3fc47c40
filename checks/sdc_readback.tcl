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

set mode [need MODE]
if {$mode ni {func shift}} {
    puts "error: unknown mode $mode"
    exit 1
}

read_libraries [need CORNER]
read_lefs
read_verilog [need NETLIST]
link_design bsc
read_spef [need SPEF]
set ::clock_tree_built 1
read_constraints [need SDC]

# SHIFT MODE
# Both SDCs hold scan_en at 1 in shift, which holds the test enable of every clock gate at 1. The
# open timer then passes no rising edge through the kit's gate, so every gated register and the
# ports they drive would drop out without a message. As in the class report, scan_en is freed, the
# scan flops' SE pins are held at 1 instead, and the paths from scan_en are left out (the port is
# static throughout the mode and is timed in func). The SDC must still hold every SE pin at 1 on its
# own, so that a hand-off SDC without the mode's case analysis is not hidden by this.
if {$mode eq "shift"} {
    set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
    set gate_enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
    if {[llength $scan_enables] == 0} {
        puts "error: no scan flop SE pins in mode $mode"
        exit 1
    }
    set enables [concat $scan_enables $gate_enables]
    set held [lsearch -all -exact [lmap pin $enables {sta::pin_sim_logic_value $pin}] 1]
    if {[llength $held] != [llength $enables]} {
        puts "error: the SDC holds [llength $held] of [llength $enables] SE pins at 1 in mode $mode"
        exit 1
    }
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    puts "NOTE shift mode: scan_en free, [llength $scan_enables] scan flop SE pins held at 1"
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [list [get_name $clock] [get_property $clock period]]
}
foreach clock [lsort -index 0 $clocks] {
    puts [format "FIGURE clock %s period %.1f" {*}$clock]
}

# REGISTER CLOCKS
# Every register must see a clock edge in the mode, or its paths drop out of the figures below
# without a message. A clock pin on an undriven or tied net (the spare flops) is counted apart.
proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return ""
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
        return [lindex $ports 0]
    }
    return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# The clock gate or port that a clock pin hangs from, through the tree's buffers and inverters
proc clock_source {pin} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $pin]
        if {$driver eq "" || [llength [get_ports -quiet [get_full_name $driver]]]} {
            return [expr {$driver eq "" ? "nothing" : [get_full_name $driver]}]
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
            return "[get_full_name $cell] ($master)"
        }
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    return "[get_full_name $pin] (tree too deep)"
}

set timed 0
set unclocked 0
set untimed [dict create]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ![string match *INF* $arrival]} {
        incr timed
        continue
    }
    set source [clock_source $pin]
    if {$source eq "nothing" || [string match "*(TIE*)" $source]} {
        incr unclocked
    } else {
        dict lappend untimed $source [get_full_name $pin]
    }
}
puts "FIGURE registers timed $timed"
puts "FIGURE registers unclocked $unclocked"
if {[dict size $untimed]} {
    set sources [lmap {source pins} $untimed {list $source [llength $pins]}]
    set sources [lsort -integer -decreasing -index 1 $sources]
    foreach entry [lrange $sources 0 9] {
        lassign $entry source count
        set example [lindex [dict get $untimed $source] 0]
        puts "MISS $mode: no clock arrival at $count registers behind $source, such as $example"
    }
    if {[llength $sources] > 10} {
        puts "MISS $mode: and at the registers behind [expr {[llength $sources] - 10}] more clock sources"
    }
    set missing [tcl::mathop::+ {*}[lmap entry $sources {lindex $entry 1}]]
    puts "error: $missing registers have no clock arrival in mode $mode"
    exit 1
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
