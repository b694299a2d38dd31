# Signal nets that cross a vertical line, and the named registers, macros and ports at their
# pins on each side: a triage of horizontal routing demand across a macro edge.
# env: CUT_ODB (database), CUT_X (line, um), CUT_TOP (optional, entries listed, default 20)
# Clock and supply nets are left out. Unnamed synthesized cells and repair buffers count as
# "(logic)"; a named register counts under its first two hierarchy levels.

if {![info exists ::env(CUT_ODB)] || ![info exists ::env(CUT_X)]} {
  puts stderr "cut_nets: set CUT_ODB and CUT_X"
  exit 1
}
read_db $::env(CUT_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "cut_nets: no block in $::env(CUT_ODB)"
  exit 1
}
set cut [ord::microns_to_dbu $::env(CUT_X)]
set top [expr {[info exists ::env(CUT_TOP)] ? $::env(CUT_TOP) : 20}]

proc pin_key {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^_\d+_$|^(net|wire|rebuffer|split|hold|place|clone)\d+} $name]} {
    return "(logic)"
  }
  return [regsub -all {\[\d+\]} [join [lrange [split $name .] 0 1] .] {[]}]
}

set crossing 0
set east {}
set west {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pins [list $x [pin_key [$iterm getInst]]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [[$bterm getBBox] xMin] port]
  }
  if {[llength $pins] < 2} {
    continue
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  if {!([tcl::mathfunc::min {*}$xs] < $cut && [tcl::mathfunc::max {*}$xs] > $cut)} {
    continue
  }
  incr crossing
  foreach pin $pins {
    lassign $pin x key
    if {$x > $cut} {
      dict incr east $key
    } else {
      dict incr west $key
    }
  }
}
puts [format "nets crossing x = %.1f um: %d" $::env(CUT_X) $crossing]
foreach {side counts} [list east $east west $west] {
  puts "pins $side of the line:"
  foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 [expr {2 * $top - 1}]] {
    puts [format "  %6d  %s" $count $key]
  }
}
