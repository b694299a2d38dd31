# Clock paths through the database, from the clock pin to every sink, with their wire lengths

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [plain_name $term]
  }
  return "[plain_name [$term getInst]]/[[$term getMTerm] getName]"
}

proc is_port {term} {
  return [string match *dbBTerm* $term]
}

# Centre of a pin's shapes, for distances
proc pin_point {term} {
  if {[is_port $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
  } else {
    lassign [$term getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [$term getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin shapes as {layer x0 y0 x1 y1}. A cell pin gives its bounding box on each of its layers.
proc pin_shapes {term} {
  set shapes {}
  if {[is_port $term]} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $shapes
  }
  set box [$term getBBox]
  set layers {}
  foreach mpin [[$term getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL"} {
        dict set layers [$layer getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

proc block_is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Routed wire of a net as nodes {x y layer} and segments between them. The detailed router
# writes each wire and via as a path of its own, so paths join where their points coincide.
proc wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "no routed wire on net [plain_name $net]"
  }
  if {![info exists ::wire_decoder]} {
    set ::wire_decoder [odb::dbWireDecoder]
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set nodes {}
  set segments {}
  set points {}
  set previous ""
  set layer ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set start [$decoder getJunctionValue]
      if {![dict exists $points $start]} {
        error "wire of net [plain_name $net] branches from an unknown point $start"
      }
      set joint [dict get $points $start]
      set previous [list {*}[lrange $joint 0 1] $layer]
      if {$previous ne $joint} {
        dict set nodes $previous 1
        lappend segments [list $joint $previous]
      }
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set node [list $x $y $layer]
      dict set nodes $node 1
      if {$previous ne ""} {
        lappend segments [list $previous $node]
      }
      set previous $node
      dict set points [$decoder getJunctionId] $node
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$previous eq ""} {
        error "wire of net [plain_name $net] has a via without a point"
      }
      set layer [[$decoder getLayer] getName]
      set node [list {*}[lrange $previous 0 1] $layer]
      dict set nodes $node 1
      lappend segments [list $previous $node]
      set previous $node
      dict set points [$decoder getJunctionId] $node
    } elseif {$op ni [list $odb::dbWireDecoder_RECT $odb::dbWireDecoder_RULE \
                        $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
      error "wire of net [plain_name $net] has an unknown opcode $op"
    }
  }
  if {![llength $segments]} {
    error "empty routed wire on net [plain_name $net]"
  }
  return [list $nodes $segments]
}

proc pin_nodes {nodes term} {
  set found {}
  foreach shape [pin_shapes $term] {
    lassign $shape layer x0 y0 x1 y1
    foreach node [dict keys $nodes] {
      lassign $node x y node_layer
      if {$node_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend found $node
      }
    }
  }
  return $found
}

# Length along the routed wire from the driver pin to each load pin, with the length on
# each layer. Returns a dict: load -> {length {layer length ...}}, in database units.
proc wire_paths {net driver loads} {
  lassign [wire_graph $net] nodes segments

  # Edges, with each straight segment cut where another path lands on it
  set rows {}
  set columns {}
  foreach node [dict keys $nodes] {
    lassign $node x y layer
    dict lappend rows "$layer $y" $x
    dict lappend columns "$layer $x" $y
  }
  set edges {}
  foreach segment $segments {
    lassign $segment from to
    lassign $from x0 y0 layer0
    lassign $to x1 y1 layer1
    if {$layer0 ne $layer1} {
      dict lappend edges $from [list $to 0 $layer0]
      dict lappend edges $to [list $from 0 $layer0]
      continue
    }
    set stops [list $from $to]
    if {$x0 != $x1 && $y0 != $y1} {
      error "wire of net [plain_name $net] has a diagonal segment from $x0 $y0 to $x1 $y1 on $layer0"
    } elseif {$x0 != $x1} {
      foreach x [dict get $rows "$layer0 $y0"] {
        if {$x > min($x0, $x1) && $x < max($x0, $x1)} {
          lappend stops [list $x $y0 $layer0]
        }
      }
      set stops [lsort -integer -index 0 -unique $stops]
    } elseif {$y0 != $y1} {
      foreach y [dict get $columns "$layer0 $x0"] {
        if {$y > min($y0, $y1) && $y < max($y0, $y1)} {
          lappend stops [list $x0 $y $layer0]
        }
      }
      set stops [lsort -integer -index 1 -unique $stops]
    }
    for {set i 1} {$i < [llength $stops]} {incr i} {
      set a [lindex $stops [expr {$i - 1}]]
      set b [lindex $stops $i]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend edges $a [list $b $length $layer0]
      dict lappend edges $b [list $a $length $layer0]
    }
  }

  # shortest distances from the driver pin
  set distance {}
  set back {}
  set queue [pin_nodes $nodes $driver]
  if {![llength $queue]} {
    error "routed wire of net [plain_name $net] does not reach its driver [pin_name $driver]"
  }
  foreach node $queue {
    dict set distance $node 0
  }
  while {[llength $queue]} {
    set queue [lassign $queue node]
    if {![dict exists $edges $node]} {
      continue
    }
    set here [dict get $distance $node]
    foreach edge [dict get $edges $node] {
      lassign $edge next length layer
      set there [expr {$here + $length}]
      if {![dict exists $distance $next] || $there < [dict get $distance $next]} {
        dict set distance $next $there
        dict set back $next [list $node $length $layer]
        lappend queue $next
      }
    }
  }

  set result {}
  foreach load $loads {
    set best ""
    foreach node [pin_nodes $nodes $load] {
      if {[dict exists $distance $node] && ($best eq "" || [dict get $distance $node] < [dict get $distance $best])} {
        set best $node
      }
    }
    if {$best eq ""} {
      error "routed wire of net [plain_name $net] does not reach [pin_name $load]"
    }
    set layers {}
    set node $best
    while {[dict exists $back $node]} {
      lassign [dict get $back $node] node length layer
      if {$length} {
        dict incr layers $layer $length
      }
    }
    dict set result $load [list [dict get $distance $best] $layers]
  }
  return $result
}

# Whether the clock passes through the cell from this input: buffers and inverters, clock
# gates from CLK, and the clock muxes from their clock inputs (A1 and B1 of the AO22)
proc clock_passes {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return [expr {$pin eq "A"}]
  }
  if {[string match ICG* $master]} {
    return [expr {$pin eq "CLK"}]
  }
  if {[string match {u_clock_reset.u_*_mux.u_cell} [plain_name [$iterm getInst]]]} {
    return [expr {$pin in {A1 B1}}]
  }
  return 0
}

# Every load pin below a clock port, through the cells that pass the clock. Returns a dict:
# pin name -> {iterm driver net wire layers path previous}, with the wire from the driver pin
# (routed, or Manhattan where there are no wires), the path from the port and the name of
# the driving cell's input pin on the path ("" below the port). Lengths in database units.
proc clock_tree_walk {port routed} {
  set loads {}
  set walked {}
  set queue [list [list [$port getNet] $port "" 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver previous before
    if {$net eq "NULL" || [dict exists $walked [$net getName]]} {
      continue
    }
    dict set walked [$net getName] 1
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    if {$routed} {
      set wires [wire_paths $net $driver $pins]
    }
    lassign [pin_point $driver] driver_x driver_y
    foreach pin $pins {
      if {$routed} {
        lassign [dict get $wires $pin] wire layers
      } else {
        lassign [pin_point $pin] x y
        set wire [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set layers {}
      }
      set name [pin_name $pin]
      dict set loads $name [list $pin $driver $net $wire $layers [expr {$before + $wire}] $previous]
      if {[clock_passes $pin]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] $output $name [expr {$before + $wire}]]
          }
        }
      }
    }
  }
  return $loads
}

# Stages from the port to one sink, as pin names of the walk, the sink last
proc clock_path_pins {loads sink} {
  set pins {}
  for {set name $sink} {$name ne ""} {set name [lindex [dict get $loads $name] 6]} {
    set pins [linsert $pins 0 $name]
  }
  return $pins
}
