# ECO on the routed database: threshold swaps judged one mode and one corner a session, with
# the constraints read as sign-off reads them. No wire changes, so nothing is routed again.
# Run by `make eco` after flow/eco.tcl and flow/eco_apply.tcl, in this order:
#
#   MERGER_ECO_STEP=setup  func at SS:  faster thresholds on the endpoints still short of setup
#                                       (the capture register included, which flow/eco.tcl's
#                                       repair leaves alone), where none gains the capture
#                                       leaf's clock driver one threshold slower, then every
#                                       cell output's setup slack at SS to 5_6_eco_slack.txt
#   MERGER_ECO_STEP=hold   func at FF, then shift at FF: slower thresholds on the cells of each
#                                       path short of hold, its registers included, only where
#                                       5_6_eco_slack.txt leaves setup to spare
#   MERGER_ECO_STEP=hold   MERGER_ECO_ROUND=2 and on (up to MERGER_ECO_ROUNDS): func at FF, then
#                                       shift at FF again, with the swaps of every round before
#   MERGER_ECO_STEP=check  func at SS:  setup after every swap, for the log; at FF, hold
#
# Why hold takes rounds: the output ports' delays are taken from the register nearest the mean
# clock arrival of their clock when the SDC is read (at_mean_arrival). A hold swap of a register
# changes its clock pin's load, the arrivals on its leaf net and so that mean, and sign-off, which
# reads the SDC on the swapped design, can pick another reference register. In r39 the shift
# session's 90 swaps left export_data[242] at +0.50 ps against the reference that it had read,
# and sign-off read -0.024 ps against the one that it then picked (runs/r37-sram-trim.rst). Each
# later round reads the SDC on the design with every earlier swap, as sign-off does; a round that
# finds no endpoint short of the margin swaps nothing, and sign-off then reads what it read.
#
# Each session applies the swaps of the sessions before it (5_6_eco_<step>_<mode>[_<round>].txt) to
# 5_5_eco_swapped.odb (or 5_6_eco_cells.odb, below) in memory and writes its own; flow/eco_apply.tcl (MERGER_ECO_PASS=
# timing) then applies them all to the database on disk.
#
# Why sessions of their own: flow/eco.tcl loads both corners at once and reads the SDC that
# the route stage wrote, whose port delays take the reference register that was nearest the
# mean clock arrival before extraction. On r20 that session saw no hold miss, while sign-off
# found 62 at FF. Read like sign-off (one corner's libraries, the SPEF, then constraints/
# MODE.sdc, so that the port references are taken on extracted clocks), the same database
# gave sign-off's figures to the hundredth of a ps: setup -1.92 ps at SS in func, hold -2.42
# ps at FF in func and -4.86 ps (58 endpoints) at FF in shift.
#
# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA then passes no edge
# through the gate: the kit's ICG arc to GCLK carries 'when : "(ENA) + (!ENA * SE)"', which
# it does not evaluate under case analysis. Every gated register would lose its clock. So
# the session reads run-time copies of the kit's sequential libraries with that one line
# removed from the ICG cells (written under 5_6_eco_lib/, never committed); no other cell
# of those libraries carries it.

fconfigure stdout -buffering line
# the kit's libraries' timing groups from output ports, read as intended
suppress_message STA 1212
foreach name {MERGER_ECO_STEP MERGER_ECO_MODE MERGER_ECO_CORNER MERGER_ECO_DIR MERGER_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    utl::error FLW 501 "ECO timing: $name is not set"
  }
}
set step $::env(MERGER_ECO_STEP)
set round [expr {[info exists ::env(MERGER_ECO_ROUND)] ? $::env(MERGER_ECO_ROUND) : 1}]
set rounds [expr {[info exists ::env(MERGER_ECO_ROUNDS)] ? $::env(MERGER_ECO_ROUNDS) : 1}]
if {![string is integer -strict $round] || ![string is integer -strict $rounds] || $round < 1 \
      || $round > $rounds || ($round > 1 && $step ne "hold")} {
  utl::error FLW 550 "ECO timing: round $round of $rounds does not fit step $step"
}
set mode $::env(MERGER_ECO_MODE)
set corner $::env(MERGER_ECO_CORNER)
set dir $::env(MERGER_ECO_DIR)
set root $::env(MERGER_ROOT)
if {$step ni {setup hold check} || $mode ni {func shift} || $corner ni {SS FF}} {
  utl::error FLW 502 "ECO timing: step $step, mode $mode or corner $corner unknown"
}

# --- libraries of the one corner
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_dir $dir/5_6_eco_lib
file mkdir $lib_dir
foreach flavor {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set file $platform/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date
    if {$group eq "SEQ"} {
      set stream [open $file r]
      set text [read $stream]
      close $stream
      set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      if {$removed == 0} {
        utl::error FLW 503 "ECO timing: $file has no ICG 'when' line to remove"
      }
      set file $lib_dir/[file tail $file]
      set stream [open $file.tmp w]
      puts -nonewline $stream $text
      close $stream
      file rename -force $file.tmp $file
    }
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/$macro.lib
}

# The database and its parasitics: 5_5_eco_swapped with 5_4_eco.spef, or with ECO_EDIT=3
# flow/eco_cells.tcl's 5_6_eco_cells with its own extraction.
set base [expr {[info exists ::env(MERGER_ECO_BASE)] ? $::env(MERGER_ECO_BASE) : "5_5_eco_swapped"}]
set base_spef [dict get {5_5_eco_swapped 5_4_eco.spef 5_6_eco_cells 5_6_eco_cells.spef} $base]
read_db $dir/$base.odb
set block [ord::get_db_block]
set db [ord::get_db]

# --- swaps of the sessions before this one
set order {setup_func hold_func hold_shift}
for {set later 2} {$later <= $rounds} {incr later} {
  lappend order hold_func_$later hold_shift_$later
}
set this ${step}_$mode[expr {$round > 1 ? "_$round" : ""}]
set earlier [expr {$step eq "check" ? $order : [lrange $order 0 [expr {[lsearch $order $this] - 1}]]}]
set frozen [dict create]
foreach name $earlier {
  set file $dir/5_6_eco_$name.txt
  if {![file exists $file]} {
    utl::error FLW 504 "ECO timing: $file is missing"
  }
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 2} {
      utl::error FLW 505 "ECO timing: unreadable line in $file: $line"
    }
    lassign $line inst_name master_name
    set inst [$block findInst $inst_name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 506 "ECO timing: no instance $inst_name or no master $master_name ($file)"
    }
    $inst swapMaster $master
    # A cell that one session swapped is not swapped back by the next.
    dict set frozen $inst_name 1
  }
  close $stream
}
utl::info FLW 507 "ECO timing, $this at $corner: [dict size $frozen] swaps of [llength $earlier] earlier sessions applied"

# --- parasitics, then the constraints as sign-off reads them
read_spef $dir/$base_spef
set ::clock_tree_built 1
unset -nocomplain ::env(MERGER_SCAN_EN_FREE)
read_sdc $root/constraints/$mode.sdc

proc report_state {label} {
  global mode corner
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  puts [format "== %s (%s, %s): worst %s slack %.2f ps, %d endpoints below 0" $label $mode $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_cmd $side]] [llength $ends]]
}

# --- threshold flavors
proc twin {master_name direction} {
  # direction: faster or slower
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavor]} {
    return ""
  }
  set next [dict get [dict create faster {R L L SL SL ""} slower {SL L L R R ""}] $direction $flavor]
  if {$next eq ""} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc path_insts {path_end with_capture} {
  # instances of the data path, launch register first, each once; no macro
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || $inst in $insts} {
      continue
    }
    lappend insts $inst
  }
  if {!$with_capture} {
    set end [get_property $path_end endpoint]
    if {![get_property $end is_port]} {
      set capture [sta::sta_to_db_inst [get_cells -of_objects $end]]
      set insts [lsearch -all -inline -not -exact $insts $capture]
    }
  }
  return $insts
}

proc endpoint_slack {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

proc endpoint_names {side margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path_end endpoint]
    lappend names [list [get_full_name $end] [get_property $end is_port]]
  }
  return $names
}

proc get_pins_or_port {entry} {
  lassign $entry name is_port
  return [expr {$is_port ? [get_ports $name] : [get_pins $name]}]
}

set swaps [dict create]
set margin 0.5

if {$step eq "setup"} {
  report_state "before"
  # Each endpoint short of setup: of the path's cells with a faster twin, the swap that gains
  # most at the endpoint, until it meets the margin or no swap gains.
  # Path ends go stale once a swap changes the timing graph, so the endpoints are named first.
  foreach end_name [endpoint_names max $margin] {
    set end [get_pins_or_port $end_name]
    set slack [endpoint_slack $end max]
    for {set round 0} {$round < 8 && $slack < $margin} {incr round} {
      set best ""
      set best_slack $slack
      foreach inst [path_insts [lindex [find_timing_paths -to $end -path_delay max -group_path_count 1 \
                                          -endpoint_path_count 1] 0] 1] {
        set master [$inst getMaster]
        set faster [twin [$master getName] faster]
        if {$faster eq ""} {
          continue
        }
        $inst swapMaster $faster
        set trial [endpoint_slack $end max]
        $inst swapMaster $master
        if {$trial > $best_slack + 0.05} {
          set best $inst
          set best_slack $trial
          set best_master $faster
        }
      }
      if {$best eq ""} {
        break
      }
      $best swapMaster $best_master
      dict set swaps [$best getName] [$best_master getName]
      puts [format "  setup %s: %s to %s, %.2f -> %.2f ps" [get_full_name $end] [$best getName] \
        [$best_master getName] $slack $best_slack]
      set slack $best_slack
    }
  }

  # Endpoints still short with every data-path cell at its fastest: the capture leaf's clock
  # driver (a gate copy or tap buffer) one threshold slower, which delays that leaf at SS by
  # about 9 to 15 ps. r46 kept -0.17 ps on a read path from bank 7's state macro, whose clock
  # the SRAM trim put 19 ps after its capture register's. A swap is kept only if the endpoint
  # gains and the leaf stays inside the clock limits with margin: SS slew at its pins 70 ps
  # (sign-off's 60 ps is at TT), no later than the latest register before, every timed pair
  # through it within 70 ps of skew, hold at its D pins no worse than 5 ps, and no other
  # endpoint below the margin or its worst before. The FF hold sessions after this one repair
  # the paths into the leaf. Clock-gate enables are left alone, since their driver is a trunk buffer.
  set clock_slew_guard 70.0
  set pair_skew_guard 70.0
  set hold_guard 5.0

  proc clock_arrival {pin {required 1}} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      if {!$required} {
        return ""
      }
      utl::error FLW 567 "ECO timing: no clock arrival at [get_full_name $pin] ($arrival)"
    }
    return $arrival
  }

  proc worst_other {end side} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 2 -endpoint_path_count 1 \
                        -sort_by_slack] {
      if {[get_full_name [get_property $path_end endpoint]] ne [get_full_name $end]} {
        return [get_property $path_end slack]
      }
    }
    return 1e9
  }

  proc worst_at {pins side} {
    if {![llength $pins]} {
      return 1e9
    }
    set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9}]
  }

  set short [endpoint_names max $margin]
  set latest ""
  if {[llength $short]} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set arrival [clock_arrival [get_pins "[$inst getName]/CLK"]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    puts [format "  latest register clock arrival at SS before the clock swaps: %.1f ps" $latest]
  }

  foreach end_name $short {
    if {[lindex $end_name 1]} {
      continue
    }
    set end [get_pins_or_port $end_name]
    set slack [endpoint_slack $end max]
    if {$slack >= $margin} {
      continue
    }
    set capture [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {[regexp {^ICG} [[$capture getMaster] getName]]} {
      puts [format "  setup %s: %.2f ps at a clock-gate enable, no clock swap" [get_full_name $end] $slack]
      continue
    }
    set clock_iterm [$capture findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }

    # the leaf: its driver and register clock pins
    set clock_net [$clock_iterm getNet]
    set driver ""
    set leaf {}
    set data_pins {}
    set registers_only 1
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set load_master [$inst getMaster]
      if {![$load_master isSequential] || [regexp {^ICG} [$load_master getName]] \
            || [[$iterm getMTerm] getName] ne "CLK"} {
        set registers_only 0
        continue
      }
      lappend leaf [get_pins "[$inst getName]/CLK"]
      lappend data_pins {*}[get_pins -quiet "[$inst getName]/D"]
    }
    if {$driver eq "" || !$registers_only || [dict exists $swaps [$driver getName]]} {
      continue
    }
    set master [$driver getMaster]
    set slower [twin [$master getName] slower]
    if {$slower eq "" || ![regexp {^(ICG|BUF)} [$master getName]]} {
      continue
    }

    # timed pairs through the leaf, as the clock report forms them
    set leaf_names {}
    foreach pin $leaf {
      dict set leaf_names [get_full_name $pin] 1
    }
    set partners {}
    foreach pin $data_pins {
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        lappend partners $start
      }
    }
    foreach path_end [find_timing_paths -from $leaf -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1] {
      if {![catch {get_full_name [get_property $path_end endpoint_clock_pin]}]} {
        lappend partners [get_property $path_end endpoint_clock_pin]
      }
    }
    set partner_arrivals [dict create]
    foreach pin $partners {
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [dict exists $leaf_names $name] || [dict exists $partner_arrivals $name]} {
        continue
      }
      set arrival [clock_arrival $pin 0]
      if {$arrival ne ""} {
        dict set partner_arrivals $name $arrival
      }
    }
    set before {}
    foreach pin $leaf {
      lappend before [clock_arrival $pin]
    }
    set other_before [worst_other $end max]
    set hold_before [worst_at $data_pins min]

    $driver swapMaster $slower
    set trial [endpoint_slack $end max]
    set other_after [worst_other $end max]
    set hold_after [worst_at $data_pins min]
    set worst_slew 0
    set leaf_latest ""
    set worst_pair 0
    foreach pin $leaf arrival_before $before {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        utl::error FLW 566 "ECO timing: no slew at [get_full_name $pin] ($slew)"
      }
      set worst_slew [expr {max($worst_slew, $slew)}]
      set arrival [clock_arrival $pin]
      if {$leaf_latest eq "" || $arrival > $leaf_latest} {
        set leaf_latest $arrival
      }
      # a pair already over the guard may not grow
      foreach partner_arrival [dict values $partner_arrivals] {
        set difference [expr {abs($partner_arrival - $arrival)}]
        if {$difference > $pair_skew_guard && $difference > abs($partner_arrival - $arrival_before) + 0.005} {
          set worst_pair [expr {max($worst_pair, $difference)}]
        }
      }
    }
    set taken [expr {$trial > $slack + 0.05 && $other_after >= min($margin, $other_before) - 0.005 \
                       && $worst_slew <= $clock_slew_guard && $leaf_latest <= $latest \
                       && $worst_pair == 0 && $hold_after >= min($hold_guard, $hold_before) - 0.005}]
    puts [format "  setup %s: capture clock driver %s to %s, %.2f -> %.2f ps; other endpoints %.2f -> %.2f ps;\
      leaf of %d registers, slew %.1f ps, latest %.1f ps (design %.1f), %d pairs, worst over the guard %.1f ps,\
      hold at D %.2f -> %.2f ps: %s" \
      [get_full_name $end] [$driver getName] [$slower getName] $slack $trial $other_before $other_after \
      [llength $leaf] $worst_slew $leaf_latest $latest [dict size $partner_arrivals] $worst_pair $hold_before $hold_after \
      [expr {$taken ? "taken" : "not taken"}]]
    if {$taken} {
      dict set swaps [$driver getName] [$slower getName]
    } else {
      $driver swapMaster $master
    }
  }
  report_state "after"

  # Setup slack at every cell output, for the hold sessions.
  set stream [open $dir/5_6_eco_slack.txt w]
  puts $stream "# cell output pin or register data input, worst setup slack through it (ps), func at SS, after the setup swaps"
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      # every output, and a register's data inputs, whose setup time a swap changes too
      set term [[$iterm getMTerm] getName]
      if {![$iterm isOutputSignal] && !($sequential && [$iterm isInputSignal] && $term in {D SI})} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/$term"]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} {
        utl::error FLW 508 "ECO timing: no setup slack at [get_full_name $pin] ($slack)"
      }
      puts $stream [format "%s %.2f" [get_full_name $pin] $slack]
      incr count
    }
  }
  close $stream
  utl::info FLW 509 "ECO timing: setup slack at $count pins written to 5_6_eco_slack.txt"
}

if {$step eq "hold"} {
  set slack_file $dir/5_6_eco_slack.txt
  if {![file exists $slack_file]} {
    utl::error FLW 510 "ECO timing: $slack_file is missing"
  }
  set setup [dict create]
  set stream [open $slack_file]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 511 "ECO timing: unreadable line in $slack_file: $line"
    }
    dict set setup {*}$line
  }
  close $stream
  # A swap is taken only where the setup slack at SS through the cell's output stays above
  # the guard after its cost. A slower threshold costs at SS about three times what it gains
  # at FF (the kit's RVT to LVT delay ratio is larger at the slow corner), so each swap books
  # three times its hold gain against that slack; the check session measures the real cost.
  set guard 25.0
  set cost_factor 3.0
  report_state "before"
  set stuck {}
  for {set pass 1} {$pass <= 6} {incr pass} {
    set ends [endpoint_names min $margin]
    if {![llength $ends]} {
      break
    }
    set changed 0
    foreach end_name $ends {
      set end [get_pins_or_port $end_name]
      if {$end_name in $stuck} {
        continue
      }
      set entry $end_name
      set end_name [lindex $entry 0]
      set slack [endpoint_slack $end min]
      if {$slack >= $margin} {
        continue
      }
      set best ""
      set best_gain 0.05
      foreach inst [path_insts [lindex [find_timing_paths -to $end -path_delay min -group_path_count 1 \
                                          -endpoint_path_count 1] 0] 1] {
        set name [$inst getName]
        if {[dict exists $frozen $name]} {
          continue
        }
        set master [$inst getMaster]
        set slower [twin [$master getName] slower]
        if {$slower eq ""} {
          continue
        }
        # the setup slack left at every output of the cell and at a register's data inputs
        set room 1e9
        foreach iterm [$inst getITerms] {
          set key "$name/[[$iterm getMTerm] getName]"
          if {[dict exists $setup $key]} {
            set room [expr {min($room, [dict get $setup $key])}]
          }
        }
        $inst swapMaster $slower
        set trial [endpoint_slack $end min]
        $inst swapMaster $master
        set gain [expr {$trial - $slack}]
        if {$gain > $best_gain && $room - $cost_factor * $gain > $guard} {
          set best $inst
          set best_gain $gain
          set best_master $slower
        }
      }
      if {$best eq ""} {
        lappend stuck $entry
        puts [format "  hold %s: %.2f ps, no swap left within the setup guard" $end_name $slack]
        continue
      }
      $best swapMaster $best_master
      set name [$best getName]
      dict set swaps $name [$best_master getName]
      foreach iterm [$best getITerms] {
        set key "$name/[[$iterm getMTerm] getName]"
        if {[dict exists $setup $key]} {
          dict set setup $key [expr {[dict get $setup $key] - $cost_factor * $best_gain}]
        }
      }
      puts [format "  hold %s: %s to %s, %.2f -> %.2f ps" $end_name $name [$best_master getName] \
        $slack [expr {$slack + $best_gain}]]
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  report_state "after"
  # The setup guard of the next session: the slack left, as booked here.
  set stream [open $slack_file.tmp w]
  puts $stream "# cell output pin, worst setup slack through it (ps), func at SS, less the costs booked by the hold swaps"
  dict for {key value} $setup {
    puts $stream [format "%s %.2f" $key $value]
  }
  close $stream
  file rename -force $slack_file.tmp $slack_file
}

if {$step eq "check"} {
  report_state "after every timing swap"
  if {$corner eq "SS"} {
    report_tns -digits 1
    report_checks -path_delay max -format full_clock_expanded -digits 1
  } else {
    report_checks -path_delay min -format full_clock_expanded -digits 1
  }
}

if {$step ne "check"} {
  set stream [open $dir/5_6_eco_$this.txt.tmp w]
  dict for {name master} $swaps {
    puts $stream [list $name $master]
  }
  close $stream
  file rename -force $dir/5_6_eco_$this.txt.tmp $dir/5_6_eco_$this.txt
  utl::info FLW 512 "ECO timing, $this: [dict size $swaps] swaps written to 5_6_eco_$this.txt"
}
