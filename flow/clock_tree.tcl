# clk_core tree, built before the tree builder runs on the divided clocks

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set tree_fanout 8
set leaf_size 24
set leaf_span [ord::microns_to_dbu 36.0]

proc tree_centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign $item object x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $items]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# One buffer for a group of clock input pins, placed at their centroid. Returns the buffer's
# input pin and location, as an item for the level above.
proc tree_buffer {name master items} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach item $items {
    set pin [lindex $item 0]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
  }
  lassign [tree_centroid $items] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

set root_net [[[$block findInst u_clock_reset.u_core_mux.u_cell] findITerm Y] getNet]

# taps
# Every clock gate copy drives its registers itself, so a gate is a tap. Ungated registers
# go in groups of at most $leaf_size under a tap buffer, and each SRAM gets a tap buffer at
# its clock pin, so the registers, the gated registers and the macros sit one cell below
# the same trunk level.
set gates {}
set registers {}
set ::sram_clock_pins {}
set macros {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  if {[$master isBlock]} {
    lappend macros [list $iterm $x $y]
    lappend ::sram_clock_pins [$inst getName]
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates [list $iterm $x $y]
  } elseif {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
    lappend registers [list $iterm $x $y]
  } else {
    utl::error FLW 430 "clk_core root drives [$inst getName] ([$master getName]), not a register, gate or macro"
  }
}

set taps $gates
set index 0
foreach group [split_group $registers $leaf_size $leaf_span] {
  lappend taps [tree_buffer clktree_tap_$index $tap_master $group]
  incr index
}
foreach macro $macros {
  lappend taps [tree_buffer clktree_tap_$index $tap_master [list $macro]]
  incr index
}
utl::info FLW 431 "clk_core taps: [llength $gates] clock gates, $index tap buffers ([llength $macros] for SRAMs)"

# trunk
# Each level groups the one below by location into groups of at most $tree_fanout, with a
# buffer at each group's centroid, until one group is left. Every tap is then the same number
# of levels below the root.
set level 1
set front $taps
while {[llength $front] > $tree_fanout} {
  set next {}
  set index 0
  foreach group [split_group $front $tree_fanout] {
    lappend next [tree_buffer clktree_${level}_$index $trunk_master $group]
    incr index
  }
  utl::info FLW 432 "clk_core trunk level $level: $index buffers"
  set front $next
  incr level
}
set root [tree_buffer clktree_root $trunk_master $front]
[lindex $root 0] connect $root_net
set mux [$block findInst u_clock_reset.u_core_mux.u_cell]
$mux setLocation [lindex $root 1] [lindex $root 2]
utl::info FLW 433 [format "clk_core root at (%.1f, %.1f) um, %d levels above the taps" \
  [ord::dbu_to_microns [lindex $root 1]] [ord::dbu_to_microns [lindex $root 2]] $level]
