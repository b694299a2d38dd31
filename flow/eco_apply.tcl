# ECO on the routed database, second session: applies the threshold swaps that
# flow/eco.tcl chose (5_4_eco_swaps.txt) to the routed database as it was read from disk,
# proves that no instance moved, appeared, disappeared or changed its outline or pins, and
# writes 5_5_eco_swapped.odb and .sdc of the variant 'eco', which flow/eco_edit.tcl edits.

# With MERGER_ECO_PASS=post (ECO_EDIT=2) it applies 5_8_eco_swaps.txt to the design that
# flow/eco_reroute.tcl routed again and writes 5_9_eco_swapped.odb and .sdc.
# With MERGER_ECO_PASS=timing (the default ECO) it applies 5_6_eco_timing_swaps.txt, the swaps
# of flow/eco_timing.tcl's sessions, to 5_5_eco_swapped.odb (with ECO_EDIT=3 and
# MERGER_ECO_BASE=5_6_eco_cells, to flow/eco_cells.tcl's result) and writes 5_7_eco_swapped.odb.
set pass [expr {[info exists ::env(MERGER_ECO_PASS)] ? $::env(MERGER_ECO_PASS) : ""}]
if {$pass ni {"" post timing}} {
  utl::error FLW 474 "ECO: MERGER_ECO_PASS must be empty, post or timing, not $pass"
}
set input [dict get {"" 5_route post 5_7_eco_routed timing 5_5_eco_swapped} $pass]
if {$pass eq "timing" && [info exists ::env(MERGER_ECO_BASE)]} {
  # ECO_EDIT=3: the design that flow/eco_cells.tcl edited and routed
  set input $::env(MERGER_ECO_BASE)
}
set swap_file [dict get {"" 5_4_eco_swaps.txt post 5_8_eco_swaps.txt timing 5_6_eco_timing_swaps.txt} $pass]
set output [dict get {"" 5_5_eco_swapped post 5_9_eco_swapped timing 5_7_eco_swapped} $pass]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb $input.sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc footprint {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  return [list $x $y [$inst getOrient] [$master getWidth] [$master getHeight] \
    [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

set flavors [dict create]
set file [open $::env(RESULTS_DIR)/$swap_file]
set count 0
while {[gets $file line] >= 0} {
  if {[llength $line] != 2} {
    utl::error FLW 453 "ECO: unreadable line in $swap_file: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 454 "ECO: no instance $name or no master $master_name"
  }
  set old [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]} {
    utl::error FLW 455 "ECO: $name would change from $old to $master_name, not only its threshold"
  }
  $inst swapMaster $master
  dict incr flavors "[regsub {^.*_ASAP7_75t_} $old {}] to [regsub {^.*_ASAP7_75t_} $master_name {}]"
  incr count
}
close $file

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
    utl::error FLW 456 "ECO: instance $name is new or changed its place, outline or pins"
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 457 "ECO: the number of instances changed"
}
utl::info FLW 458 "ECO: $count threshold swaps applied: [expr {$count ? $flavors : "none"}]"

write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
