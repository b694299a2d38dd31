# Geometry of a database for scripts/layout_image.py. env: DUMP_ODB, DUMP_JSON

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_JSON) w]

proc box_list {box} {
  return "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
}

set points [[$block getDieAreaPolygon] getPoints]
set die {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend die "\[[$point getX], [$point getY]\]"
}
puts $out "{\"dbu\": [[ord::get_db_tech] getDbUnitsPerMicron], \"die\": \[[join $die {, }]\],"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros "\{\"name\": \"[string map {\\ {}} [$inst getName]]\", \"orient\": \"[$inst getOrient]\", \"box\": [box_list [$inst getBBox]]\}"
  } elseif {[$inst isPlaced] && [$master getType] ne "CORE_WELLTAP"} {
    set box [$inst getBBox]
    set kind [expr {[string match SDFH* [$master getName]] ? "flop" : "logic"}]
    lappend cells "\[[expr {([$box xMin] + [$box xMax]) / 2}], [expr {([$box yMin] + [$box yMax]) / 2}], \"$kind\"\]"
  }
}
puts $out "\"macros\": \[[join $macros {, }]\],"
puts $out "\"cells\": \[[join $cells {, }]\],"

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend pins "\[\"[$bterm getName]\", [box_list $box]\]"
    }
  }
}
puts $out "\"pins\": \[[join $pins {, }]\]}"
close $out
