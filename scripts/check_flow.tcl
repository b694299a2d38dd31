# CI gate on a placed database: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies. env: CHECK_ODB, CHECK_SDC (space-separated list)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# libraries at the slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Every query in the SDC must find something: wrap the object queries so that an empty
# result is counted instead of passing with a warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_flow_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::check_flow_COMMAND {*}$args]
    if {![llength $found]} {
      fail "SDC query matches nothing: COMMAND $args"
    }
    return $found
  }]
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::check_flow_$command $command
}

# unconstrained endpoints
set report [file join [file dirname $::env(CHECK_ODB)] check_setup.txt]
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set text [read $stream]
close $stream
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
  fail "$count unconstrained endpoints (see $report)"
}
foreach problem {"no clock" "no input delay" "no output delay" "combinational loop" "multiple clock"} {
  if {[string match "*$problem*" $text]} {
    fail "check_setup: $problem (see $report)"
  }
}
puts $text

# macros: placed, fixed, inside the die, on the manufacturing grid, no overlaps
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 % $grid || $y0 % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set inside 0
  set die [$block getDieArea]
  if {$x0 >= [$die xMin] && $y0 >= [$die yMin] && $x1 <= [$die xMax] && $y1 <= [$die yMax]} {
    set inside 1
  }
  if {!$inside} {
    fail "macro $name lies outside the die"
  }
  foreach other $boxes {
    lassign $other other_name a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}
if {[llength $boxes] != 21} {
  fail "[llength $boxes] macros, expected 21"
}

# placement legality of the standard cells
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# supplies: every instance's supply pins on VDD/VSS, and both grids connected
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} {
        fail "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supply > 10} {
  fail "[expr {$open_supply - 10}] more unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: pass"
