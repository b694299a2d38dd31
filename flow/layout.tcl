# Macro slots and pin windows of the L outline, from flow/floorplan.py's numbers (um, die origin)

source $::env(MERGER_FLOW_DIR)/floorplan/outline.tcl

set ::layout(channel) 10.0
# The ring macros' channels each take two macros' data pins (about 780) and the registers
# beside them; 10 um overflowed in global routing (runs/r08).
set ::layout(ring_channel) 26.0
set ::layout(ring_gap) 2.0
set ::layout(pin_window) 20.0
set ::layout(bank_gap_max) 12.0

# core edges and the notch's inner corner
set ::layout(x0) $::outline(margin)
set ::layout(y0) $::outline(margin)
set ::layout(x1) [expr {$::outline(die_w) - $::outline(margin)}]
set ::layout(y1) [expr {$::outline(die_h) - $::outline(margin)}]
set ::layout(notch_x) [expr {$::outline(die_w) - $::outline(notch_w) - $::outline(margin)}]
set ::layout(notch_y) [expr {$::outline(die_h) - $::outline(notch_h) - $::outline(margin)}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [master_size fakeram_256x64] ::layout(state_w) ::layout(state_h)
lassign [master_size fakeram7_256x32] ::layout(window_w) ::layout(window_h)
lassign [master_size fakeram_256x128] ::layout(ring_w) ::layout(ring_h)
set ::layout(bank_w) [expr {$::layout(window_w) + $::layout(channel) + $::layout(state_w)}]

# ring on the south edge under the notch, from the east edge: two mirrored pairs, then the descriptor
set ::layout(ring_x) [expr {$::layout(x1) - 5 * $::layout(ring_w) - 2 * $::layout(ring_channel) - 2 * $::layout(ring_gap)}]

# bank rows: the north row spans the core up to the notch, the south row stops short of the pin window
set north_span [expr {$::layout(notch_x) - $::layout(x0)}]
set ::layout(north_gap) [expr {min($::layout(bank_gap_max), ($north_span - 4 * $::layout(bank_w)) / 4.0)}]
set south_span [expr {$::layout(ring_x) - $::layout(pin_window) - $::layout(x0)}]
set ::layout(south_gap) [expr {max(2.0, min($::layout(north_gap), ($south_span - 4 * $::layout(bank_w)) / 3.0))}]
set ::layout(south_end) [expr {$::layout(x0) + 4 * $::layout(bank_w) + 3 * $::layout(south_gap)}]

# west band between the bank rows, for the feeds
set ::layout(west_low) [expr {$::layout(y0) + $::layout(state_h) + 2.0}]
set ::layout(west_high) [expr {$::layout(y1) - $::layout(state_h) - 2.0}]

# clock entry
# CLOCK_PLAN=2 (MERGER_CLOCK_PLAN) moves clk_core and scan_clk from the pin window to the
# south-edge column of standard-cell rows from which the farthest core clock sink is nearest,
# counted in Manhattan distance to every SRAM clock pin and to every point of the free core
# area. The clock generator sits in that column beside the pins. scan_clk enters beside
# clk_core, since shift takes the same muxes and tree.
set ::layout(clock_plan) [expr {[info exists ::env(MERGER_CLOCK_PLAN)] ? $::env(MERGER_CLOCK_PLAN) : 1}]

proc macro_slots {} {
  set slots {}
  for {set bank 0} {$bank < 8} {incr bank} {
    if {$bank < 4} {
      set x [expr {$::layout(x0) + $bank * ($::layout(bank_w) + $::layout(north_gap))}]
      set y [expr {$::layout(y1) - $::layout(state_h)}]
      lappend slots [list fakeram7_256x32 $x $y MY]
      lappend slots [list fakeram_256x64 [expr {$x + $::layout(window_w) + $::layout(channel)}] $y R0]
    } else {
      set x [expr {$::layout(x0) + ($bank - 4) * ($::layout(bank_w) + $::layout(south_gap))}]
      lappend slots [list fakeram7_256x32 $x $::layout(y0) R180]
      lappend slots [list fakeram_256x64 [expr {$x + $::layout(window_w) + $::layout(channel)}] $::layout(y0) MX]
    }
  }
  set x $::layout(ring_x)
  lappend slots [list fakeram_256x64 $x $::layout(y0) MX]
  set x [expr {$x + $::layout(ring_w) + $::layout(ring_gap)}]
  for {set pair 0} {$pair < 2} {incr pair} {
    lappend slots [list fakeram_256x128 $x $::layout(y0) R180]
    set x [expr {$x + $::layout(ring_w) + $::layout(ring_channel)}]
    lappend slots [list fakeram_256x128 $x $::layout(y0) MX]
    set x [expr {$x + $::layout(ring_w) + $::layout(ring_gap)}]
  }
  return $slots
}

proc macro_clock_pin {slot} {
  lassign $slot name x y orient
  set master [[ord::get_db] findMaster $name]
  set box [[lindex [[$master findMTerm clk] getMPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [master_size $name] width height
  if {$orient in {MY R180}} {
    set pin_x [expr {$width - $pin_x}]
  }
  if {$orient in {MX R180}} {
    set pin_y [expr {$height - $pin_y}]
  }
  return [list [expr {$x + $pin_x}] [expr {$y + $pin_y}]]
}

proc clock_entry {} {
  set boxes {}
  set sinks {}
  set south {}
  foreach slot [macro_slots] {
    lassign $slot name x y
    lassign [master_size $name] width height
    lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    lappend sinks [macro_clock_pin $slot]
    if {$y == $::layout(y0)} {
      lappend south [list $x [expr {$x + $width}]]
    }
  }

  # free core area on a 2 um grid
  for {set x $::layout(x0)} {$x <= $::layout(x1)} {set x [expr {$x + 2.0}]} {
    for {set y $::layout(y0)} {$y <= $::layout(y1)} {set y [expr {$y + 2.0}]} {
      if {$x > $::layout(notch_x) && $y > $::layout(notch_y)} {
        continue
      }
      set free 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend sinks [list $x $y]
      }
    }
  }

  # columns of rows that reach the south edge, at least 8 um wide
  set columns {}
  set left $::layout(x0)
  foreach span [lsort -real -index 0 $south] {
    lassign $span x0 x1
    if {$x0 - $left >= 8.0} {
      lappend columns [list $left $x0]
    }
    set left [expr {max($left, $x1)}]
  }
  set best {}
  foreach column $columns {
    set x [expr {([lindex $column 0] + [lindex $column 1]) / 2.0}]
    set worst 0.0
    foreach sink $sinks {
      set worst [expr {max($worst, abs([lindex $sink 0] - $x) + [lindex $sink 1])}]
    }
    lappend ::layout(clock_columns) [list $x $worst]
    if {![llength $best] || $worst < [lindex $best 1]} {
      set best [list $x $worst]
    }
  }
  return $best
}

set ::layout(clock_columns) {}
if {$::layout(clock_plan) == 2} {
  lassign [clock_entry] ::layout(clock_x) ::layout(clock_reach)
}
