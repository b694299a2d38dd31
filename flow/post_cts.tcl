# After the tree: clock generator, root trim, constraints with the tree, setup repair and the trunk rule

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set clock_plan [expr {[info exists ::env(MERGER_CLOCK_PLAN)] ? $::env(MERGER_CLOCK_PLAN) : 1}]

proc root_net {domain} {
  set inst [[ord::get_db_block] findInst u_clock_reset.u_${domain}_mux.u_cell]
  return [[$inst findITerm Y] getNet]
}

# clock generator
# Placement's repair leaves buffers on the long clk_core port net. They are removed and the
# divider and the core mux joined to the port again, so that the wire below is planned here.
set port_net [[$block findBTerm clk_core] getNet]
set generator_pins {}
foreach bit {0 1} {
  lappend generator_pins [[find_inst "u_clock_reset.count_q\[$bit\]\$_SDFF_PN0_"] findITerm CLK]
}
lappend generator_pins [[$block findInst u_clock_reset.u_core_mux.u_cell] findITerm A1]
set port_buffers {}
set front [list $port_net]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [$iterm getInst]
      lappend front [[[$iterm getInst] findITerm Y] getNet]
    } elseif {$iterm ni $generator_pins} {
      utl::error FLW 425 "clk_core pin reaches [[$iterm getInst] getName], not only the clock generator"
    }
  }
}
foreach iterm $generator_pins {
  $iterm disconnect
  $iterm connect $port_net
}
foreach inst $port_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 426 "[llength $port_buffers] buffers removed from the clk_core port net"

# The core mux sits at the clk_core root beside the pin (flow/clock_tree.tcl), with the
# clk_qtr divider; the clk_half divider sits beside its own mux (flow/pre_cts.tcl). The core reset
# synchronizer stays beside its pin: the reset inputs have 470 ps from the pin, counted
# from the mean clock arrival, and moved to the root it missed that by 37 ps (run r16).
lassign [[find_inst u_clock_reset.u_core_mux.u_cell] getLocation] x y
set select [find_inst u_clock_reset.u_core_mux.u_select_inv]
$select setLocation $x $y
$select setPlacementStatus PLACED

# core reset into the divider
# The core synchronizer's last stage, on the core tree, clears the divider, whose clock comes
# about 250 ps earlier from the pin. A miss there would release the divider one edge after
# the phase counter for good, and r15 met it by only 8.6 ps through the reset's buffer tree.
# The divider's clear gates take the reset from the top of its buffer tree and sit beside
# the divider.
proc buffer_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set direct 0
foreach bit {0 1} {
  set clear_gate [[[[[find_inst "u_clock_reset.count_q\[$bit\]\$_SDFF_PN0_"] findITerm D] getNet] getFirstOutput] getInst]
  foreach iterm [$clear_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set root [buffer_root [$iterm getNet]]
    if {$root eq [$iterm getNet]} {
      continue
    }
    $iterm disconnect
    $iterm connect $root
    $clear_gate setLocation {*}[[find_inst "u_clock_reset.count_q\[$bit\]\$_SDFF_PN0_"] getLocation]
    incr direct
  }
}
utl::info FLW 435 "$direct divider clear inputs taken from the top of their buffer trees"

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMax] + [ord::microns_to_dbu 3.0]}]
set entry [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] u_clock_reset.clk_core_entry]
# The net takes a name of its own: a netlist cannot give an instance and a net one name.
set entry_net [odb::dbNet_create $block u_clock_reset.clk_core_entry_net]
$entry_net setSigType CLOCK
foreach iterm $generator_pins {
  $iterm disconnect
  $iterm connect $entry_net
}
[$entry findITerm A] connect $port_net
[$entry findITerm Y] connect $entry_net
$entry setLocation $pin_x $pin_y
$entry setPlacementStatus PLACED
# Repeaters along a clock wire, so that no stretch exceeds 65 um, first vertical and then across:
# unbroken, 143 um gave 76 to 132 ps of clock slew at SS (runs/r13). They go in here,
# through the database, since inserting them once timing is computed crashed OpenSTA
# (Genclks::copyGenClkSrcPaths, runs/r14). The sinks move from the driver's net to the last
# repeater's; returns the number of repeaters.
proc clock_repeaters {driver_net sinks from to name {count -1}} {
  set block [ord::get_db_block]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set rise [expr {abs($to_y - $from_y)}]
  set length [expr {$rise + abs($to_x - $from_x)}]
  if {$count < 0} {
    set count [expr {max(0, int(ceil($length / double([ord::microns_to_dbu 65.0]))) - 1)}]
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  for {set index 0} {$index < $count} {incr index} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] ${name}_$index]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $driver_net
    [$repeater findITerm Y] connect $net
    set along [expr {($index + 1) * $length / ($count + 1)}]
    if {$along <= $rise} {
      set location [list $from_x [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]]
    } else {
      set across [expr {$along - $rise}]
      set location [list [expr {$from_x + ($to_x > $from_x ? $across : -$across)}] $to_y]
    }
    $repeater setLocation {*}[lmap value $location {expr {int($value)}}]
    $repeater setPlacementStatus PLACED
    set driver_net $net
  }
  foreach iterm $sinks {
    $iterm connect $driver_net
  }
  return $count
}

set half_divider [lindex $generator_pins 0]
set repeaters [clock_repeaters $entry_net [list $half_divider] [list $pin_x $pin_y] \
  [lrange [$half_divider getAvgXY] 1 2] u_clock_reset.clk_core_repeater]

# The core root sits at the pin, so its wires to the top trunk level are long. Each gets the
# same number of repeaters, the most that any of them needs, so that every branch has as
# many stages. The top-down trunk (CLOCK_PLAN=2) places its top level a third of the way
# to each group and needs none.
set root_buffer [find_inst clktree_root]
set root_net [[$root_buffer findITerm Y] getNet]
set branches {}
set stages 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend branches $iterm
    lassign [$iterm getAvgXY] found branch_x branch_y
    lassign [$root_buffer getLocation] root_x root_y
    set length [expr {abs($branch_x - $root_x) + abs($branch_y - $root_y)}]
    if {$clock_plan != 2} {
      set stages [expr {max($stages, int(ceil($length / double([ord::microns_to_dbu 65.0]))) - 1)}]
    }
  }
}
set index 0
foreach iterm $branches {
  clock_repeaters $root_net [list $iterm] [$root_buffer getLocation] [lrange [$iterm getAvgXY] 1 2] \
    clktree_branch_$index $stages
  incr index
}
utl::info FLW 437 "clk_core root at the pin: [llength $branches] branches of $stages repeaters each"

# The tree builder moves each divided mux to the middle of its registers, which left 154 um
# of wire between the clk_qtr divider's inverter at the pin and its mux in the first run of
# r16, and it does not buffer above its root.
foreach domain {half qtr} {
  set inverter [find_inst u_clock_reset.u_${domain}_mux.u_divider_inv]
  set mux_pin [[find_inst u_clock_reset.u_${domain}_mux.u_cell] findITerm A1]
  set divided_repeaters [clock_repeaters [[$inverter findITerm Y] getNet] [list $mux_pin] \
    [$inverter getLocation] [lrange [$mux_pin getAvgXY] 1 2] u_clock_reset.${domain}_repeater]
  utl::info FLW 436 "clk_$domain divider to mux: $divided_repeaters repeaters"
}
detailed_placement
utl::info FLW 427 [format "core mux at (%.1f, %.1f) um, clk_half divider behind %d repeaters" \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $repeaters]

# Mean clock arrival (ps, late, slow corner) over the register clock pins given.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 422 "no clock arrival on the registers measured"
  }
  return [expr {$sum / $count}]
}

proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Core registers on the crossings with one divided clock: captures of its paths and
# launches of the paths into it.
proc crossing_pins {divided} {
  set pins {}
  foreach path [find_timing_paths -from [get_clocks $divided] -to [get_clocks clk_core] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint_clock_pin]
  }
  foreach path [find_timing_paths -from [get_clocks clk_core] -to [get_clocks $divided] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_register_clock]} {
      lappend pins $start
    }
  }
  return [lsort -unique $pins]
}

proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(MERGER_SDC)
  estimate_parasitics -placement
}

proc domain_arrivals {} {
  set arrivals {}
  foreach divided {clk_half clk_qtr} {
    dict set arrivals $divided [mean_arrival [register_pins $divided]]
    dict set arrivals core_$divided [mean_arrival [crossing_pins $divided]]
  }
  return $arrivals
}

proc report_arrivals {title arrivals} {
  set stream [open $::env(REPORTS_DIR)/cts_root_trim.txt a]
  puts $stream $title
  dict for {name value} $arrivals {
    puts $stream [format "  %-16s %8.1f ps" $name $value]
  }
  close $stream
}

# root trim
# The divided trees start behind the counter and are far smaller than the core tree, so
# their registers and the core registers they meet are clocked at different times. Each
# root gets buffers between its mux and its tree until the crossing registers' mean
# arrivals agree. The core root is trimmed only if a divided clock comes more than 40 ps
# late, half the crossing skew limit, since every core register pays for that trim (17 ps
# for 10 ps of lateness in the first start of r20); below that the skew is left at the
# crossing. The trim takes the tree's own buffer, so that it tracks the core tree at the
# fast corner too (an LVT trim matched at SS left the divided clocks 80 ps late at FF).
read_constraints

# level-2 trim
# With TREE_TRIM=1 (MERGER_TREE_TRIM) every level-2 buffer of the core tree gets buffers in
# front of it until its latest register comes within half a buffer of the latest in the
# tree. The root branches have as many repeaters as the longest needs but not its delay, and
# the level-3 wires to the west banks are the longest, so r28's routed tree clocked the west
# banks about 90 ps after the merge, which is its skew. r30 trimmed so (runs/r30-level2-trim.rst)
# and met the skew, but bank 7's state macro hangs under a level-2 buffer of the merge that
# took three buffers while the registers that capture its read data took one, and three of
# its read paths missed setup by 3.27 ps. So each SRAM macro gets its own count, from none
# to its level-2 buffer's: midway between the smallest count above the registers that
# capture its read data and the largest above those that launch into its inputs (rounded
# down, for the read paths, which missed in r30), so that no
# path through the macro moves by more than half that difference against r20's tree. A read
# path loses a buffer's delay for each count that its capture register has fewer than the
# macro, a write path for each that its launch register has more. Two first forms ran the
# cts stage only: counts chosen by endpoint slacks at this stage, before any setup repair,
# read -200 to -400 ps on every bank's macro, set by the unrepaired logic and not by the
# clock; and the read registers' mean count gave bank 7's state macro r30's count again,
# since most of its 116 read registers sit under level-2 buffers of three while the result
# registers that missed in r30 sit under buffers of one. The other cells under the macro's
# level-2 buffer keep the full count through shared chains beside the macro's path.
proc tree_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm clk]
  }
  return [$inst findITerm A]
}

proc tree_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The level-2 buffer above a clock pin (odb iterm), or "" if there is none.
proc level2_above {iterm} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set inst [tree_driver $iterm]
    if {$inst eq ""} {
      return ""
    }
    if {[regexp {^clktree_2_[0-9]+$} [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [tree_input $inst]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc level2_latest {buffer arrivals} {
  set latest 0.0
  set front [list [[tree_output $buffer] getNet]]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ ""} [$inst getName]]
        if {[dict exists $arrivals $name]} {
          set latest [expr {max($latest, [dict get $arrivals $name])}]
          continue
        }
        set output [tree_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return $latest
}

proc core_arrivals {} {
  set arrivals [dict create]
  foreach pin [register_pins clk_core] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
    }
  }
  return $arrivals
}

proc sta_pin {iterm} {
  set pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pins] != 1} {
    utl::error FLW 544 "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pins
}

# count buffers in a chain that drives the given odb iterms, placed at the given cell
proc trim_chain {iterms count at} {
  if {$count <= 0 || ![llength $iterms]} {
    return
  }
  lassign [$at getLocation] x y
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta_pin $iterm]
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clktree_trim_$::level2_trims
    incr ::level2_trims
  }
}

# Below a net whose loads already have `have` trim buffers above them: loads with no SRAM
# macro under them share a chain up to the level-2 buffer's count; a load with macros under
# it gets as many as its earliest macro wants and is followed down.
proc trim_below {net have full wants at} {
  set plain {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $wants $name]} {
      # the macro itself
      trim_chain [list $iterm] [expr {[dict get $wants $name] - $have}] $at
      continue
    }
    set under {}
    dict for {macro want} $wants {
      if {[dict exists $::macro_path $macro] && $name in [dict get $::macro_path $macro]} {
        lappend under $want
      }
    }
    if {![llength $under]} {
      lappend plain $iterm
      continue
    }
    set own [expr {[tcl::mathfunc::min {*}$under] - $have}]
    trim_chain [list $iterm] $own $at
    trim_below [[tree_output $inst] getNet] [expr {$have + $own}] $full $wants $inst
  }
  trim_chain $plain [expr {$full - $have}] $at
}

# The level-2 buffers above the registers that capture the macro's read data, and above
# those that launch into its inputs, one per register.
proc register_level2 {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
    return ""
  }
  foreach clock [get_pins -of_objects $cell] {
    if {[get_property $clock lib_pin_name] eq "CLK"} {
      return [level2_above [sta::sta_to_db_pin $clock]]
    }
  }
  return ""
}

proc macro_paths {macro} {
  set cell [get_cells $macro]
  set read {}
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
                 -endpoints_only -flat] {
    set above [register_level2 $pin]
    if {$above ne ""} {
      dict set read [get_full_name [get_cells -of_objects $pin]] $above
    }
  }
  set write {}
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set above [register_level2 $pin]
    if {$above ne ""} {
      dict set write [get_full_name [get_cells -of_objects $pin]] $above
    }
  }
  return [list [dict values $read] [dict values $write]]
}

if {[info exists ::env(MERGER_TREE_TRIM)] && $::env(MERGER_TREE_TRIM)} {
  set ::level2_trims 0
  set level2 {}
  foreach inst [$block getInsts] {
    if {[regexp {^clktree_2_[0-9]+$} [$inst getName]]} {
      lappend level2 $inst
    }
  }
  if {![llength $level2]} {
    utl::error FLW 545 "level-2 trim: the core tree has no level-2 buffer"
  }

  # each macro's path from its level-2 buffer, and its read and write paths, before the trim
  set ::macro_path [dict create]
  set macro_level2 [dict create]
  set macro_timing [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set path {}
    set iterm [$inst findITerm clk]
    set top ""
    for {set depth 0} {$depth < 12} {incr depth} {
      set driver [tree_driver $iterm]
      if {$driver eq ""} {
        break
      }
      if {[regexp {^clktree_2_[0-9]+$} [$driver getName]]} {
        set top [$driver getName]
        break
      }
      lappend path [$driver getName]
      set iterm [tree_input $driver]
      if {$iterm eq "NULL"} {
        break
      }
    }
    if {$top eq "" && $clock_plan == 2} {
      continue
    }
    if {$top eq ""} {
      utl::error FLW 545 "level-2 trim: SRAM $name has no level-2 buffer above its clock"
    }
    dict set ::macro_path $name $path
    dict set macro_level2 $name $top
    dict set macro_timing $name [macro_paths $name]
  }

  set arrivals [core_arrivals]
  set latest [dict create]
  foreach buffer $level2 {
    dict set latest [$buffer getName] [level2_latest $buffer $arrivals]
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $latest]]}]

  # One buffer on the earliest level-2 buffer without a macro measures the step.
  set plain [dict create]
  dict for {name value} $latest {
    if {$name ni [dict values $macro_level2]} {
      dict set plain $name $value
    }
  }
  set earliest [lindex [lsort -real -stride 2 -index 1 $plain] 0]
  set buffer [$block findInst $earliest]
  trim_chain [list [tree_input $buffer]] 1 $buffer
  estimate_parasitics -placement
  set step [expr {max(10.0, [level2_latest $buffer [core_arrivals]] - [dict get $latest $earliest])}]
  set count [dict create]
  foreach buffer $level2 {
    set name [$buffer getName]
    dict set count $name [expr {max(0, min(8, int(round(($target - [dict get $latest $name]) / $step))))}]
  }
  dict set count $earliest [expr {max(1, [dict get $count $earliest])}]

  # each macro's count
  proc mean_count {count names} {
    if {![llength $names]} {
      return 0.0
    }
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [dict get $count $name]}]
    }
    return [expr {$sum / [llength $names]}]
  }
  set wants [dict create]
  dict for {macro top} $macro_level2 {
    lassign [dict get $macro_timing $macro] read write
    if {![llength $read]} {
      utl::error FLW 545 "level-2 trim: SRAM $macro has no core register on its read paths"
    }
    set full [dict get $count $top]
    set read_min [tcl::mathfunc::min {*}[lmap name $read {dict get $count $name}]]
    set write_max [expr {[llength $write] ? [tcl::mathfunc::max {*}[lmap name $write {dict get $count $name}]] : $read_min}]
    set want [expr {max(0, min($full, int(floor(($read_min + $write_max) / 2.0))))}]
    dict set wants $macro $want
    utl::info FLW 546 [format "level-2 trim: SRAM %s under %s takes %d of its %d buffers (%d read registers, counts %d to %d, mean %.2f; %d write registers, counts %d to %d, mean %.2f)" \
      $macro $top $want $full [llength $read] $read_min \
      [tcl::mathfunc::max {*}[lmap name $read {dict get $count $name}]] [mean_count $count $read] \
      [llength $write] [expr {[llength $write] ? [tcl::mathfunc::min {*}[lmap name $write {dict get $count $name}]] : 0}] \
      $write_max [mean_count $count $write]]
  }

  # the chains
  foreach buffer $level2 {
    set name [$buffer getName]
    set full [dict get $count $name]
    set have [expr {$name eq $earliest}]
    set mine [dict filter $wants script {macro want} {expr {[dict get $macro_level2 $macro] eq $name}}]
    if {![dict size $mine]} {
      trim_chain [list [tree_input $buffer]] [expr {$full - $have}] $buffer
      continue
    }
    set first [tcl::mathfunc::min {*}[dict values $mine]]
    trim_chain [list [tree_input $buffer]] [expr {$first - $have}] $buffer
    trim_below [[tree_output $buffer] getNet] $first $full $mine $buffer
  }
  estimate_parasitics -placement
  set arrivals [core_arrivals]
  set after {}
  foreach buffer $level2 {
    lappend after [level2_latest $buffer $arrivals]
  }
  utl::info FLW 536 [format "level-2 trim: %d buffers of %.1f ps; latest registers of %d level-2 buffers spread %.1f ps before, %.1f ps after" \
    $::level2_trims $step [llength $level2] $spread \
    [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]]
  detailed_placement
  estimate_parasitics -placement
}

# SRAM branch
# With CLOCK_PLAN=2 the macros hang on a branch of their own, which carries far less load
# than the register branches and so comes early. Each macro gets trim buffers in front of
# its tap until its clock is within half a buffer of 10 ps ahead of the mean arrival of
# the core registers on its read and write paths. The lead favours the read paths, whose
# clock-to-output through the macro is the longest in a bank.
source $::env(MERGER_ROOT)/flow/sram_clock.tcl
if {$clock_plan == 2} {
  estimate_parasitics -placement
  set core_registers [core_register_names]
  set ::level2_trims [expr {[info exists ::level2_trims] ? $::level2_trims : 0}]
  set step 0.0
  set added 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set name [$macro getName]
    set tap [tree_driver [$macro findITerm clk]]
    set mean [mean_clock_arrival [sram_partner_pins $name $core_registers]]
    if {$tap eq "" || $mean eq ""} {
      utl::error FLW 562 "SRAM branch: $name has no tap buffer or no core register on its data paths"
    }
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {$step == 0.0} {
      trim_chain [list [tree_input $tap]] 1 $tap
      estimate_parasitics -placement
      set step [expr {max(10.0, [get_property [get_pins $name/clk] arrival_max_rise] - $arrival)}]
      set arrival [get_property [get_pins $name/clk] arrival_max_rise]
      incr added
    }
    set count [expr {max(0, min(12, int(round(($mean - 10.0 - $arrival) / $step))))}]
    trim_chain [list [tree_input $tap]] $count $tap
    incr added $count
  }
  estimate_parasitics -placement
  utl::info FLW 563 [format "SRAM branch: %d trim buffers of %.1f ps in front of %d macro taps" \
    $added $step [llength $::sram_clock_pins]]
}

# SRAM clocks
# Each macro's tap buffer sits one cell below the same trunk level as the registers. Moving
# a late macro's tap up to a higher trunk net, as the first run of r16 did, hung a long wire
# on a net that also clocks about 2,000 registers and made that branch 70 ps late at FF,
# which the hold repair then answered with thousands of buffers. So the macros are only
# measured here, against the mean arrival of the core registers on their data paths.
set core_registers [core_register_names]
foreach name $::sram_clock_pins {
  set mean [mean_clock_arrival [sram_partner_pins $name $core_registers]]
  if {$mean eq ""} {
    utl::error FLW 434 "SRAM $name has no core register on its data paths"
  }
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  utl::info FLW 429 [format "SRAM %s clock at %.1f ps, its registers' mean %.1f ps" $name $arrival $mean]
}

set arrivals [domain_arrivals]
file delete -force $report_dir/cts_root_trim.txt
report_arrivals "before trim" $arrivals

set skew_half [expr {[dict get $arrivals core_clk_half] - [dict get $arrivals clk_half]}]
set skew_qtr [expr {[dict get $arrivals core_clk_qtr] - [dict get $arrivals clk_qtr]}]
set trim(core) [expr {max(0.0, -$skew_half, -$skew_qtr)}]
if {$trim(core) <= 40.0} {
  set trim(core) 0.0
}
set trim(half) [expr {$skew_half + $trim(core)}]
set trim(qtr) [expr {$skew_qtr + $trim(core)}]
set ::trim_buffers 0
proc add_trim_buffers {domain count} {
  set mux [[ord::get_db_block] findInst u_clock_reset.u_${domain}_mux.u_cell]
  lassign [$mux getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net [[root_net $domain] getName] -buffer_cell BUFx12_ASAP7_75t_SL \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name u_clock_reset.${domain}_trim_$::trim_buffers
    incr ::trim_buffers
  }
  estimate_parasitics -placement
}

# The first buffer mostly splits the mux's wire, so the step is measured on the second;
# the rest of the chain follows in one go, and one more goes in where that lands closer.
foreach domain {core half qtr} {
  if {$trim($domain) < 10.0} {
    continue
  }
  set pins [register_pins clk_$domain]
  set start [mean_arrival $pins]
  add_trim_buffers $domain 1
  set first [mean_arrival $pins]
  set count 1
  if {$trim($domain) - ($first - $start) > 10.0} {
    add_trim_buffers $domain 1
    incr count
    set step [expr {max(10.0, [mean_arrival $pins] - $first)}]
    set more [expr {min(16, int(round(($trim($domain) - ([mean_arrival $pins] - $start)) / $step)))}]
    if {$more > 0} {
      add_trim_buffers $domain $more
      incr count $more
    }
    if {$trim($domain) - ([mean_arrival $pins] - $start) > $step / 2} {
      add_trim_buffers $domain 1
      incr count
    }
  }
  utl::info FLW 423 [format "clk_%s root: %d trim buffers for %.1f ps, %.1f ps added" \
    $domain $count $trim($domain) [expr {[mean_arrival $pins] - $start}]]
}
if {$::trim_buffers} {
  detailed_placement
}

# constraints with the tree
# Port budgets count from the registers' mean clock arrival, so the SDC is read again now
# that the tree and its trim are in place.
read_constraints
report_arrivals "after trim" [domain_arrivals]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $report_dir/cts_pre_repair_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $report_dir/cts_pre_repair_hold.txt
report_clock_skew > $report_dir/cts_pre_repair_skew.txt

# Hold slack spread before repair, which sets the buffer count for a given margin.
set spread {0 0 5 0 10 0 20 0}
foreach path [find_timing_paths -path_delay min -slack_max 20 -group_path_count 200000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  foreach limit {0 5 10 20} {
    if {$slack < $limit} {
      dict incr spread $limit
    }
  }
}
set stream [open $report_dir/cts_pre_repair_hold_spread.txt w]
dict for {limit count} $spread {
  puts $stream [format "hold slack below %2d ps: %6d endpoints" $limit $count]
}
close $stream
report_tns
report_wns
report_worst_slack -min

# Setup only: this session has both corners, and with both loaded the divided clocks' source
# latency through the divider is the slow corner's at the fast corner too, which shows hold
# misses that do not exist (64 ps on clk_qtr in runs/r15). Hold is repaired in a session of
# the fast corner alone (flow/hold_repair.tcl).
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# trunk rule
# Nets of the tree above its leaves go on M5 and M6 (set for the router) at double
# spacing, which keeps their coupling low; leaf nets take the default rule. With
# TRUNK_WIDTH=5 (MERGER_TRUNK_WIDTH) they are also five times the layer's width there,
# 0.12 um on M5 and 0.16 um on M6, the next widths that the layers' width tables allow.
# r28's latest register, in a west bank, was reached over about 330 um of trunk on M5 and
# M6 at 19.3 and 11.9 ohm/um, whose wires took 95 of its 373 ps at SS. Twice the width
# (r33) cut the latest register by 39 ps at global routing, but the detailed router could
# not clear the M5 shapes that it left outside the layers' rectangle-only rule (2,379
# still after six passes), and 0.048 um is not in M5's width table.
set trunk_width [expr {[info exists ::env(MERGER_TRUNK_WIDTH)] ? $::env(MERGER_TRUNK_WIDTH) : 1}]
if {$trunk_width ni {1 5}} {
  utl::error FLW 537 "TRUNK_WIDTH is $trunk_width, not 1 or 5 (the widths that M5's and M6's width tables allow)"
}
set trunk_layers [expr {$clock_plan == 2 ? {M6 M7} : {M5 M6}}]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} {
      continue
    }
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    set factor [expr {[$layer getName] in $trunk_layers ? 2 : 1}]
    set width [expr {[$layer getName] in $trunk_layers ? $trunk_width : 1}]
    $layer_rule setWidth [expr {$width * [$layer getWidth]}]
    $layer_rule setSpacing [expr {$factor * [$layer getSpacing]}]
  }
}
set trunks 0
set front [list [[$block findBTerm clk_core] getNet]]
foreach domain {half qtr} {
  lappend front [root_net $domain]
}
set seen {}
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([regexp {^(SDF|DFF)} [$master getName]]
                                && ![string match u_clock_reset.count_q* [[$iterm getInst] getName]])} {
        set leaf 1
        continue
      }
      if {![regexp {^(BUF|INV|ICG|AO22)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    if {!$leaf} {
      $net setNonDefaultRule $rule
      incr trunks
    }
  }
  set front $next
}
utl::info FLW 424 "$trunks clock trunk nets on the double-spacing rule on [join $trunk_layers " and "], $trunk_width times the layer's width"

global_connect

report_clock_skew > $report_dir/cts_post_repair_skew.txt
report_tns
report_wns
report_worst_slack -min
