# A chip-level trial of the hand-off abstract in the open router: the block placed in a die with a
# ring of at least 30 um around it, each signal pin joined to a top-level pin of the same name on the
# die's edge, then global and detailed routing. The router must reach every pin of the abstract from
# outside, with the abstract's obstructions in force, and leave no violation and no unrouted net.
source flow/settings.tcl
source flow/helpers.tcl

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 1
    }
    return $::env($name)
}
set out [need OUT]
# The block's pins lie on its own routing tracks, so its origin must fall on a point where every
# layer's tracks repeat: the least common multiple of the platform's track pitches, 2.88 um in x
# (0.036, 0.048, 0.064, 0.080) and 8.64 um in y (0.036, 0.048, 0.064, 0.080 and M2's 0.270).
# ORIGIN_SHIFT (um, x and y) moves the block off that grid, as a bad input for this check.
set grid_x 2.88
set grid_y 8.64
set ring_x [expr {ceil(30.0 / $grid_x) * $grid_x}]
set ring_y [expr {ceil(30.0 / $grid_y) * $grid_y}]
set shift {0 0}
if {[info exists ::env(ORIGIN_SHIFT)] && $::env(ORIGIN_SHIFT) ne ""} {
    set shift $::env(ORIGIN_SHIFT)
}
file mkdir $out

read_lefs
read_lef [need ABSTRACT]
set master [[ord::get_db] findMaster bsc]
if {$master eq "NULL"} {
    puts "error: no macro bsc in the abstract"
    exit 1
}

# TOP NETLIST
# One top-level port and net for each signal pin of the block; the supplies are left to the chip.
set names {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend names [list [$mterm getName] [string tolower [$mterm getIoType]]]
}
# Bits of a bus become one vector port, which is how the block's netlist names them.
set ports [dict create]
foreach pin $names {
    lassign $pin name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {$bit + 1}]
        if {[dict exists $ports $base]} {
            set width [expr {max($width, [lindex [dict get $ports $base] 1])}]
        }
        dict set ports $base [list $direction $width]
    } else {
        dict set ports $name [list $direction 0]
    }
}
set declarations {}
set connections {}
dict for {name port} $ports {
    lassign $port direction width
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$name"
    lappend connections "    .$name ($name)"
}
set stream [open $out/top.v w]
puts $stream "module top ("
puts $stream [join $declarations ",\n"]
puts $stream ");"
puts $stream "  bsc u_bsc ("
puts $stream [join $connections ",\n"]
puts $stream "  );"
puts $stream "endmodule"
close $stream
puts "top netlist: [llength $names] signal pins in [dict size $ports] ports"
read_verilog $out/top.v
link_design top

# FLOORPLAN
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set die_width [expr {$width + 2 * $ring_x}]
set die_height [expr {$height + 2 * $ring_y}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set inst [[ord::get_db_block] findInst u_bsc]
$inst setOrigin [expr {round(($ring_x + [lindex $shift 0]) * 1000)}] [expr {round(($ring_y + [lindex $shift 1]) * 1000)}]
puts "block origin: [expr {$ring_x + [lindex $shift 0]}] [expr {$ring_y + [lindex $shift 1]}] um, die $die_width x $die_height um"
$inst setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5

# ROUTING
set_routing_layers -signal M2-M7
global_route -verbose
if {[catch {detailed_route -output_drc $out/route_drc.rpt -verbose 0} message]} {
    puts "MISS the router stopped: $message"
    exit 1
}

# RESULT
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "unrouted: [$net getName]"
    }
}
set violations 0
if {[file exists $out/route_drc.rpt]} {
    set stream [open $out/route_drc.rpt]
    foreach line [split [read $stream] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $stream
}
puts "FIGURE abstract_pins [llength $names]"
puts "FIGURE abstract_unrouted $unrouted"
puts "FIGURE abstract_route_violations $violations"
write_def $out/top.def
if {$unrouted || $violations} {
    puts "MISS the router left $unrouted nets unrouted and $violations violations at the abstract"
    exit 1
}
