# Read-back of the hand-off views in OpenROAD or OpenSTA, one part a session. It prints what
# it read, and scripts/check_views.py judges that.
# env: CHECK_PART (lef, netlist, timing or model), CHECK_VIEWS, CHECK_MODE, CHECK_CORNER,
#      CHECK_WRAPPER, CHECK_WRAPPER_SDC, CHECK_LATE, CHECK_EARLY, CHECK_SAMPLES (model)

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set views $::env(CHECK_VIEWS)
set part $::env(CHECK_PART)

# In shift, the clock gates' SE is held at 1, and OpenSTA passes no edge through the kit's
# ICG arc with its 'when : "(ENA) + (!ENA * SE)"'. Shift is read with copies of the
# sequential libraries without that line, as the views were written.
proc read_corner_libraries {corner {mode func}} {
  # The kit's Liberty has timing groups on output pins (STA-1212), which are harmless.
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  global platform
  set library_corner [dict get {ss SS tt TT ff FF} $corner]
  set copies [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_views_lib_[pid]]
  foreach flavor {RVT LVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      set library $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${library_corner}_nldm_$date
      if {$mode eq "shift" && $group eq "SEQ"} {
        set stream [open $library r]
        set text [read $stream]
        close $stream
        if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0} {
          error "$library has no clock-gate 'when' line to remove"
        }
        file mkdir $copies
        set library $copies/[file tail $library]
        set stream [open $library w]
        puts -nonewline $stream $text
        close $stream
      }
      read_liberty $library
    }
  }
  file delete -force $copies
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

switch $part {
  lef {
    # abstract against the kit's technology LEF (OpenROAD)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/merger.lef
    set master [[ord::get_db] findMaster merger]
    if {$master eq "NULL"} {
      error "merger.lef holds no macro merger"
    }
    set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    puts "size [$master getType] [expr {[$master getWidth] / $scale}] [expr {[$master getHeight] / $scale}]"
    foreach terminal [$master getMTerms] {
      foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] {
          puts [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$terminal getName] [$terminal getSigType] \
            [$terminal getIoType] [[$box getTechLayer] getName] [expr {[$box xMin] / $scale}] \
            [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
        }
      }
    }
    foreach box [$master getObstructions] {
      puts [format "obstruction %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [expr {[$box xMin] / $scale}] \
        [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
    }
  }
  netlist {
    # netlist with supply pins, linked on the kit's LEF (OpenROAD)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
      read_lef $platform/lef/$macro.lef
    }
    read_verilog $views/merger_pg.v
    link_design merger
    set block [ord::get_db_block]
    puts "instances [llength [$block getInsts]]"
    puts "ports [llength [$block getBTerms]]"
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "supply $name 0"
      } else {
        puts "supply $name [llength [$net getITerms]]"
      }
    }
  }
  timing {
    # standalone SDC and SPEF on the netlist (OpenSTA)
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    read_corner_libraries $corner $mode
    read_verilog $views/merger.v
    link_design merger
    read_spef $views/merger.spef
    read_sdc $views/merger_${mode}_$corner.sdc
    report_worst_slack -max
    report_worst_slack -min
    foreach port [concat [all_inputs] [all_outputs]] {
      puts "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
    foreach name $::env(CHECK_PATH_PORTS) {
      set slacks {}
      foreach side {max min} {
        set end [lindex [find_timing_paths -through [get_ports $name] -path_delay $side] 0]
        lappend slacks [expr {$end eq "" ? "INF" : [get_property $end slack]}]
      }
      puts "path $name [join $slacks]"
    }
  }
  model {
    # late and early Liberty model in a wrapper, timed at the clk_core pin like the block (OpenSTA)
    set corner $::env(CHECK_CORNER)
    read_liberty -max $::env(CHECK_LATE)
    read_liberty -min $::env(CHECK_EARLY)
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_220122.lib.gz
    read_verilog $::env(CHECK_WRAPPER)
    link_design merger_wrapper
    create_clock -name clk_core -period 941.176 [get_ports clk_core]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk_core scan_clk}]]
    set_output_delay 0 -clock clk_core [all_outputs]
    source $::env(CHECK_WRAPPER_SDC)
    report_worst_slack -max
    source $root/scripts/clock_pin_figure.tcl
    foreach {port direction} $::env(CHECK_SAMPLES) {
      set checks [expr {$direction eq "input" ? {setup max hold min} : {delay_max max delay_min min}}]
      foreach {check side} $checks {
        set figure [pin_figure [get_ports $port] $direction $side]
        puts "figure $port $check [expr {[llength $figure] ? [lindex $figure 2] : "none"}]"
      }
    }
  }
}
puts "read-back $part done"
