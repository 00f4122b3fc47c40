source flow/settings.tcl
source flow/helpers.tcl

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set view [need VIEW]
set corner [need CORNER]
set table [need TABLE]

# DESIGN
read_libraries $corner
read_lefs
if {$view eq "flat"} {
    read_def [need DEF]
} else {
    read_liberty [need LIBERTY]
    read_lef [need LEF]
    read_verilog [need NETLIST]
    link_design [need TOP]
}
set ::clock_tree_built 1

# CONSTRAINTS
# The flat layout takes the parasitics before the constraints, so the port delays find their
# reference register on extracted wires, as the hand-off constraints did.
if {$view eq "flat"} {
    read_spef [need SPEF]
}
read_constraints [need SDC]
set_propagated_clock [all_clocks]

# The external registers are clocked at the block's reference register, whose arrival the flat
# session measured, so each port delay is moved by that arrival. The model's clock-to-output arcs
# carry no derate, so the 5% derates of the constraints apply to the instance as to any cell.
if {$view eq "model"} {
    set stream [open [need PORT_DELAYS]]
    foreach line [split [string trim [read $stream]] \n] {
        lassign $line direction port clock side delay
        if {$direction eq "input"} {
            set_input_delay -clock $clock -$side $delay [get_ports $port]
        } else {
            set_output_delay -clock $clock -$side $delay [get_ports $port]
        }
    }
    close $stream
}

# PORT SLACK
# The worst path from an input or to an output. A port that starts or ends no path gets INF.
proc port_slack {object direction side} {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst INF
    foreach path [find_timing_paths $from $object -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set stream [open $table w]
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
        continue
    }
    puts $stream "port $port $direction [port_slack $object $direction max] [port_slack $object $direction min]"
}

# REFERENCE ARRIVALS
# The port delays of the flat session count from a reference register's clock pin. The constraints
# are written out as read, and the early and late arrival at each reference pin is kept.
if {$view eq "flat"} {
    write_sdc -digits 4 $table.sdc
    set sdc [open $table.sdc]
    set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc]]]
    close $sdc
    foreach option $pins {
        regexp {\{([^\}]+)\}} $option -> name
        set pin [get_pins $name]
        puts $stream [format "reference %s %.4f %.4f %.4f %.4f" $name \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall]]
    }
}
close $stream
puts "port slack written to $table"
