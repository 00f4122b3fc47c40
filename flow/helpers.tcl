# LIBRARIES
proc liberty_files {corner} {
    set kit_corner [dict get $::corner_names $corner]
    set files {}
    foreach flavor $::vt_flavors {
        foreach group $::cell_groups {
            # The kit has two releases of some views: the first, which the platform uses, is taken.
            lappend files [lindex [lsort [glob $::library_dir/asap7sc7p5t_${group}_${flavor}_${kit_corner}_nldm_*.lib*]] 0]
        }
    }
    foreach master $::macro_masters {
        lappend files $::library_dir/$master.lib
    }
    return $files
}

# One corner is read plainly, several as named corners.
proc read_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [liberty_files $corner] {
                read_liberty -corner $corner $file
            }
        }
    } else {
        foreach file [liberty_files [lindex $corners 0]] {
            read_liberty $file
        }
    }
}

proc read_lefs {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $::vt_flavors {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_[dict get $::vt_suffix $flavor]_1x_220121a.lef
    }
    foreach master $::macro_masters {
        read_lef $::platform_dir/lef/$master.lef
    }
}

# CELL CHOICE
# The fractional drives stay barred as in the platform, except the hold delay cells, which pad a hold
# path in far less area than a chain of buffers.
proc restrict_cells {} {
    set_dont_use $::dont_use
    set hold_cells $::hold_cells
    if {[info exists ::tree_hold_cells] && [info exists ::clock_tree_built] && $::clock_tree_built} {
        set hold_cells $::tree_hold_cells
    }
    unset_dont_use [get_lib_cells $hold_cells]

    # With port_hold_at_loads set, no repair puts a hold cell between an input and its port buffer,
    # where it would delay every load of the port, the setup-critical ones too.
    if {[info exists ::port_hold_at_loads] && $::port_hold_at_loads
        && [info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach port [all_inputs -no_clocks] {
            set_dont_touch [get_nets -of_objects $port]
        }
    }
}

# CONSTRAINTS
# Object queries are made strict while the SDC is read, so a name that matches nothing stops the
# stage instead of leaving a warning in the log.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

proc set_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

# CLOCK GATES
# A gate hung on a leaf adds its own delay on top of the leaf's, which puts an SRAM clock or a large
# group of flops well after the rest. Every flop is on a port path through scan_en, so each must stay
# within 5% of the period of the mean arrival. Each gate whose registers arrive late therefore moves
# up its branch, through buffers only, to the net whose arrival brings them nearest the mean. Gates
# are taken from the root down, so a gate is judged after the gates above it have moved.
proc pin_arrival {iterm} {
    expr {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
            if {[[$iterm getMTerm] getName] ni {A CLK}} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$master isBlock]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc balance_clock_gates {estimate} {
    set block [ord::get_db_block]
    set flop_arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend flop_arrivals [get_property $pin arrival_max_rise]
        }
    }
    set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [list $inst [pin_arrival [$inst findITerm CLK]]]
        }
    }
    foreach entry [lsort -real -index 1 $gates] {
        set gate [lindex $entry 0]
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sinks [clock_sinks $output]
        if {![llength $sinks]} continue
        set late [expr {[tcl::mathop::+ {*}[lmap sink $sinks {pin_arrival $sink}]] / [llength $sinks] - $flop_mean}]
        if {[info exists ::sram_clock_advance] && [[[lindex $sinks 0] getInst] isBlock]} {
            set late [expr {$late + $::sram_clock_advance}]
        }
        if {$late < $::gate_skew_limit} continue
        set target [expr {[pin_arrival [$gate findITerm CLK]] - $late}]
        set best [[$gate findITerm CLK] getNet]
        set best_gap $late
        set branch $best
        while 1 {
            set driver ""
            foreach iterm [$branch getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set branch [[$driver findITerm A] getNet]
            set gap [expr {abs([pin_arrival [$driver findITerm A]] - $target)}]
            if {$gap < $best_gap} {
                set best $branch
                set best_gap $gap
            }
        }
        if {$best ne [[$gate findITerm CLK] getNet]} {
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $best
            estimate_parasitics $estimate
            puts [format "clock: %s was %.0f ps late, now on %s" [$gate getName] $late [$best getName]]
        }
    }
    if {[info exists ::sweep_clock_buffers] && $::sweep_clock_buffers} {
        sweep_clock_buffers
        estimate_parasitics $estimate
    }
}

# A gate that moves can leave the buffers of its old branch driving nothing; they still toggle.
proc sweep_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set unloaded {}
        foreach inst [$block getInsts] {
            if {![string match clkbuf* [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
                lappend unloaded [list $inst $net]
            }
        }
        if {![llength $unloaded]} break
        foreach entry $unloaded {
            lassign $entry inst net
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "clock: $removed buffers without loads removed"
}

# ELECTRICAL REPAIR
# Sign-off holds every net to its slew and capacitance limits whatever case analysis makes of it,
# while the timer gives no slew to a net that case analysis holds constant. The test enables of the
# clock gates are such nets in both modes, so repair runs with the test mode free, and the
# constraints are read again afterwards.
proc repair_electrical {} {
    unset_case_analysis [get_ports $::test_mode_ports]
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
    read_constraints $::sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Each port delay counts from the register nearest the mean clock arrival when the constraints are
# read, so on a routed layout they are read again once its parasitics are in, as sign-off reads
# them. The parasitics follow once more, because a set_load misses a net whose model is built.
proc constraints_on_parasitics {spef_files} {
    read_constraints $::sdc_file
    set_propagated_clock [all_clocks]
    dict for {corner spef} $spef_files {
        if {$corner eq ""} {
            read_spef $spef
        } else {
            read_spef -corner $corner $spef
        }
    }
}

# ROUTED REPAIR
# One round of repair on routed wires: the fill comes out, repairs run on the parasitics that are
# loaded, every net on a new, moved or resized cell loses its wires, and the router puts them back
# and then routes once more with the fill in place, so fill and wires cannot clash.
proc routed_repair_round {name} {
    set block [ord::get_db_block]
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    repair_electrical
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -setup_margin $::setup_margin -hold_margin $::routed_hold_margin
    detailed_placement
    check_placement -verbose

    set touched [dict create]
    foreach inst [$block getInsts] {
        set cell [$inst getName]
        if {[dict exists $cells_before $cell]
            && [dict get $cells_before $cell] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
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
    puts "repair: [dict size $touched] nets routed again"
    global_route -end_incremental

    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::results_dir/$name.drc.rpt -verbose 1
    filler_placement $::fill_masters
    global_connect
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::results_dir/$name.drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations} {
        error "$violations routing violations, see $::results_dir/$name.drc.rpt"
    }
}

# CHECKS
# Input ports that drive nothing (reserved and unused bits) are listed by the timer as unconstrained
# endpoints once repair has removed their dangling buffers. They are reported, not failed.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set stream [open $report]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set faults {}
    set unused {}
    set spares 0
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match Warning:* $name]} continue
        # Spare flops have their clock pins tied low and belong to no clock.
        if {[regexp {^spare_\d+_\d+_flop/CLK$} $name]} {
            incr spares
            continue
        }
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT"
            && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
            lappend unused $name
        } else {
            lappend faults $name
        }
    }
    if {$spares} {
        puts "timing: $spares spare flop clocks tied low"
    }
    if {[llength $unused]} {
        puts "timing: [llength $unused] unused inputs drive nothing: $unused"
    }
    if {[llength $faults]} {
        puts [join $lines \n]
        error "[llength $faults] unconstrained or unclocked pins, see $report"
    }
}

# A macro pin on a horizontal layer must sit on one of that layer's tracks, and one on a vertical layer
# likewise, or the router reaches it off grid.
proc pins_off_track {macro} {
    set block [ord::get_db_block]
    set off 0
    foreach pin [$macro getITerms] {
        if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {![info exists ::track_sets([$layer getName])]} {
            set grid [$block findTrackGrid $layer]
            set ::track_sets([$layer getName]) [dict create]
            foreach coordinate [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] {
                dict set ::track_sets([$layer getName]) $coordinate 1
            }
        }
        set box [$pin getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set center [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set center [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {![dict exists $::track_sets([$layer getName]) $center]} {
            incr off
        }
    }
    return $off
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
        expr {[$inst isBlock] ? $inst : ""}
    }] ""]
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$macro getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        set off_track [pins_off_track $macro]
        if {$off_track} {
            lappend faults "$name has $off_track signal pins off the routing tracks"
        }
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macro placement:\n[join $faults \n]"
    }
    puts "macros: [llength $macros] placed legally"
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] unconnected supply pins, such as [lrange $open 0 9]"
    }
}

# OUTPUT
proc save_stage {name} {
    write_db $::results_dir/$name.odb
    write_def $::results_dir/$name.def
    write_verilog $::results_dir/$name.v
}

proc report_stage {name} {
    set report $::results_dir/$name.rpt
    report_checks -path_delay max -group_path_count 30 -format end > $report
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 5 -format end >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    puts [format "stage %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $name \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
