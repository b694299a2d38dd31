# Macro placement: two bank rows, the ring under the notch (DR-13)

source $::env(MERGER_ROOT)/flow/layout.tcl

# Fakeram pins sit on the left edge on M4, so a macro is only ever mirrored. The pin
# centres land on M4 and M5 tracks when the origin has the residue below (pitch 0.048).
proc on_track {value residue up} {
  set pitch 0.048
  set steps [expr {($value - $residue) / $pitch}]
  set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$residue + $steps * $pitch}]]
}

proc place_on_track {inst x y orient up_x up_y} {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x_residue [expr {$orient in {MY R180} ? fmod(0.024 - fmod($width, 0.048) + 0.048, 0.048) : 0.0}]
  set y_residue [expr {$orient in {MX R180} ? 0.024 : 0.0}]
  set x [on_track $x $x_residue $up_x]
  set y [on_track $y $y_residue $up_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# The database keeps the netlist's escapes (g_bank\[0\].u_bank...), so compare without them.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 101 "macro $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# banks
# Each bank puts its window macro (mirrored) to the left of its state macro, pins facing
# across one channel. The south row is also mirrored top to bottom, so that both rows have
# their read data pins at the channel's mouth toward the middle band.
for {set bank 0} {$bank < 8} {incr bank} {
  set window [find_macro "g_bank\[$bank\].u_bank.u_window_ram.u_macro"]
  set state [find_macro "g_bank\[$bank\].u_bank.u_state_ram.u_macro"]
  if {$bank < 4} {
    set x [expr {$::layout(x0) + $bank * ($::layout(bank_w) + $::layout(north_gap))}]
    set y [expr {$::layout(y1) - $::layout(state_h)}]
    place_on_track $window $x $y MY 1 0
    place_on_track $state [expr {$x + $::layout(window_w) + $::layout(channel)}] $y R0 1 0
  } else {
    set x [expr {$::layout(x0) + ($bank - 4) * ($::layout(bank_w) + $::layout(south_gap))}]
    set y $::layout(y0)
    place_on_track $window $x $y R180 1 1
    place_on_track $state [expr {$x + $::layout(window_w) + $::layout(channel)}] $y MX 1 1
  }
}

# ring
# Data macros 0/1 and 2/3 face each other across a channel with their read data pins up,
# toward the merge at the notch corner. The descriptor macro faces the pin window to its west.
set x $::layout(ring_x)
place_on_track [find_macro "u_release.u_desc_ram.u_macro"] $x $::layout(y0) MX 1 1
set x [expr {$x + $::layout(ring_w) + $::layout(ring_gap)}]
foreach {left right} {0 1 2 3} {
  place_on_track [find_macro "u_release.g_ring_data\[$left\].u_data_ram.u_macro"] $x $::layout(y0) R180 1 1
  set x [expr {$x + $::layout(ring_w) + $::layout(ring_channel)}]
  place_on_track [find_macro "u_release.g_ring_data\[$right\].u_data_ram.u_macro"] $x $::layout(y0) MX 0 1
  set x [expr {$x + $::layout(ring_w) + $::layout(ring_gap)}]
}
