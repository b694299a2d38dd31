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
