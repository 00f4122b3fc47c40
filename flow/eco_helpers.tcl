# NAMES
# The database keeps the escapes of bus indices in instance names, the netlists do not.
proc db_name {plain} {
    string map {[ \\[ ] \\]} $plain
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc is_physical {master} {
    regexp {^(FILLER|DECAP|TAPCELL)} $master
}

# BASE RECORD
proc record_base_cells {file} {
    set ::base_cells [dict create]
    set stream [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        dict set ::base_cells [$inst getName] [list $master $x $y [$inst getOrient]]
        puts $stream "[$inst getName] $master $x $y [$inst getOrient]"
    }
    close $stream
    set ::eco_new_cells {}
    set ::eco_names [dict create]
    set ::eco_reconnected {}
    set ::eco_removed {}
    set ::eco_dirty_nets [dict create]
    set ::eco_spares {}
}

# EDITS
proc eco_cell {master plain} {
    set block [ord::get_db_block]
    if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master -> kind flavor]} {
        set master [dict get $::scan_masters $kind]_ASAP7_75t_$flavor
    }
    # A new gate drives its registers without a tree below it, so it takes the drive of the base's
    # counter gate.
    if {[regexp {^ICGx[0-9]+_ASAP7_75t_(\w+)$} $master -> flavor]} {
        set master ${::eco_gate_master}_ASAP7_75t_$flavor
    }
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} {
        error "no cell $master for $plain"
    }
    # Registers and clock gates keep their names, so that equivalence and sign-off pair them.
    if {[regexp {^(SDF|ICG)} $master]} {
        set name [db_name $plain]
    } else {
        set name [db_name eco_$plain]
    }
    if {[$block findInst $name] ne "NULL"} {
        error "$name exists in the base"
    }
    set inst [odb::dbInst_create $block $library_master $name]
    lappend ::eco_new_cells $inst
    dict set ::eco_names $plain $inst
}

proc eco_new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_drive {plain pin net_name} {
    set inst [dict get $::eco_names $plain]
    [$inst findITerm $pin] connect [eco_new_net [db_name eco_$net_name]]
}

proc eco_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net [$block findNet [db_name eco_[lindex $args 0]]]
        }
        at {
            lassign $args plain pin
            set inst [$block findInst [db_name $plain]]
            if {$inst eq "NULL"} {
                error "no cell $plain in the base"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" && [$iterm isOutputSignal]} {
                set net [eco_new_net [db_name eco_${plain}_$pin]]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "no net for $kind $args"
    }
    return $net
}

proc eco_connect {plain pin kind args} {
    set inst [dict get $::eco_names $plain]
    set net [eco_net $kind {*}$args]
    [$inst findITerm $pin] connect $net
    dict set ::eco_dirty_nets [$net getName] 1
}

proc eco_reconnect {plain pin kind args} {
    set inst [[ord::get_db_block] findInst [db_name $plain]]
    if {$inst eq "NULL"} {
        error "no register $plain in the base"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set net [eco_net $kind {*}$args]
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_reconnected [list $plain $pin [$old getName]]
    dict set ::eco_dirty_nets [$old getName] 1
    dict set ::eco_dirty_nets [$net getName] 1
}

# DEAD LOGIC
# From each net that a reconnection left, gates whose outputs drive nothing are removed, and then
# the gates before them. Registers, clock gates and macros stay.
proc net_has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc sweep_dead_logic {} {
    set block [ord::get_db_block]
    set work [lmap entry $::eco_reconnected {lindex $entry 2}]
    while {[llength $work]} {
        set name [lindex $work 0]
        set work [lrange $work 1 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || [net_has_loads $net]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG)} $master] || [string match spare_* [$inst getName]]} continue
            set live 0
            set inputs {}
            foreach pin [$inst getITerms] {
                set other [$pin getNet]
                if {$other eq "NULL" || [$other getSigType] ni {SIGNAL CLOCK}} continue
                if {[$pin isOutputSignal] && [net_has_loads $other]} {
                    set live 1
                } elseif {[$pin isInputSignal]} {
                    lappend inputs [$other getName]
                }
            }
            if {$live} continue
            lappend ::eco_removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach input $inputs {
                dict set ::eco_dirty_nets $input 1
                lappend work $input
            }
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            dict unset ::eco_dirty_nets $name
            odb::dbNet_destroy $net
        }
    }
}

# PLACEMENT
proc cell_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_near_logic {cells} {
    set spot [dict create]
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                set pins [$net getITerms]
                # On a wide net only the driver says where the logic is.
                if {[llength $pins] > 16} {
                    set pins [lsearch -all -inline -not [lmap pin $pins {expr {[$pin isOutputSignal] ? $pin : ""}}] ""]
                }
                foreach pin $pins {
                    set other [$pin getInst]
                    if {$other eq $inst} continue
                    if {[dict exists $spot $other]} {
                        lassign [dict get $spot $other] x y
                    } elseif {[$other getPlacementStatus] ne "NONE" && [$other getPlacementStatus] ne "UNPLACED"} {
                        lassign [cell_center $other] x y
                    } else {
                        continue
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                dict set spot $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                         [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }
    foreach inst $cells {
        if {![dict exists $spot $inst]} {
            error "[$inst getName] connects to nothing placed"
        }
        lassign [dict get $spot $inst] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
}

proc lock_base_cells {} {
    set ::eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked $inst
        }
    }
}

proc unlock_base_cells {} {
    foreach inst $::eco_locked {
        $inst setPlacementStatus PLACED
    }
}

# SPARES
# Clusters of one cell of each kind on a grid over the core, the grid made as fine as it must be for
# the clusters to find room outside the SRAMs. The kit has no 2:1 multiplexer, so an AO22 stands in
# for it, with the cluster's inverter for the select.
set spare_kinds {
    inv INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    mux2 AO22x1_ASAP7_75t_R
    flop DFFHQNx1_ASAP7_75t_R
}
set spare_share 0.01
set spare_cluster_width 12.0
set spare_keepout 4.0

proc place_spares {file {clusters 0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    if {[info exists ::base_cells]} {
        set masters [lmap name [dict keys $::base_cells] {lindex [dict get $::base_cells $name] 0}]
    } else {
        set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
    }
    set logic 0
    foreach master $masters {
        if {![is_physical $master] && ![string match fakeram* $master]} {
            incr logic
        }
    }
    set cluster_size [expr {[llength $::spare_kinds] / 2 + 1}]
    if {!$clusters} {
        set clusters [expr {int(ceil($::spare_share * $logic / $cluster_size))}]
    }
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[$inst isBlock] ? [$inst getBBox] : ""}}] ""]
    set keepout [expr {int($::spare_keepout * $units)}]
    set width [expr {int($::spare_cluster_width * $units)}]
    set core_width [expr {[$core xMax] - [$core xMin]}]
    set core_height [expr {[$core yMax] - [$core yMin]}]
    for {set columns 2} {$columns < 40} {incr columns} {
        set rows [expr {max(2, int(round($columns * double($core_height) / $core_width)))}]
        set points {}
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set x [expr {[$core xMin] + int(($column + 0.5) * $core_width / $columns) - $width / 2}]
                set y [expr {[$core yMin] + int(($row + 0.5) * $core_height / $rows)}]
                set clear 1
                foreach box $macros {
                    if {$x + $width + $keepout > [$box xMin] && $x - $keepout < [$box xMax]
                        && $y + $keepout > [$box yMin] && $y - $keepout < [$box yMax]} {
                        set clear 0
                    }
                }
                if {$clear} {
                    lappend points [list $column $row $x $y]
                }
            }
        }
        if {[llength $points] >= $clusters} break
    }
    set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
    set stream [open $file w]
    puts $stream "grid $columns $rows clusters [llength $points] cells [expr {[llength $points] * $cluster_size}] base_logic $logic"
    foreach point $points {
        lassign $point column row x y
        set prefix spare_${column}_${row}
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $low
        set cells [list $tie]
        foreach {kind master} $::spare_kinds {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$kind]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
        set offset 0
        foreach inst $cells {
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            incr offset [[$inst getMaster] getWidth]
            lappend ::eco_spares $inst
            puts $stream "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    close $stream
    puts "spares: [llength $points] clusters of $cluster_size on a $columns by $rows grid"
}

proc fix_spares {} {
    foreach inst $::eco_spares {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}

# SCAN
proc base_scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::base_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[cell_center $inst]]
        }
    }
    return $flops
}

proc nearest {entries x y} {
    set best ""
    set best_distance 0
    foreach entry $entries {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    return $best
}

proc connect_scan_enables {cells} {
    set flops [base_scan_flops]
    foreach inst $cells {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [cell_center $inst] x y
        set neighbour [lindex [nearest $flops $x $y] 0]
        set net [[$neighbour findITerm SE] getNet]
        [$inst findITerm SE] connect $net
        dict set ::eco_dirty_nets [$net getName] 1
    }
}

# Each new flop goes in behind the nearest flop of a core chain that has room, so chains grow by at
# most scan_growth flops.
set scan_growth 20

proc stitch_new_flops {chain_file new_chain_file cells} {
    set block [ord::get_db_block]
    set chains [dict create]
    set stream [open $chain_file]
    foreach line [split [string trim [read $stream]] \n] {
        lassign $line chain position name
        dict lappend chains $chain [db_name $name]
    }
    close $stream
    set config_chain [expr {$::scan_chains - 1}]
    set candidates {}
    dict for {chain names} $chains {
        if {$chain == $config_chain} continue
        # The last flop keeps its link to scan_out, so nothing is put in behind it.
        foreach name [lrange $names 0 end-1] {
            set inst [$block findInst $name]
            lappend candidates [list $name {*}[cell_center $inst] $chain]
        }
    }
    set growth [dict create]
    set after [dict create]
    foreach inst $cells {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [cell_center $inst] x y
        set ranked [lsort -integer -index 0 [lmap entry $candidates {
            list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] {*}$entry
        }]]
        set placed 0
        foreach entry $ranked {
            lassign $entry distance name flop_x flop_y chain
            if {[dict exists $growth $chain] && [dict get $growth $chain] >= $::scan_growth} continue
            dict incr growth $chain
            dict lappend after $name [$inst getName]
            set placed 1
            break
        }
        if {!$placed} {
            error "no core chain has room for [$inst getName]"
        }
    }
    # Behind base flop A with successor B, the new flops take B's scan input net, which keeps any
    # hold buffers between A and B, and the last of them drives B's scan input.
    dict for {name flops} $after {
        set names [dict get $chains [chain_of $chains $name]]
        set successor [lindex $names [expr {[lsearch -exact $names $name] + 1}]]
        set input [[$block findInst $successor] findITerm SI]
        set net [$input getNet]
        dict set ::eco_dirty_nets [$net getName] 1
        foreach flop $flops {
            set inst [$block findInst $flop]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [eco_new_net [db_name eco_scan_[plain_name $flop]]]
                [$inst findITerm QN] connect $net
            }
        }
        $input disconnect
        $input connect $net
        dict set ::eco_dirty_nets [$net getName] 1
    }
    set stream [open $new_chain_file w]
    dict for {chain names} $chains {
        set position 0
        foreach name $names {
            set order [list $name]
            if {[dict exists $after $name]} {
                lappend order {*}[dict get $after $name]
            }
            foreach flop $order {
                puts $stream "$chain $position [plain_name $flop]"
                incr position
            }
        }
        if {[dict exists $growth $chain]} {
            puts "scan: chain $chain grows by [dict get $growth $chain] to $position flops"
        }
    }
    close $stream
}

proc chain_of {chains name} {
    dict for {chain names} $chains {
        if {[lsearch -exact $names $name] >= 0} {
            return $chain
        }
    }
    error "$name is on no chain"
}

# CLOCK GATES
# A new gate starts on the leaf of a base gate of its clock. Its registers must arrive near the mean
# of the clk flops, so the gate moves to the net of its branch that brings them nearest: up through
# the buffers above its leaf when they are late, or to another leaf below the same gate or root
# within reach when they are early.
set eco_gate_master ICGx3
set eco_gate_reach 40.0

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [pin_arrival $iterm]
        }
    }
    return ""
}

proc buffer_subtree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend nets {*}[buffer_subtree $output]
        }
    }
    return $nets
}

proc hang_new_gates {cells} {
    estimate_parasitics -placement
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set flop_arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend flop_arrivals [get_property $pin arrival_max_rise]
        }
    }
    set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    foreach gate $cells {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
        set late [expr {[tcl::mathop::+ {*}[lmap sink $sinks {pin_arrival $sink}]] / [llength $sinks] - $flop_mean}]
        set old [[$gate findITerm CLK] getNet]
        set target [expr {[pin_arrival [$gate findITerm CLK]] - $late}]
        lassign [cell_center $gate] gate_x gate_y

        set top $old
        set branch $old
        while 1 {
            set driver [net_driver $branch]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set branch [[$driver findITerm A] getNet]
            set top $branch
        }
        set best $old
        set best_gap [expr {abs($late)}]
        foreach net [buffer_subtree $top] {
            set driver [net_driver $net]
            if {$driver eq ""} continue
            lassign [cell_center $driver] x y
            if {abs($x - $gate_x) + abs($y - $gate_y) > $::eco_gate_reach * $units && $net ne $top} continue
            set arrival [net_arrival $net]
            if {$arrival eq ""} continue
            set gap [expr {abs($arrival - $target)}]
            if {$gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
        if {$best ne $old} {
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $best
            dict set ::eco_dirty_nets [$old getName] 1
            dict set ::eco_dirty_nets [$best getName] 1
            estimate_parasitics -placement
        }
        set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
        set now [expr {[tcl::mathop::+ {*}[lmap sink $sinks {pin_arrival $sink}]] / [llength $sinks] - $flop_mean}]
        puts [format "clock: %s was %.0f ps from the mean, %.0f ps on %s" [$gate getName] $late $now [$best getName]]
    }
}

# ROUTING
proc touched_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst [concat $::eco_new_cells $::eco_spares] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach name [dict keys $::eco_dirty_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets $name $net
        }
    }
    dict values $nets
}

proc route_and_fill {name} {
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

# RECORD
# Cells of the base against the layout now: added, removed, resized and moved, fill apart.
proc write_eco_record {file} {
    set now [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set now [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    set lists [dict create added {} removed {} resized {} moved {} fill_added {} fill_removed {}]
    dict for {name entry} $::base_cells {
        set fill [is_physical [lindex $entry 0]]
        if {![dict exists $now $name]} {
            dict lappend lists [expr {$fill ? "fill_removed" : "removed"}] $name
            continue
        }
        set current [dict get $now $name]
        if {$fill || [is_physical [lindex $current 0]]} continue
        if {[lindex $current 0] ne [lindex $entry 0]} {
            dict lappend lists resized $name
        }
        if {[lrange $current 1 3] ne [lrange $entry 1 3]} {
            dict lappend lists moved $name
        }
    }
    dict for {name entry} $now {
        if {![dict exists $::base_cells $name]} {
            dict lappend lists [expr {[is_physical [lindex $entry 0]] ? "fill_added" : "added"}] $name
        }
    }
    set stream [open $file w]
    dict for {kind names} $lists {
        puts $stream "$kind [llength $names]"
        puts "record: $kind [llength $names]"
    }
    dict for {kind names} $lists {
        if {[string match fill_* $kind]} continue
        foreach name $names {
            puts $stream "$kind [plain_name $name]"
        }
    }
    close $stream
}

proc read_base_cells {file} {
    set ::base_cells [dict create]
    set stream [open $file]
    foreach line [split [string trim [read $stream]] \n] {
        set fields [split $line " "]
        dict set ::base_cells [lindex $fields 0] [lrange $fields 1 end]
    }
    close $stream
    set ::eco_new_cells {}
    set ::eco_spares {}
    set ::eco_dirty_nets [dict create]
}

# REPAIR ROUND
# As the flow's routed round, with the base cells held in place and in size.
proc eco_repair_round {name} {
    set block [ord::get_db_block]
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $::base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_electrical
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -setup_margin $::setup_margin -hold_margin $::routed_hold_margin
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    lock_base_cells
    detailed_placement
    unlock_base_cells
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
    route_and_fill $name
}

# CHECKS
# The spare flops have their clock pins tied low and belong to no clock, so their pins are left out
# by name. Any other unclocked or unconstrained pin fails as in the base flow.
proc eco_check_constrained {report} {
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
    puts "timing: $spares spare flop clocks tied low, [llength $unused] unused inputs drive nothing"
    if {[llength $faults]} {
        error "[llength $faults] unconstrained or unclocked pins, such as [lrange $faults 0 9], see $report"
    }
}
