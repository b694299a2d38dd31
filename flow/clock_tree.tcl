# Clock trees, built before the tree builder runs

set block [ord::get_db_block]
# The flow sources this inside a procedure, so the settings are global by name.
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set ::tree_fanout 8
set ::leaf_size 24
set ::leaf_span [ord::microns_to_dbu 36.0]
set ::clock_plan [expr {[info exists ::env(MERGER_CLOCK_PLAN)] ? $::env(MERGER_CLOCK_PLAN) : 1}]
set ::level_reach [ord::microns_to_dbu 120.0]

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
proc tree_buffer {name master items {location {}}} {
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
  if {[llength $location]} {
    lassign $location x y
  } else {
    lassign [tree_centroid $items] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# top-down trunk
# CLOCK_PLAN=2 builds the trunk from the root down. Every tap is the same number of levels
# below the root, each level splits its taps by location into at most eight groups of equal
# count, and each buffer goes from its parent toward its group's centroid by the share of
# the distance that its level takes (a third for level 3, the whole for level 1), so that
# each tap's path runs nearly straight from the root. Built bottom-up (CLOCK_PLAN=1), each
# buffer sat at its group's centroid, and the path to the south-west banks bent up through
# the middle band and back down.
proc tree_down {prefix level source items} {
  global tree_fanout trunk_master
  lassign [tree_centroid $items] centre_x centre_y
  lassign $source source_x source_y
  set x [expr {$source_x + ($centre_x - $source_x) / $level}]
  set y [expr {$source_y + ($centre_y - $source_y) / $level}]
  if {$level == 1} {
    set children $items
  } else {
    set parts [expr {min($tree_fanout, max(2, int(ceil(pow([llength $items], 1.0 / $level) - 1e-6))))}]
    set size [expr {int(ceil(double([llength $items]) / $parts))}]
    set children {}
    foreach group [split_group $items $size] {
      lappend children [tree_down $prefix [expr {$level - 1}] [list $x $y] $group]
    }
  }
  set index [expr {[dict exists $::tree_index $prefix$level] ? [dict get $::tree_index $prefix$level] : 0}]
  dict set ::tree_index $prefix$level [expr {$index + 1}]
  return [tree_buffer ${prefix}${level}_$index $trunk_master $children [list $x $y]]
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
  set macro_taps {}
  foreach macro $macros {
    lappend macro_taps [tree_buffer ${prefix}tap_$index $tap_master [list $macro]]
    incr index
  }
  if {$::clock_plan != 2} {
    lappend taps {*}$macro_taps
    set macro_taps {}
  }
  utl::info FLW 431 "clk_$domain taps: [llength $gates] clock gates, $index tap buffers ([llength $macros] for SRAMs)"

  set level 1
  set front $taps
  if {$::clock_plan == 2} {
    set levels [expr {max(1, int(ceil(log([llength $taps] + [llength $macro_taps]) / log($tree_fanout) - 1e-6)))}]
    if {[llength $root_location]} {
      set source $root_location
      set reach 0
      foreach tap $taps {
        set reach [expr {max($reach, abs([lindex $tap 1] - [lindex $source 0]) + abs([lindex $tap 2] - [lindex $source 1]))}]
      }
      set levels [expr {max($levels, int(ceil($reach / double($::level_reach))))}]
    } else {
      set source [tree_centroid $taps]
    }
    set front $taps
    if {$levels > 1} {
      set parts [expr {min($tree_fanout - 2 * ([llength $macro_taps] > 0), max(2, int(ceil(pow([llength $taps], 1.0 / $levels) - 1e-6))))}]
      set size [expr {int(ceil(double([llength $taps]) / $parts))}]
      set front {}
      foreach group [split_group $taps $size] {
        lappend front [tree_down $prefix [expr {$levels - 1}] $source $group]
      }
      # The SRAM taps take two branches of their own from the root, one for each macro row,
      # with as many levels. Grouped with the registers (r43), each macro's tap at the die
      # edge pulled its level-1 buffer over the ring macros, and the clock to the ring macros
      # ran 2.2 times their distance from the pin, and to the registers above the ring 1.6
      # times. In one branch for both rows (r44), bank 3's state macro on the north edge
      # shared a level-1 buffer with two ring macros on the south edge and came 64 ps after
      # its registers.
      if {[llength $macro_taps]} {
        set middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
        set rows [dict create north {} south {}]
        foreach tap $macro_taps {
          dict lappend rows [expr {[lindex $tap 2] > $middle ? "north" : "south"}] $tap
        }
        dict for {row row_taps} $rows {
          if {[llength $row_taps]} {
            lappend front [tree_down ${prefix}sram_${row}_ [expr {$levels - 1}] $source $row_taps]
          }
        }
      }
    }
    set level $levels
    foreach key [lsort [dict keys $::tree_index $prefix*]] {
      if {[regexp "^${prefix}(sram_\\w+_)?(\\d+)\$" $key -> branch depth]} {
        utl::info FLW 561 "clk_$domain [expr {$branch ne {} ? "SRAM branch [string range $branch 5 end-1]" : {trunk}}] level $depth: [dict get $::tree_index $key] buffers, from the root down"
      }
    }
  }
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
set ::tree_index [dict create]
build_tree core clktree_ $core_root
build_tree half clktree_half_
# With CLOCK_PLAN=2 the clk_qtr tree starts at its divider by the pin, so that its levels
# carry the 230 um to the export registers. Behind three repeaters from the divider to a
# mux at its registers' centroid, clk_qtr came 57 ps after the core registers at the
# crossing (first tree stage of r43), and the core root took that as trim.
if {$::clock_plan == 2} {
  build_tree qtr clktree_qtr_ [list [expr {[lindex $core_root 0] + [ord::microns_to_dbu 2.0]}] [lindex $core_root 1]]
} else {
  build_tree qtr clktree_qtr_
}
