# After the tree: clock generator, SRAM clocks, root trim, constraints with the tree, repair and the trunk rule

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)

# Nets of a root's ungated tree, every level: nets reached from the root through clock
# buffers only.
proc tree_nets {root_net} {
  set found {}
  set front [list $root_net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc root_net {domain} {
  set inst [[ord::get_db_block] findInst u_clock_reset.u_${domain}_mux.u_cell]
  return [[$inst findITerm Y] getNet]
}

# clock generator
# The builder puts a tree on the clk_core port net too, and balances the divider against
# the core registers with a chain of two dozen buffers, which would make the divided
# clocks start where the core tree ends. The divider and the core mux are joined to the
# port again and that tree is removed, so all three roots start at the port.
set port_net [[$block findBTerm clk_core] getNet]
set generator_pins {}
foreach bit {0 1} {
  lappend generator_pins [[find_inst "u_clock_reset.count_q\[$bit\]\$_SDFF_PN0_"] findITerm CLK]
}
lappend generator_pins [[$block findInst u_clock_reset.u_core_mux.u_cell] findITerm A1]
set port_tree {}
set front {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    lappend front [$iterm getInst]
  }
}
while {[llength $front]} {
  set inst [lindex $front 0]
  set front [lrange $front 1 end]
  lappend port_tree $inst
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend front [$iterm getInst]
    } elseif {$iterm ni $generator_pins} {
      utl::error FLW 425 "port tree of clk_core reaches [[$iterm getInst] getName], not only the clock generator"
    }
  }
}
foreach iterm $generator_pins {
  $iterm disconnect
  $iterm connect $port_net
}
foreach inst $port_tree {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 426 "[llength $port_tree] buffers of the clk_core port tree removed"

# The builder moves each mux to the middle of its registers, which puts the three roots
# together near the centre of the die. The divider and its inverters join them there, and
# a buffer at the pin drives the one wire from the port to this clock generator.
lassign [[find_inst u_clock_reset.u_core_mux.u_cell] getLocation] x y
set generator {}
foreach bit {0 1} {
  lappend generator "u_clock_reset.count_q\[$bit\]\$_SDFF_PN0_" u_clock_reset.count_q_${bit}_phase_buffer
}
foreach domain {core half qtr} {
  lappend generator u_clock_reset.u_${domain}_mux.u_cell u_clock_reset.u_${domain}_mux.u_select_inv
}
lappend generator u_clock_reset.u_half_mux.u_divider_inv u_clock_reset.u_qtr_mux.u_divider_inv
foreach name $generator {
  set inst [find_inst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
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
# A repeater halfway along the wire: unbroken, its 143 um left the divider flops' clock pins
# at 76 to 132 ps of slew at SS and over signoff's 60 ps at TT (runs/r13). It goes in here,
# through the database, since inserting it once timing is computed crashed OpenSTA
# (Genclks::copyGenClkSrcPaths, runs/r14).
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] \
  u_clock_reset.clk_core_repeater]
set repeater_net [odb::dbNet_create $block u_clock_reset.clk_core_repeater_net]
$repeater_net setSigType CLOCK
foreach iterm $generator_pins {
  $iterm disconnect
  $iterm connect $repeater_net
}
[$repeater findITerm A] connect $entry_net
[$repeater findITerm Y] connect $repeater_net
$repeater setLocation [expr {($pin_x + $x) / 2}] [expr {($pin_y + $y) / 2}]
$repeater setPlacementStatus PLACED
detailed_placement
utl::info FLW 427 [format "clock generator at (%.1f, %.1f) um, entry buffer at the clk_core pin" \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# SRAM clocks
# The macros should be clocked a little ahead of the registers that write them, so that
# the clock meets most of their 50 ps input hold. Each macro gets a buffer of its own
# beside its clock pin, fed from the nearest net that drives clock gates: those nets end
# one gate and one gated tree (about 100 ps) before the registers, and the gates sit in
# the middle of the bank logic. Hanging the macro straight on the nearest tree net put it
# 90 ps early to 150 ps late, since the pins face channels without registers.
set taps {}
foreach net [lrange [tree_nets [root_net core]] 1 end] {
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      lappend taps [list $net {*}[lrange [$other getAvgXY] 1 2]]
    }
  }
}
set index 0
foreach name $::sram_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach tap $taps {
    lassign $tap net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 428 [format "%s clock from %s, %.1f um away" $name [[lindex $best 1] getName] \
    [ord::dbu_to_microns [lindex $best 0]]]
  incr index
}
detailed_placement
utl::info FLW 421 "[llength $::sram_clock_pins] SRAM clock pins hung on the clk_core tree"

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
# arrivals agree; the core root is trimmed only if it is the early one. The trim takes the
# tree's own buffer, so that it tracks the core tree at the fast corner too (an LVT trim
# matched at SS left the divided clocks 80 ps late at FF).
read_constraints

set core_mean [mean_arrival [register_pins clk_core]]
set late {}
foreach name $::sram_clock_pins {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  lappend late [format %.0f [expr {$arrival - $core_mean}]]
}
utl::info FLW 429 "SRAM clocks against the core registers' mean ($core_mean ps): $late ps"

set arrivals [domain_arrivals]
file delete -force $report_dir/cts_root_trim.txt
report_arrivals "before trim" $arrivals

set skew_half [expr {[dict get $arrivals core_clk_half] - [dict get $arrivals clk_half]}]
set skew_qtr [expr {[dict get $arrivals core_clk_qtr] - [dict get $arrivals clk_qtr]}]
set trim(core) [expr {max(0.0, -$skew_half, -$skew_qtr)}]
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

repair_timing_helper
detailed_placement
check_placement -verbose

# trunk rule
# Nets of the tree above its leaves go on M5 and M6 (set for the router) at double
# spacing, which keeps their coupling low; leaf nets take the default rule.
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} {
      continue
    }
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    set factor [expr {[$layer getName] in {M5 M6} ? 2 : 1}]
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
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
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
utl::info FLW 424 "$trunks clock trunk nets on the double-spacing rule"

global_connect

report_clock_skew > $report_dir/cts_post_repair_skew.txt
report_tns
report_wns
report_worst_slack -min
