# Pin placement: feeds west, export on the notch's inner edges, clocks and test south

source $::env(MERGER_ROOT)/flow/layout.tcl

# Spread a list of ports evenly over one edge on the layer's tracks (offset 0.012, pitch 0.048).
proc spread_pins {ports layer side from to} {
  set count [llength $ports]
  set step [expr {max(1, int(floor(($to - $from) / $count / 0.048)))} * 0.048]
  set start [expr {0.012 + ceil(($from - 0.012) / 0.048) * 0.048}]
  set length 0.192
  # place_pin centres the shape on the location, so move it inward by half its length
  set inset [expr {$length / 2}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $step}]
    switch $side {
      west { set location [list $inset $along]; set size [list $length 0.024] }
      south { set location [list $along $inset]; set size [list 0.024 $length] }
      notch_west { set location [list [expr {$::outline(die_w) - $::outline(notch_w) - $inset}] $along]; set size [list $length 0.024] }
      notch_south { set location [list $along [expr {$::outline(die_h) - $::outline(notch_h) - $inset}]]; set size [list 0.024 $length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# feeds, west edge between the bank rows, A above B
set feed_pins [concat feed_a_ready feed_a_valid feed_a_last [bus feed_a_data 255 0] \
  feed_b_ready feed_b_valid feed_b_last [bus feed_b_data 255 0]]
spread_pins [lreverse $feed_pins] M4 west $::layout(west_low) $::layout(west_high)

# export, notch inner edges: low half along the horizontal edge, the rest on the vertical edge
set notch_left [expr {$::outline(die_w) - $::outline(notch_w)}]
set notch_bottom [expr {$::outline(die_h) - $::outline(notch_h)}]
spread_pins [bus export_data 255 0] M5 notch_south [expr {$notch_left + 3.0}] [expr {$::outline(die_w) - 3.0}]
spread_pins [concat export_valid export_ready [bus export_data 511 256]] M4 notch_west \
  [expr {$notch_bottom + 3.0}] [expr {$::outline(die_h) - 3.0}]

# clocks, resets, test, scan and phase, south edge between the bank row and the ring
set south_pins [concat [bus scan_in 7 0] [bus scan_out 7 0] rst_core_n rst_half_n rst_qtr_n \
  clk_core scan_clk test_mode scan_en half_phase qtr_phase [bus scan_in 15 8] [bus scan_out 15 8]]
if {$::layout(clock_plan) == 2} {
  set south_pins [lsearch -all -inline -not -regexp $south_pins {^(clk_core|scan_clk)$}]
  set clock_x [expr {$::layout(clock_x) - 0.3}]
  spread_pins {clk_core scan_clk} M5 south $clock_x [expr {$clock_x + 0.6}]
  utl::info FLW 560 [format "clk_core and scan_clk at x = %.1f um, farthest core clock sink %.1f um away (columns: %s)" \
    $::layout(clock_x) $::layout(clock_reach) [join [lmap column $::layout(clock_columns) {format "%.1f:%.1f" {*}$column}] " "]]
}
spread_pins $south_pins M5 south [expr {$::layout(south_end) + 2.0}] [expr {$::layout(ring_x) - 2.0}]
