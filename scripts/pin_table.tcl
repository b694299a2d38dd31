# Pin table of the block: edge, order along the edge, layer and position of every signal pin
# env: PIN_CSV, and PIN_ODB when no database is loaded yet

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(PIN_ODB)
}
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# outline edges
# An edge on the bounding box is named by its side. The others bound the notch and are named
# by the notch's side they form (notch_south is the horizontal inner edge).
set box [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set count [$points size]
set edges {}
for {set i 0} {$i < $count} {incr i} {
  set from [$points get $i]
  set to [$points get [expr {($i + 1) % $count}]]
  set x0 [$from getX]
  set y0 [$from getY]
  set x1 [$to getX]
  set y1 [$to getY]
  if {$x0 == $x1 && $y0 == $y1} {
    continue
  }
  if {$x0 == $x1} {
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    if {$x0 == [$box xMin]} {
      set name west
    } elseif {$x0 == [$box xMax]} {
      set name east
    } else {
      set name notch_west
    }
    lappend edges [list $name x $x0 $low $high]
  } else {
    set low [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    if {$y0 == [$box yMin]} {
      set name south
    } elseif {$y0 == [$box yMax]} {
      set name north
    } else {
      set name notch_south
    }
    lappend edges [list $name y $y0 $low $high]
  }
}

# pins on the edges
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "[$bterm getName] has more than one shape"
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set found ""
  foreach edge $edges {
    lassign $edge name axis at low high
    if {$axis eq "x"} {
      set touches [expr {([$shape xMin] == $at || [$shape xMax] == $at) && [$shape yMin] >= $low && [$shape yMax] <= $high}]
      set along [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
    } else {
      set touches [expr {([$shape yMin] == $at || [$shape yMax] == $at) && [$shape xMin] >= $low && [$shape xMax] <= $high}]
      set along [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
    }
    if {$touches} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    error "[$bterm getName] is on no edge of the outline"
  }
  lappend rows [list $found $along [$bterm getName] [$bterm getIoType] [[$shape getTechLayer] getName] \
    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Order counts from the west end of a horizontal edge and from the south end of a vertical one.
set table [open $::env(PIN_CSV) w]
puts $table "pin,direction,edge,order,layer,x_um,y_um,x_min_um,y_min_um,x_max_um,y_max_um"
foreach edge_name [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set order 0
  foreach row [lsort -index 1 -real [lsearch -all -inline -index 0 $rows $edge_name]] {
    lassign $row edge along name direction layer x0 y0 x1 y1
    incr order
    puts $table [format "%s,%s,%s,%d,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f" $name [string tolower $direction] $edge $order $layer \
      [expr {($x0 + $x1) / 2.0 / $scale}] [expr {($y0 + $y1) / 2.0 / $scale}] \
      [expr {$x0 / $scale}] [expr {$y0 / $scale}] [expr {$x1 / $scale}] [expr {$y1 / $scale}]]
  }
}
close $table
