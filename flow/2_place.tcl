source flow/settings.tcl
source flow/helpers.tcl

# DESIGN
read_libraries slow
read_db $results_dir/1_floorplan.odb
read_constraints $sdc_file
set_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT REGION
# With port_region set ({x0 y0 x1 y1} in um), the registers that port_region_cells names are kept
# inside that box, and the logic between them and their pins follows.
set block [ord::get_db_block]
if {[info exists port_region]} {
    set unit [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block port_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $port_region {expr {round($value * $unit)}}]
    set group [odb::dbGroup_create $region port_region]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $port_region_cells {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} {
        error "port_region_cells match no cell"
    }
    puts "placement: $members cells kept in the port region $port_region"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# SCAN DOMAINS
# Chain 15 takes the cfg_clk flops and chains 0 to 14 the clk flops, so no chain crosses a clock.
# The timer names instances without the escapes of the database, so sets are kept by the plain name.
proc plain {name} {
    string map {\\ {}} $name
}
set block [ord::get_db_block]
set scan_flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : ""}
}] {.}]
set config_flops [dict create]
foreach cell [all_registers -clock [get_clocks cfg_clk] -cells] {
    dict set config_flops [plain [get_full_name $cell]] 1
}
set core_flops [dict create]
foreach cell [all_registers -clock [get_clocks clk] -cells] {
    dict set core_flops [plain [get_full_name $cell]] 1
}

# A chain must not end on a flop that captures from a register of the other clock, which is the first
# stage of a synchronizer, or on one that the patterns name.
set capture_ends [dict create]
foreach {from to} {cfg_clk clk clk cfg_clk} {
    foreach path [find_timing_paths -from [all_registers -clock [get_clocks $from] -clock_pins] -to [get_clocks $to] \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set capture_ends [plain [get_full_name [[get_property $path endpoint] instance]]] 1
    }
}
foreach flop $scan_flops {
    foreach pattern $synchronizer_patterns {
        if {[string match $pattern [plain $flop]]} {
            dict set capture_ends [plain $flop] 1
        }
    }
}

proc flop_location {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each chain runs up the west half of its strip and back down the east half, so both of its ends lie
# near the south edge, where the scan ports are.
proc order_strip {flops} {
    set by_x [lsort -integer -index 1 [lmap flop $flops {flop_location $flop}]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] {lindex $entry 0}
}

# With scan_gate_radius set, a chain goes on to the nearest flop of the same clock gate within that
# radius (um), else to the nearest flop. In shift every gate is open, so the skew between gated
# subtrees lands on the scan paths that cross from one gate to another, and those take hold repair.
proc clock_gate {flop} {
    set net [[[[ord::get_db_block] findInst $flop] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            error "the clock of $flop comes from [$driver getName] of $master"
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc order_by_gate {flops radius} {
    set radius [expr {$radius * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set left [dict create]
    foreach flop $flops {
        lassign [flop_location $flop] name x y
        dict set left $flop [list $x $y [clock_gate $flop]]
    }
    set start [lindex [lsort -integer -index 2 [lmap flop $flops {flop_location $flop}]] 0 0]
    set order [list $start]
    lassign [dict get $left $start] x y gate
    dict unset left $start
    while {[dict size $left]} {
        set nearest ""
        set nearest_distance inf
        set same ""
        set same_distance inf
        dict for {flop place} $left {
            lassign $place flop_x flop_y flop_gate
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $flop
                set nearest_distance $distance
            }
            if {$flop_gate eq $gate && $distance < $same_distance} {
                set same $flop
                set same_distance $distance
            }
        }
        set next [expr {$same ne "" && $same_distance <= $radius ? $same : $nearest}]
        lappend order $next
        lassign [dict get $left $next] x y gate
        dict unset left $next
    }
    return $order
}

proc order_chain {flops} {
    if {[info exists ::scan_gate_radius]} {
        return [order_by_gate $flops $::scan_gate_radius]
    }
    return [order_strip $flops]
}

proc end_clear {chain} {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        if {![dict exists $::capture_ends [plain [lindex $chain $position]]]} {
            set flop [lindex $chain $position]
            return [concat [lreplace $chain $position $position] [list $flop]]
        }
    }
    error "every flop of a chain captures across a clock"
}

set core_list {}
set config_list {}
foreach flop $scan_flops {
    set name [plain $flop]
    if {[dict exists $config_flops $name] && [dict exists $core_flops $name]} {
        error "$flop is clocked by both clocks"
    } elseif {[dict exists $config_flops $name]} {
        lappend config_list $flop
    } elseif {[dict exists $core_flops $name]} {
        lappend core_list $flop
    } else {
        error "$flop has no clock"
    }
}
set core_chains [expr {$scan_chains - 1}]
set by_x [lmap entry [lsort -integer -index 1 [lmap flop $core_list {flop_location $flop}]] {lindex $entry 0}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    lappend chains [end_clear [order_chain [lrange $by_x $first $last]]]
}
lappend chains [end_clear [order_chain $config_list]]

# STITCHING
# The tie that held scan_out low, and any buffer that placement put behind it, is removed once
# nothing reads it.
proc sweep_constant {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return
        }
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|INV|HB)} $master]} {
        error "scan_out is driven by [$inst getName] of $master, not by a constant"
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} continue
        if {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                }
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach driver $drivers {
        sweep_constant $driver
    }
}

# scan_in drives the first SI, each QN the next SI, and the last QN drives scan_out through a buffer
# that replaces the tie cell of the RTL.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $results_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    set position 0
    foreach flop $flops {
        set inst [$block findInst $flop]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            [$inst findITerm QN] connect $net
        }
        puts $chain_file "$chain $position [plain $flop]"
        incr position
    }
    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            sweep_constant [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
    set box [[$block findInst [lindex $flops end]] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain holds [llength $flops] flops, last [lindex $flops end]"
}
close $chain_file
global_connect

# SPARES
# The grade's spare clusters stand on the grid of release 1.1. They are kept from repair, and fixed
# once legalized. A spare flop is left free, because the tree builder stops on a fixed flop.
if {[info exists spare_clusters]} {
    source flow/eco_helpers.tcl
    place_spares $results_dir/spares.txt $spare_clusters
    foreach inst $::eco_spares {
        if {![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[regexp {^spare_\d+_\d+_low$} [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    global_connect
}

# SRAM CLOCK GATES
# Each SRAM's own clock gate stands at its clock pin, so the gated clock wire stays short.
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set pin [$inst findITerm clk]
    foreach iterm [[$pin getNet] getITerms] {
        set gate [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
            lassign [$pin getAvgXY] found x y
            $gate setLocation $x $y
        }
    }
}

# REPAIR
# Timing is reported before repair too, because that figure judges the RTL.
estimate_parasitics -placement
report_stage 2_place.global

# Every port gets a buffer of its own, and the electrical repair builds the scan_en tree. The
# smallest buffer otherwise taken is a hold delay cell, which repair does not size again, so a grade
# may bar cells from the port buffers.
if {[info exists port_buffer_dont_use]} {
    set_dont_use $port_buffer_dont_use
}
buffer_ports
restrict_cells
repair_electrical
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
if {[info exists spare_clusters]} {
    foreach inst $::eco_spares {
        $inst setPlacementStatus FIRM
    }
}

# CHECKS
estimate_parasitics -placement
check_macros
check_supplies
check_constrained $results_dir/2_place.unconstrained.rpt
report_stage 2_place
save_stage 2_place

# CONGESTION
# A trial global route on the saved placement, for the report only.
global_route -verbose -allow_congestion -congestion_report_file $results_dir/2_place.congestion.rpt
