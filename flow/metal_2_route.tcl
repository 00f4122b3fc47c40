source flow/settings.tcl
source flow/helpers.tcl

# DESIGN
# A scratch session on the edited DEF. Every net that keeps its wire becomes a special net with its
# shapes as special wires, so the router sees them as fixed and cannot move them. Each net of the
# plan keeps only the pins that its new pieces join: the new pins, and one pin of each part of its
# old wire.
read_lefs
read_def $results_dir/metal_edit.def
set block [ord::get_db_block]

# FIXED WIRES
# A net of the plan keeps its old wire as special wires too, but for the segments on which its new
# pieces end, which stand as pins of the net in this session.
proc to_special_wire {net {anchors {}} {owner ""}} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create [expr {$owner eq "" ? $net : $owner}] ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
            set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$box in $anchors} continue
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

set anchor_count 0
set plan [dict create]
set stream [open $results_dir/metal_plan.txt]
foreach line [split [string trim [read $stream]] \n] {
    dict set plan [lindex $line 0] [lrange $line 1 end]
}
close $stream

foreach name [dict keys $plan] {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    set pins {}
    set anchors {}
    foreach entry [dict get $plan $name] {
        if {[string match anchor:* $entry]} {
            lappend anchors [lrange [split $entry :] 1 end]
        } else {
            lappend pins [string map {\\ {}} $entry]
        }
    }
    # The pins that the old wire serves leave the net in this session, and the old wire stays on the
    # net as special wire, so that the router takes its spacing as the net's own.
    foreach iterm [$net getITerms] {
        set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {$pin ni $pins} {
            $iterm disconnect
        }
    }
    if {[llength [$net getITerms]] != [llength $pins]} {
        error "net $name: [llength [$net getITerms]] of [llength $pins] planned pins"
    }
    if {[$net getWire] ne "NULL"} {
        to_special_wire $net $anchors
    }
    foreach anchor $anchors {
        lassign $anchor layer x1 y1 x2 y2
        set port [odb::dbBTerm_create $net anchor_[incr anchor_count]]
        $port setIoType INOUT
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
    }
    dict set routed [$net getName] 1
}

set converted {}
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        to_special_wire $net
    }
    $net setSpecial
    lappend converted $net
}
puts "scratch: [llength $converted] nets held as special wires, [dict size $plan] nets to route"

# GUARDED NETS
# Each M3 to M5 shape of a guarded net gets a copy one pitch wider on every side, so that no new piece
# runs on the tracks beside it. The copies go with the special wires at the end.
set stream [open $results_dir/metal_guarded_nets.txt]
set guarded [split [string trim [read $stream]] \n]
close $stream
foreach name $guarded {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia] || [$layer getName] ni {M3 M4 M5}} continue
            set pitch [expr {min([$layer getPitchX], [$layer getPitchY])}]
            odb::dbSBox_create $swire $layer [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
                [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}] NONE
        }
    }
}
puts "scratch: [llength $guarded] nets guarded"

# ROUTING
# The new pieces stay on M2 to M5.
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -verbose
set stream [open $results_dir/metal_first_nets.txt]
set first [split [string trim [read $stream]] \n]
close $stream
detailed_route -first_nets $first -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $results_dir/metal_2_route.drc.rpt -verbose 1
detailed_route -first_nets $first -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $results_dir/metal_2_route.drc.rpt -verbose 1
# The old wires' V1 vias stay on pins that this session takes off their nets, and new pieces may
# cross the guard copies, so markers are expected here. The layout is judged on the spliced DEF.
set stream [open $results_dir/metal_2_route.drc.rpt]
set upper [regexp -all -line {on Layer (?!M1$)\S+$} [read $stream]]
close $stream
puts "scratch: [detailed_route_num_drvs] violations, $upper of them above M1, guard copies included"

# The held wires are dropped again, so that the DEF holds only the new pieces.
foreach net [concat $converted [lmap name [dict keys $routed] {$block findNet $name}]] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $results_dir/metal_2_route.def
