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

proc figure {name value} {
  puts "FIGURE $name $value"
}

set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set corner [setting CORNER SS]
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
read_def [need DEF]
set ::clock_tree_built 1
read_sdc [need SDC]
read_spef [need SPEF]
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# UTILIZATION
sta::redirect_string_begin
report_design_area
set area [sta::redirect_string_end]
if {![regexp {Design area ([0-9.]+) \S+ ([0-9.]+)% utilization} $area -> design_area utilization]} {
  puts "error: cannot read '[string trim $area]'"
  exit 1
}
figure design_area_um2 $design_area
figure utilization_pct $utilization

# CLOCKS
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  puts "error: the SDC defines no clock"
  exit 1
}

# report_clock_skew stops with a Tcl error when given -clocks, so the report for
# all clocks is split at its "Clock NAME" lines.
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set skew_report [sta::redirect_string_end]
set skews [dict create]
foreach line [split $skew_report "\n"] {
  regexp {^Clock (\S+)$} $line -> current
  if {[regexp {([-0-9.]+) setup skew} $line -> value]} {
    dict set skews $current $value
  }
}

# The rise-to-rise block of report_clock_latency gives the insertion delay at the
# register and macro clock pins, and its spread.
foreach clock $clocks {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 1
  set latency [sta::redirect_string_end]
  set block [lindex [split [string map {"fall -> fall" "\x01"} $latency] "\x01"] 0]
  if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency} $block -> earliest latest]
      || ![regexp {([-0-9.]+)\s+skew} $block -> spread]
      || ![dict exists $skews $name]} {
    puts "error: cannot read the latency or skew of clock $name"
    exit 1
  }
  figure clock_insertion_min_${name}_ps $earliest
  figure clock_insertion_max_${name}_ps $latest
  figure clock_latency_spread_${name}_ps $spread
  figure clock_skew_${name}_ps [dict get $skews $name]
}
