proc need {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "error: $name is not set or does not exist"
    exit 1
  }
  return $::env($name)
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set corner [setting CORNER SS]
set mode [setting MODE func]
set count [setting ENDPOINTS 10]
set macros {fakeram_256x128 fakeram7_256x32}

# LIBRARIES
set libraries [glob -nocomplain $platform/lib/NLDM/*_{RVT,LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $libraries] == 0} {
  puts "error: no $corner Liberty in $platform/lib/NLDM"
  exit 1
}
foreach library [lsort $libraries] {
  read_liberty $library
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# DESIGN
# SPEF=placement times a placed layout with estimated wires and ideal clocks, as the flow does
# before the tree is built.
set placed [expr {[setting SPEF ""] eq "placement"}]
read_def [need DEF]
set ::clock_tree_built [expr {!$placed}]

# PARASITICS AND CONSTRAINTS
# A routed layout takes its SPEF before the constraints, as sign-off does. Each port delay counts
# from the register nearest the mean clock arrival when the SDC is read, and on bare pins that was
# another register, 7.8 ps late on release 2.0's extracted tree. The SPEF is read again after the
# constraints, because a set_load does not reach a net whose reduced model is already built.
if {!$placed} {
  read_spef [need SPEF]
}
read_sdc [need SDC]
if {$mode eq "shift"} {
  # The clock gates' test enable is scan_mode & scan_en. Held at 1 by the mode's case analysis,
  # it leaves the gate's clock arcs conditional, OpenSTA passes no rising edge through the gate,
  # and every gated register drops out of the report. Here scan_en is left free and only the scan
  # flops' SE pins are held at 1, so that every register is timed on its shift path. scan_en
  # itself stays at 1 throughout the mode, so its paths into the gates are no shift paths: they are
  # left out here (false paths of this report only), and func times scan_en as a port.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {[llength $scan_enables] == 0} {
    puts "error: no scan flop SE pins in mode $mode"
    exit 1
  }
  set_case_analysis 1 $scan_enables
  puts "NOTE shift mode: scan_en free, [llength $scan_enables] scan flop SE pins held at 1"
}
if {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef [need SPEF]
  set_propagated_clock [all_clocks]
}
set_cmd_units -time ps
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "NOTE reference pin of [string map {, " "} $key]"
}

# Classes, first match wins. A path is a port path when it starts or ends at a port, a crossing
# when its two clocks differ or it ends in a synchronizer, and an SRAM path when it touches a
# macro pin. The rest are named by the module of the endpoint register.
proc path_class {start end start_clock end_clock} {
  if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} {
    return port
  }
  if {$start_clock ne $end_clock || [regexp {_sync\.|_reset\.} $end]} {
    return crossing
  }
  if {[regexp {u_macro/} $start] || [regexp {u_macro/} $end]} {
    return sram
  }
  foreach {pattern name} {
    {\.u_accum\.} accumulate {\.u_drain\.} drain {\.u_cmul\.} multiply {^u_window\.} window
    {^u_regs\.} registers {^u_egress\.} egress {^u_ingress\.} ingress {^u_decode\.} decode
    {^u_sequencer\.} sequencer {^g_lane\[[0-9]+\]\.u_lane\.} lane
  } {
    if {[regexp $pattern $end]} {
      return $name
    }
  }
  return other
}

# An unclocked start (a constant or an input without a delay) has no clock object.
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# ENDPOINTS
# Every endpoint's worst path, so that each class shows its worst even when another fills the list.
foreach check {setup hold} delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "error: no $check paths in mode $mode at $corner"
    exit 1
  }
  set worst [dict create]
  set listed 0
  foreach end $ends {
    set slack [get_property $end slack]
    set start_pin [get_full_name [get_property $end startpoint]]
    set end_pin [get_full_name [get_property $end endpoint]]
    set start_clock [clock_name [get_property $end startpoint_clock]]
    set end_clock [clock_name [get_property $end endpoint_clock]]
    set class [path_class $start_pin $end_pin $start_clock $end_clock]
    set picoseconds [format %.1f $slack]
    if {$listed < $count} {
      puts [format "ENDPOINT %s %s %s %8s  %-11s %s <- %s" $mode $corner $check $picoseconds $class $end_pin $start_pin]
      incr listed
    }
    if {![dict exists $worst $class]} {
      dict set worst $class [list $picoseconds 0 $end_pin $start_pin]
    }
    dict set worst $class [lreplace [dict get $worst $class] 1 1 [expr {[lindex [dict get $worst $class] 1] + 1}]]
  }
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] picoseconds endpoints end_pin start_pin
    puts [format "CLASS %s %s %s %-11s %8s %6d  %s <- %s" $mode $corner $check $class $picoseconds $endpoints $end_pin $start_pin]
  }
}
