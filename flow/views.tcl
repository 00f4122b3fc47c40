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
# The router's own timer settings for the views come from the tool's folder.
if {[info exists ::env(PNR_VIEW_HOOK)] && $::env(PNR_VIEW_HOOK) ne ""} {
    source $::env(PNR_VIEW_HOOK)
}
set model $views_dir/bsc_$corner.lib
write_timing_model -library_name bsc_$corner $model
source flow/views_liberty.tcl

# RESET ARCS
# The block bounds each reset with set_max_delay -ignore_clock_latency, but the writer takes the
# synchronizer's clock arrival off the reset's recovery arc, which would give the chip that arrival
# as slack. The arc is written again as the block times it: the path delay and recovery time at each
# slew of the reset, the same for every slew of the clock.
proc recovery_requirement {port edge slew} {
    set_input_transition $slew [get_ports $port]
    set worst {}
    foreach path [find_timing_paths -${edge}_from [get_ports $port] -group_path_count 1000 -endpoint_path_count 1] {
        if {[$path check_role] ne "recovery"} {
            continue
        }
        if {![$path is_path_delay] || [$path target_clk_delay] != 0} {
            error "$port reaches [get_full_name [$path pin]] in a recovery check that counts the clock latency"
        }
        set needed [sta::time_sta_ui [expr {[$path data_arrival_time] + [$path margin]}]]
        if {$worst eq "" || $needed > $worst} {
            set worst $needed
        }
    }
    set_input_transition 0 [get_ports $port]
    if {$worst eq ""} {
        error "$port reaches no recovery check"
    }
    return $worst
}

set reset_ports {rst_n cfg_rst_n}
set tables [rewrite_check_tables $model $reset_ports {setup_rising setup_falling} {{port edge variables indices rows} {
    set axis [lsearch $variables constrained_pin_transition]
    if {$axis < 0} {
        error "the recovery arc of $port is not indexed by its slew"
    }
    set needed [lmap slew [lindex $indices $axis] {recovery_requirement $port $edge $slew}]
    if {[llength $variables] == 1} {
        return [list $needed]
    } elseif {$axis == 1} {
        return [lrepeat [llength [lindex $indices 0]] $needed]
    }
    return [lmap value $needed {lrepeat [llength [lindex $indices 1]] $value}]
}}]
if {$tables < [llength $reset_ports]} {
    error "$tables recovery tables found for the resets $reset_ports"
}
puts "model: $tables recovery tables of $reset_ports written without the clock arrival"

# HOLD ARCS
# The writer times each input from an ideal edge on the pin, so its hold arc counts the delay of the
# port net's wire on top of the chip driver's delay into the pin capacitance, which already holds that
# wire. Flat timing counts the wire once, in the driver's delay. Each hold arc is raised by the wire
# delay to avoid a model that is optimistic for hold on long port nets. The setup arcs keep it, which
# leaves them a little pessimistic.
proc port_wire_delay {port} {
    set port [get_ports $port]
    set delay 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        foreach edge {rise fall} {
            set start [get_property $port arrival_min_$edge]
            set end [get_property $load arrival_min_$edge]
            if {![string is double -strict $start] || ![string is double -strict $end]} {
                error "[get_full_name $port] has no arrival at [get_full_name $load]"
            }
            set delay [expr {max($delay, $end - $start)}]
        }
    }
    return $delay
}

set inputs [lmap port [all_inputs] {get_full_name $port}]
set longest {0 none}
set tables [rewrite_check_tables $model $inputs {hold_rising hold_falling} {{port edge variables indices rows} {
    global longest
    set delay [port_wire_delay $port]
    if {$delay > [lindex $longest 0]} {
        set longest [list $delay $port]
    }
    return [lmap row $rows {lmap value $row {expr {$value + $delay}}}]
}}]
puts [format "model: %d hold tables raised by the wire delay of their port, at most %.2f ps (%s)" $tables {*}$longest]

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
