# Clock trees, built before the tree builder runs

set block [ord::get_db_block]
# The flow sources this inside a procedure, so the settings are global by name.
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set ::tree_fanout 8
set ::leaf_size 24
set ::leaf_span [ord::microns_to_dbu 36.0]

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

# One tree from a clock mux: taps, then the trunk, with the mux moved beside the root buffer.
# Every clock gate copy drives its registers itself, so a gate is a tap. Ungated registers
# go in groups of at most 24 under a tap buffer, and each SRAM gets a tap buffer at
# its clock pin, so the registers, the gated registers and the macros sit one cell below
# the same trunk level. Each trunk level groups the one below by location into groups of at
# most eight, with a buffer at each group's centroid, until one group is left, so
# every tap is the same number of levels below the root.
proc build_tree {domain prefix {root_location {}}} {
  global leaf_size leaf_span tree_fanout tap_master trunk_master
  set block [ord::get_db_block]
  set mux [$block findInst u_clock_reset.u_${domain}_mux.u_cell]
  set root_net [[$mux findITerm Y] getNet]

  set gates {}
  set registers {}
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
      utl::error FLW 430 "clk_$domain root drives [$inst getName] ([$master getName]), not a register, gate or macro"
    }
  }

  set taps $gates
  set index 0
  foreach group [split_group $registers $leaf_size $leaf_span] {
    lappend taps [tree_buffer ${prefix}tap_$index $tap_master $group]
    incr index
  }
  foreach macro $macros {
    lappend taps [tree_buffer ${prefix}tap_$index $tap_master [list $macro]]
    incr index
  }
  utl::info FLW 431 "clk_$domain taps: [llength $gates] clock gates, $index tap buffers ([llength $macros] for SRAMs)"

  set level 1
  set front $taps
  while {[llength $front] > $tree_fanout} {
    set next {}
    set index 0
    foreach group [split_group $front $tree_fanout] {
      lappend next [tree_buffer ${prefix}${level}_$index $trunk_master $group]
      incr index
    }
    utl::info FLW 432 "clk_$domain trunk level $level: $index buffers"
    set front $next
    incr level
  }
  set root [tree_buffer ${prefix}root $trunk_master $front]
  if {[llength $root_location]} {
    [[lindex $root 0] getInst] setLocation {*}$root_location
    set root [list [lindex $root 0] {*}$root_location]
  }
  [lindex $root 0] connect $root_net
  $mux setLocation [lindex $root 1] [lindex $root 2]
  $mux setPlacementStatus PLACED
  utl::info FLW 433 [format "clk_%s root at (%.1f, %.1f) um, %d levels above the taps" $domain \
    [ord::dbu_to_microns [lindex $root 1]] [ord::dbu_to_microns [lindex $root 2]] $level]
}

# The divided trees are built the same way: the tree builder made six levels for clk_half's
# 523 registers, and its clk_half came 42 ps after the core registers at the crossings
# (run r17), which the core root then had to match with trim.
# The core root sits at the clk_core pin rather than at the taps' centroid: from the centroid,
# the clock reached the export registers beside the pin only after 190 um of port wire to
# the centre and the trunk back (r19: 114 ps before the core mux, 405.5 ps at the latest
# register). flow/post_cts.tcl buffers the wires from the root to the top trunk level.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core_root [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[$pin_box yMax] + [ord::microns_to_dbu 5.0]}]]
set ::sram_clock_pins {}
build_tree core clktree_ $core_root
build_tree half clktree_half_
build_tree qtr clktree_qtr_
