# Setup triage at the slow corner on a placed database: the failing endpoints grouped by the
# RTL units that start and end them, with the worst path of each group.
# env: TRIAGE_ODB, TRIAGE_SDC, TRIAGE_OUT (report), TRIAGE_PATHS (optional, default 20000)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(TRIAGE_ODB)
read_sdc $::env(TRIAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Unit of a flat instance name: the top-level instance, with the bank generate kept whole.
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {^(g_bank\[\d+\]\.u_bank)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[get_ports -quiet $name] ne ""} {
    return "port"
  }
  return "merger"
}

set count [expr {[info exists ::env(TRIAGE_PATHS)] ? $::env(TRIAGE_PATHS) : 20000}]
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0 -sort_by_slack]

# Keep the pins of each group's worst path: path ends die with the next search.
set groups [dict create]
set wns 0.0
set tns 0.0
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  set wns [expr {min($wns, $slack)}]
  set tns [expr {$tns + $slack}]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack 0.0 [list $start $end]]
  }
  lassign [dict get $groups $key] number worst total example
  dict set groups $key [list [incr number] [expr {min($worst, $slack)}] [expr {$total + $slack}] $example]
}

set out [open $::env(TRIAGE_OUT) w]
puts $out "Setup at the slow corner, placed database [file tail $::env(TRIAGE_ODB)], SDC [file tail $::env(TRIAGE_SDC)]"
puts $out [format "WNS %.1f ps, TNS %.0f ps, %d failing endpoints" $wns $tns [llength $ends]]
puts $out ""
puts $out [format "%-44s %9s %10s %12s" "start unit -> end unit" endpoints "worst ps" "total ps"]
set ranked [lsort -real -index 2 [lmap {key value} $groups {list $key {*}$value}]]
foreach row $ranked {
  lassign $row key number worst total example
  puts $out [format "%-44s %9d %10.1f %12.0f" $key $number $worst $total]
}
close $out
foreach row [lrange $ranked 0 11] {
  lassign $row key number worst total example
  set out [open $::env(TRIAGE_OUT) a]
  puts $out "\n==== $key"
  close $out
  report_checks -from [lindex $example 0] -to [lindex $example 1] \
    -format full -fields {fanout cap slew} >> $::env(TRIAGE_OUT)
}
puts "timing triage written to $::env(TRIAGE_OUT)"
