# Clock tree figures of one mode and corner against the specification's limits
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/clock_setup.tcl
source $script_dir/clock_paths.tcl
set failures 0

proc figure {name value unit limit {detail ""} {at_least 0} {digits 1}} {
  global mode corner failures
  if {![string is double -strict $value]} {
    puts [format "%-6s %-3s %-34s %10s       limit %6s %s  FAIL  %s" $mode $corner $name "unmeasured" $limit $unit $detail]
    incr failures
    return
  }
  set pass [expr {$at_least ? $value >= $limit : $value <= $limit}]
  if {!$pass} {
    incr failures
  }
  puts [format "%-6s %-3s %-34s %10.${digits}f %-5s limit %6s %s  %s  %s" $mode $corner $name $value $unit \
    [expr {$at_least ? ">= $limit" : $limit}] $unit [expr {$pass ? "PASS" : "FAIL"}] $detail]
}

# Largest clock arrival difference between the launch and capture register of any timed
# path from one clock to another; returns the difference, both clock pins and the pair count.
proc worst_pair {from to} {
  global latency mode
  set worst {0 "" ""}
  set pairs 0
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    # An output port is timed against its -reference_pin, a register clock pin that captures
    # nothing, so a crossing pair to a port is a false one. Within a domain such pairs are
    # still counted, which keeps the skew figures of earlier runs comparable.
    if {$from ne $to && [$endpoint is_top_level_port]} {
      continue
    }
    # With scan_en released, shift mode counts the scan inputs only.
    if {$mode eq "shift" && ![string match */SI [get_full_name $endpoint]]} {
      continue
    }
    set capture [get_full_name [get_property $end endpoint_clock_pin]]
    if {![info exists latency($to,$capture)]} {
      continue
    }
    foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
      set launch [get_full_name $start]
      if {![info exists latency($from,$launch)]} {
        continue
      }
      incr pairs
      set difference [expr {abs($latency($from,$launch) - $latency($to,$capture))}]
      if {$pairs == 1 || $difference > [lindex $worst 0]} {
        set worst [list $difference $launch $capture]
      }
    }
  }
  return [list {*}$worst $pairs]
}

# clock generator
# The divider flops are clocked from the clk_core pin, ahead of the tree, and drive only the
# clock muxes and their own next state, so they are part of the clock path and not tree
# sinks. Their one timed input, the core reset's synchronous clear, is judged by its slack,
# with 50 ps of setup margin because a miss puts the divider a cycle behind the phase counter.
set generator {}
if {$mode eq "func"} {
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[string match {u_clock_reset.count_q*} [get_full_name [get_cells -of_objects $pin]]]} {
      lappend generator $pin
    }
  }
  if {[llength $generator] != 2} {
    figure "clock generator flops" "" "" 2 "found [llength $generator] u_clock_reset.count_q flops"
  }
  # Paths are found from the divider's data pins back, and those from the synchronizer kept:
  # a search from the synchronizer (-from) did not end within 25 minutes on r20's routed
  # database, where this one takes seconds.
  set divider_inputs [get_pins -of_objects [get_cells -of_objects $generator] -filter "direction == input"]
  foreach check {max min} {
    set paths {}
    foreach path [find_timing_paths -to $divider_inputs -path_delay $check -group_path_count 1000 \
                    -endpoint_path_count 100 -unique_paths_to_endpoint] {
      if {[string match {u_clock_reset.u_core_sync.stage_q*} [get_full_name [get_property $path startpoint]]]} {
        lappend paths $path
      }
    }
    set paths [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
    if {![llength $paths]} {
      figure "clock generator $check slack" "" ps 0 "no timed path into the divider" 1
      continue
    }
    set worst [lindex $paths 0]
    figure "clock generator $check slack" [get_property $worst slack] ps [dict get {max 50 min 0} $check] \
      "from [get_full_name [get_property $worst startpoint]]" 1
  }
}

# insertion delay, tree and skew per domain
# Latency counts from the clock port, so the divided clocks include the divider and mux.
set domains [dict get {func {clk_core clk_half clk_qtr} shift {scan_clk}} $mode]
set insertion_limits {clk_core 350 clk_half 420 clk_qtr 420}
set sram_domains {clk_core}
foreach domain $domains {
  set master [expr {$domain eq "scan_clk" ? "scan_clk" : "clk_core"}]
  set port_arrival [get_property [sta::find_pin $master] arrival_max_rise]
  set pins {}
  foreach pin [all_registers -clock [get_clocks $domain] -clock_pins] {
    if {$pin ni $generator} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    figure "$domain registers" 0 "" 1 "no register clock pins" 1
    continue
  }

  set latest {}
  set latest_of_kind {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      figure "$domain insertion" "" ps "" "no clock arrival at [get_full_name $pin]"
      set latest {}
      break
    }
    set latency($domain,[get_full_name $pin]) [expr {$arrival - $port_arrival}]
    if {![llength $latest] || $arrival - $port_arrival > [lindex $latest 0]} {
      set latest [list [expr {$arrival - $port_arrival}] [get_full_name $pin]]
    }
    set kind [expr {[dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]] ? "SRAM" : "register"}]
    if {![dict exists $latest_of_kind $kind] || $arrival - $port_arrival > [lindex [dict get $latest_of_kind $kind] 0]} {
      dict set latest_of_kind $kind [list [expr {$arrival - $port_arrival}] [get_full_name $pin]]
    }
  }
  if {![llength $latest]} {
    continue
  }

  # A built tree drives the registers from clock buffers, not from the mux or gate.
  set leaves {}
  foreach net [get_nets -of_objects $pins] {
    dict set leaves [get_full_name $net] $net
  }
  set buffered 0
  foreach net [dict values $leaves] {
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      if {[string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr buffered
      }
    }
  }
  figure "$domain leaf nets on buffers" $buffered "" 1 "of [dict size $leaves], [llength $pins] registers" 1

  if {[dict exists $insertion_limits $domain]} {
    figure "$domain insertion" [lindex $latest 0] ps [dict get $insertion_limits $domain] \
      "from $master at [lindex $latest 1]"
  } else {
    puts [format "%-6s %-3s %-34s %10.1f ps    no limit  at %s" $mode $corner "$domain insertion" {*}$latest]
  }

  # latest register and latest SRAM clock pin, each on its own
  foreach kind {register SRAM} {
    set name "$domain insertion, $kind"
    if {[dict exists $latest_of_kind $kind]} {
      lassign [dict get $latest_of_kind $kind] value pin
      if {[dict exists $insertion_limits $domain]} {
        figure $name $value ps [dict get $insertion_limits $domain] "from $master at $pin"
      } else {
        puts [format "%-6s %-3s %-34s %10.1f ps    no limit  at %s" $mode $corner $name $value $pin]
      }
    } elseif {[dict exists $insertion_limits $domain] && ($kind eq "register" || $domain in $sram_domains)} {
      figure $name "" ps [dict get $insertion_limits $domain] "no $kind clock pin on $domain"
    } else {
      puts [format "%-6s %-3s %-34s %10s       no %s clock pin on %s" $mode $corner $name none $kind $domain]
    }
  }

  lassign [worst_pair $domain $domain] difference launch capture pairs
  if {$pairs} {
    figure "$domain skew" $difference ps 80 "$pairs pairs, $launch to $capture"
  } else {
    figure "$domain skew" "" ps 80 "no register-to-register paths"
  }
}

# skew at the crossing registers, both directions
foreach domain [lrange $domains 1 end] {
  lassign [worst_pair clk_core $domain] difference launch capture pairs
  lassign [worst_pair $domain clk_core] back_difference back_launch back_capture back_pairs
  puts [format "%-6s %-3s %-34s %10.1f ps    %d pairs, %s to %s" $mode $corner "clk_core to $domain skew" \
    $difference $pairs $launch $capture]
  puts [format "%-6s %-3s %-34s %10.1f ps    %d pairs, %s to %s" $mode $corner "$domain to clk_core skew" \
    $back_difference $back_pairs $back_launch $back_capture]
  if {$back_pairs && (!$pairs || $back_difference > $difference)} {
    lassign [list $back_difference $back_launch $back_capture] difference launch capture
  }
  if {$pairs + $back_pairs} {
    figure "$domain crossing skew" $difference ps 80 "[expr {$pairs + $back_pairs}] pairs, $launch to $capture"
  } else {
    figure "$domain crossing skew" "" ps 80 "no crossing register pairs found"
  }
}

# clock path length against distance, clk_core
# The sinks are the register and SRAM clock pins, and the clock gate copies pass the clock
# on. Near the pin a detour of a few um makes a large ratio, so near sinks are left out.
if {"clk_core" in $domains} {
  set ratio_limit 1.3
  set near_um 100
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set routed [block_is_routed $block]
  puts [format "%-6s %-3s %-34s %s" $mode $corner "clk_core path length" [expr {$routed
    ? "routed wire from driver to load pin, summed over the nets of the path"
    : "no wires in the database, Manhattan distance from driver to load pin, summed over the nets"}]]
  set sinks {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {$pin ni $generator} {
      lappend sinks [get_full_name $pin]
    }
  }
  set port [$block findBTerm clk_core]
  if {$port eq "NULL"} {
    figure "clk_core path ratio" "" "" $ratio_limit "no clk_core port in the database"
  } elseif {[catch {clock_tree_walk $port $routed} loads]} {
    figure "clk_core path ratio" "" "" $ratio_limit $loads
  } else {
    lassign [pin_point $port] port_x port_y
    set far 0
    set missing {}
    set worst {}
    set ratios {}
    foreach sink $sinks {
      if {![dict exists $loads $sink]} {
        lappend missing $sink
        continue
      }
      lassign [dict get $loads $sink] iterm driver net wire layers path
      lassign [pin_point $iterm] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$distance < $near_um * $dbu} {
        continue
      }
      incr far
      set ratio [expr {double($path) / $distance}]
      lappend ratios $ratio
      if {![llength $worst] || $ratio > [lindex $worst 0]} {
        set worst [list $ratio $sink $path $distance]
      }
    }
    if {[llength $missing]} {
      figure "clk_core path ratio" "" "" $ratio_limit \
        "[llength $missing] of [llength $sinks] sinks not found below the clk_core pin, such as [lindex $missing 0]"
    } elseif {!$far} {
      figure "clk_core path ratio" "" "" $ratio_limit "no sink $near_um um or more from the pin"
    } else {
      # The ratio is the tree's construction target, not a limit of the specification, so
      # a sink above it is counted and named but does not fail the report.
      lassign $worst ratio sink path distance
      set ratios [lsort -real -decreasing $ratios]
      set above 0
      foreach value $ratios {
        if {$value > $ratio_limit} {
          incr above
        }
      }
      puts [format "%-6s %-3s %-34s %10.2f       target %5.1f     %s  %d of %d sinks %d um or more from the pin above the target, 99th percentile %.2f, worst %s: path %.1f um, distance %.1f um" \
        $mode $corner "clk_core path ratio" $ratio $ratio_limit [expr {$above ? "ABOVE" : "WITHIN"}] \
        $above $far $near_um [lindex $ratios [expr {int(0.01 * $far)}]] $sink \
        [expr {double($path) / $dbu}] [expr {double($distance) / $dbu}]]
    }
  }
}

# SLVT share of the standard cells, taps, fill and decaps left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells} {
  figure "SLVT share" [expr {100.0 * $slvt / $cells}] % 28 "$slvt of $cells cells"
} else {
  figure "SLVT share" "" % 28 "no placed standard cells"
}

# clock pin slew, only where the SDC limits it
set sdc_text [read [open $sdc_file]]
set slew_limit ""
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)} $line -> slew_limit]} {
      figure "clock slew" "" ps "" "cannot read the limit in: $line"
    }
  }
}
if {$slew_limit ne ""} {
  # clock network pins, and the divider path ahead of each generated clock
  set tree {}
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
      lappend tree $pin
    }
  }
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend tree {*}[get_fanin -to [get_property $clock sources] -flat]
    }
  }
  set checked 0
  set worst {0 ""}
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      figure "clock slew" "" ps $slew_limit "no slew at [get_full_name $pin]"
      continue
    }
    incr checked
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  if {$checked} {
    figure "clock slew" [lindex $worst 0] ps $slew_limit "$checked pins, worst at [lindex $worst 1]"
  } else {
    figure "clock slew" "" ps $slew_limit "no clock pins found"
  }
} else {
  puts [format "%-6s %-3s %-34s no set_max_transition -clock_path in the SDC, not checked" $mode $corner "clock slew"]
}

puts "clock_report $mode $corner: [expr {$failures ? "FAIL, $failures figures" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
