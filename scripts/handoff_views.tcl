# Hand-off views of the final database, one mode and corner a session: the standalone SDC of
# the mode, for func the late and early Liberty models, and with VIEW_FIRST the LEF, both
# netlists, the pin table and copies of the GDS and SPEF.
# env: VIEW_ODB, VIEW_SPEF, VIEW_GDS, VIEW_MODE (func or shift), VIEW_CORNER (ss, tt or ff),
#      VIEW_OUT, VIEW_FIRST, PYTHON

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set platform $flow_home/platforms/asap7
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set work $out/work
file mkdir $out $work

# origin line of every header
set database $::env(VIEW_ODB)
set database_name [string map [list $root/ ""] [file join [pwd] $database]]
set digest [string range [lindex [exec sha256sum $database] 0] 0 15]
set origin "Written by scripts/handoff_views.tcl from $database_name (sha256 $digest...)"
set sram_note "Timing through the SRAM macros rests on their typical-only models, so it is an estimate."

proc write_with_header {source target prefix lines {suffix ""}} {
  set input [open $source r]
  set output [open $target w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  foreach line $lines {
    puts $output "$prefix$line$suffix"
  }
  fcopy $input $output
  close $input
  close $output
}

# libraries of this corner only
# With several corners loaded, the fast view took the slow clock-to-output, so each corner
# is written in a session of its own.
source $platform/liberty_suppressions.tcl
set library_corner [dict get {ss SS tt TT ff FF} $corner]
# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA passes no edge through a
# gate whose arc to GCLK carries the kit's 'when : "(ENA) + (!ENA * SE)"'. The gated
# registers would lose their clock, and the port delays would count from another reference
# register than sign-off's (r46). So shift reads run-time copies of the sequential
# libraries without that line, as the ECO's timing sessions do, outside the views.
set library_copies [file join [file dirname [file normalize $out]] views_lib_$corner]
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
      file mkdir $library_copies
      set library $library_copies/[file tail $library]
      set stream [open $library w]
      puts -nonewline $stream $text
      close $stream
    }
    read_liberty $library
  }
}
file delete -force $library_copies
# The SRAM macros have a typical view only, which serves every corner.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
set block [ord::get_db_block]

# parasitics
read_spef $::env(VIEW_SPEF)

# constraints of the mode as sign-off reads them
unset -nocomplain ::env(MERGER_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc

# port slacks as signed off, for the read-back of the standalone SDC
set clock_ports [get_ports {clk_core scan_clk}]
set data_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {$port ni $clock_ports} {
    lappend data_ports $port
  }
}
set table [open $work/merger_${mode}_${corner}_ports.csv w]
puts $table "port,slack_max_ps,slack_min_ps"
foreach port $data_ports {
  puts $table "[get_full_name $port],[get_property $port slack_max],[get_property $port slack_min]"
}
close $table

# path slacks of a few ports, with the common-path pessimism removal that port slacks lack
set table [open $work/merger_${mode}_${corner}_paths.csv w]
puts $table "port,slack_max_ps,slack_min_ps"
foreach name {feed_a_data[0] feed_b_valid feed_a_ready export_ready export_data[0] export_valid
    half_phase scan_in[0] scan_out[0] rst_core_n} {
  set slacks {}
  foreach side {max min} {
    set end [lindex [find_timing_paths -through [get_ports $name] -path_delay $side] 0]
    lappend slacks [expr {$end eq "" ? "INF" : [get_property $end slack]}]
  }
  puts $table "$name,[join $slacks ,]"
}
close $table

# figures at the clk_core pin
source $root/scripts/clock_pin_figure.tcl

if {$mode eq "func"} {
  set interfaces {
    feed_a input {feed_a_data[*] feed_a_valid feed_a_last}
    feed_b input {feed_b_data[*] feed_b_valid feed_b_last}
    feed_ready output {feed_a_ready feed_b_ready}
    export_ready input {export_ready}
    export_data output {export_data[*] export_valid}
    phase output {half_phase qtr_phase}
    scan_in input {scan_in[*]}
    scan_out output {scan_out[*]}
  }
  set samples {
    feed_a_data[0] feed_a_data[255] feed_b_data[0] feed_b_valid feed_b_last feed_a_ready
    feed_b_ready export_ready export_data[0] export_data[511] export_valid half_phase qtr_phase
    scan_in[0] scan_in[15] scan_out[0] scan_out[15]
  }
  set table [open $work/merger_func_${corner}_clock_pin.csv w]
  puts $table "interface,scope,port,clock,check,value_ps"
  foreach {interface direction patterns} $interfaces {
    set checks [expr {$direction eq "input" ? {setup max hold min} : {delay_max max delay_min min}}]
    set ports [get_ports $patterns]
    foreach {check side} $checks {
      set figure [pin_figure $ports $direction $side]
      if {[llength $figure]} {
        lassign $figure port clock value
        puts $table [format "%s,worst,%s,%s,%s,%.2f" $interface $port $clock $check $value]
      } else {
        puts $table "$interface,worst,,,$check,unconstrained"
      }
    }
    foreach port $ports {
      set name [get_full_name $port]
      if {$name ni $samples} {
        continue
      }
      foreach {check side} $checks {
        set figure [pin_figure $port $direction $side]
        if {[llength $figure]} {
          puts $table [format "%s,sample,%s,%s,%s,%.2f" $interface $name [lindex $figure 1] $check [lindex $figure 2]]
        } else {
          puts $table "$interface,sample,$name,,$check,unconstrained"
        }
      }
    }
  }
  close $table
}

# standalone SDC
# write_sdc keeps the reference pins that at_mean_arrival gave the port delays, and reading
# those needs the sign-off helper. Each such delay is written as a plain number instead,
# counted from the ideal clock edge: the budget plus the clock arrival at the reference
# register that sign-off used for that check, taken from a timed path of the port (for an
# input the arrival at the port less the budget, for an output the capture clock delay).
# OpenSTA gives such plain delays the same common-path pessimism removal as the reference
# pins, so the port and path slacks come out as signed off.
proc rise_arrival {pin_name side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set values {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    lappend values [expr {[[$paths next] arrival] * 1e12}]
  }
  $paths finish
  if {![llength $values]} {
    error "no rising clock arrival at $pin_name"
  }
  return [tcl::mathfunc::$side {*}$values]
}

proc signed_off_arrival {command ports side budget} {
  foreach port $ports {
    if {$command eq "set_input_delay"} {
      set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $side] 0]
      if {$end ne "" && ![$end is_unconstrained]} {
        return [expr {[get_property [lindex [get_property $end points] 0] arrival] - $budget}]
      }
    } else {
      set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
      if {$end ne "" && ![$end is_unconstrained] && ![$end is_path_delay]} {
        return [expr {[$end target_clk_delay] * 1e12}]
      }
    }
  }
  return ""
}

write_sdc -no_timestamp $work/merger_${mode}_${corner}_tool.sdc
set input [open $work/merger_${mode}_${corner}_tool.sdc r]
set tool_lines [split [read $input] "\n"]
close $input

# delays by clock, reference register, command and side
set delay_pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]$}
set groups {}
foreach line $tool_lines {
  if {[regexp $delay_pattern $line -> command value clock options pin ports]} {
    if {![regexp {(?:^| )-(min|max) } $options -> side]} {
      error "delay without -min or -max: $line"
    }
    if {[string trim [regsub {(?:^| )-(min|max)(?= )} $options ""]] ne "-add_delay"} {
      error "unexpected options of a delay: $line"
    }
    dict lappend groups [list $clock $pin $command $side $value] {*}$ports
  }
}

# Where no path of the group is timed in this mode (a port under case analysis), the rule
# sign-off follows stands in: the late arrival for input max and output min, the early one
# for the others.
set arrivals {}
dict for {key ports} $groups {
  lassign $key clock pin command side value
  set arrival [signed_off_arrival $command $ports $side $value]
  set source path
  if {$arrival eq ""} {
    set late [expr {($command eq "set_input_delay") == ($side eq "max")}]
    set arrival [rise_arrival $pin [expr {$late ? "max" : "min"}]]
    set source rule
  }
  dict set arrivals $key [list $arrival $source]
}

# The delays go where write_sdc put the first of them, one group under each comment.
set body {}
foreach line $tool_lines {
  if {![regexp $delay_pattern $line]} {
    lappend body $line
    continue
  }
  if {[llength $groups] == 0} {
    continue
  }
  dict for {key ports} $groups {
    lassign $key clock pin command side value
    lassign [dict get $arrivals $key] arrival source
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    lappend body [format "# %s %s on %s: %s %s %.1f ps, the %s arrival at %s (early %.1f, late %.1f)" \
      $command $side $clock $value [expr {$sign > 0 ? "+" : "-"}] $arrival \
      [expr {$source eq "path" ? "timed" : "rule's"}] $pin [rise_arrival $pin min] [rise_arrival $pin max]]
    foreach port $ports {
      lappend body [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay -source_latency_included -network_latency_included \[get_ports {%s}\]" \
        $command [expr {$value + $sign * $arrival}] $clock $side $port]
    }
  }
  set groups {}
}
if {[string first "reference_pin" [join $body "\n"]] >= 0} {
  error "a reference pin is left in the $mode SDC"
}

set header [list \
  "merger, mode $mode, corner [string toupper $corner]: constraints of the final layout" \
  "$origin" \
  "and constraints/$mode.sdc, through write_sdc. The file sources nothing." \
  "Port delays are plain numbers that count from the ideal clock edge at the clock pin. Each" \
  "is the budget of constraints/$mode.sdc plus the clock arrival at one of the block's port" \
  "registers that sign-off used for that check (added for inputs, subtracted for outputs)," \
  "as the comment above each group of delays states. Read with the netlist and SPEF in" \
  "OpenSTA, they give the signed-off port slacks." \
  "$sram_note"]
set output [open $out/merger_${mode}_${corner}.sdc w]
foreach line $header {
  puts $output "# $line"
}
puts $output [join $body "\n"]
close $output

set table [open $work/merger_${mode}_${corner}_arrivals.csv w]
puts $table "clock,register_pin,command,side,budget_ps,arrival_ps,taken_from"
dict for {key arrival} $arrivals {
  puts $table [format "%s,%.2f,%s" [join $key ,] [lindex $arrival 0] [lindex $arrival 1]]
}
close $table

# Liberty models
if {$mode eq "func"} {
  # port arcs
  # write_timing_model relates no port to clk_core whose clock the block divides, and its one
  # delay table per output gives hold the late clock-to-output. So the ports of the interfaces
  # above are measured here, per data edge, with the SDC's drivers and loads, as pin_figure
  # measures them, and scripts/liberty_arcs.py takes the drivers out again. The reset ports
  # stay with the tool: a search from one runs through the synchronizers' clear arcs into
  # most of the block.
  set inputs {}
  set outputs {}
  foreach {interface direction patterns} $interfaces {
    lappend ${direction}s {*}[get_ports $patterns]
  }

  # The worst path of each port, data edge and check, setup and hold as in pin_figure. One
  # search from all inputs together did not end in ten minutes, so each port has its own, and
  # an edge that its worst paths leave out gets one more. Each search deletes the paths of
  # the one before, so they are read at once.
  proc worst_input_edges {ends check side} {
    global worst
    set edges {}
    foreach end $ends {
      if {[$end is_unconstrained] || [$end is_path_delay]} {
        continue
      }
      set points [get_property $end points]
      set edge [string map {^ rise v fall} [[lindex $points 0] edge]]
      lappend edges $edge
      set start [get_property [lindex $points 0] arrival]
      set inside [expr {[$end data_arrival_time] * 1e12 - $start}]
      set margin [expr {[$end margin] * 1e12}]
      set latency [expr {[$end target_clk_delay] * 1e12}]
      set value [expr {$side eq "max" ? $inside + $margin - $latency : $latency + $margin - $inside}]
      set key [list [get_full_name [get_property $end startpoint]] $check $edge]
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 1]} {
        dict set worst $key [list [get_name [get_property $end endpoint_clock]] $value]
      }
    }
    return $edges
  }

  set worst {}
  foreach port $inputs {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 64 -endpoint_path_count 2]
      set edges [worst_input_edges $ends $check $side]
      if {![llength $edges]} {
        continue
      }
      foreach edge {rise fall} {
        if {$edge ni $edges} {
          worst_input_edges [find_timing_paths -${edge}_from $port -path_delay $side] $check $side
        }
      }
    }
  }
  set drivers {}
  foreach port $outputs {
    set name [get_full_name $port]
    foreach {check side} {delay_max max delay_min min} {
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
        if {$end ne "" && ![$end is_unconstrained] && ![$end is_path_delay]} {
          dict set worst [list $name $check $edge] \
            [list [get_name [get_property $end startpoint_clock]] [expr {[$end data_arrival_time] * 1e12}]]
        }
      }
    }
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set driver_input [get_pins -of_objects $cell -filter "direction == input"]
    dict set drivers $name [list [get_property $cell ref_name] [get_property $driver_input slew_max] \
      [get_property $driver_input slew_min]]
  }
  foreach port [concat $inputs $outputs] {
    foreach edge {rise fall} {
      set checks [expr {$port in $inputs ? {setup hold} : {delay_max delay_min}}]
      foreach check $checks {
        if {![dict exists $worst [list [get_full_name $port] $check $edge]]} {
          error "no timed $edge path for the $check arc of [get_full_name $port]"
        }
      }
    }
  }
  set table [open $work/merger_func_${corner}_arcs.csv w]
  puts $table "port,check,edge,clock,value_ps,driver,slew_max_ps,slew_min_ps"
  dict for {key entry} $worst {
    lassign $key port check edge
    lassign $entry clock value
    set driver [expr {[dict exists $drivers $port] ? [dict get $drivers $port] : {{} {} {}}}]
    puts $table [format "%s,%s,%s,%s,%.3f,%s" $port $check $edge $clock $value [join $driver ,]]
  }
  close $table

  # The SDC's driving cells would be counted into every arc that the tool writes (25 ps on
  # the clock port), which the integrating level then sees twice, so the tool takes ideal
  # drivers. Of its arcs, those of the clock pin and rst_core_n stay in the models.
  set_drive 0 [all_inputs]
  write_timing_model -library_name merger_$corner $work/merger_${corner}_tool.lib
  set corner_name [string toupper $corner]
  set header [list \
    "merger, func at $corner_name, @ROLE@ view: timing model of the final layout" \
    "$origin" \
    "and constraints/func.sdc with SPEF, through write_timing_model and scripts/liberty_arcs.py." \
    "Every clocked data port has arcs on the rising edge of clk_core, measured on the block" \
    "and counted from the clk_core arrival at the pin. Feed ports move only at clk_half edges" \
    "and export ports only at clk_qtr edges, so they need the multicycle paths given in" \
    "merger_notes.rst. merger_$corner.lib is the late view and merger_${corner}_early.lib the" \
    "early one, the maximum and minimum library of the corner. They differ only in the" \
    "clock-to-output tables." \
    "$sram_note"]
  exec $python $root/scripts/liberty_arcs.py --tool $work/merger_${corner}_tool.lib \
    --arcs $work/merger_func_${corner}_arcs.csv --sdc $out/merger_func_$corner.sdc --corner $corner \
    --platform $platform --header [join $header "\n"] --late $out/merger_$corner.lib \
    --early $out/merger_${corner}_early.lib
}

if {![info exists ::env(VIEW_FIRST)] || !$::env(VIEW_FIRST)} {
  exit
}

# abstract
# The tool covers the whole bounding box on every layer and gives the supply only its M9
# shapes, so scripts/abstract_lef.py redraws the obstructions over the L and adds M8.
write_abstract_lef -bloat_occupied_layers $work/merger_tool.lef
set facts [open $work/merger_abstract.txt w]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend outline [[$points get $i] getX] [[$points get $i] getY]
}
puts $facts "dbu [$block getDbUnitsPerMicron]"
puts $facts "outline $outline"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        puts $facts "supply [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $facts
exec $python $root/scripts/abstract_lef.py --lef $work/merger_tool.lef --facts $work/merger_abstract.txt \
  --origin $origin --out $out/merger.lef

# netlists
# Fill, tap and decap cells have supply pins only. They stay in the netlist with supply pins
# and leave the other, like the flow's own netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $work/merger_tool.v
write_with_header $work/merger_tool.v $out/merger.v "// " [list \
  "merger: netlist of the final layout without supply pins or physical-only cells" "$origin"]
write_verilog -include_pwr_gnd $work/merger_pg_tool.v
write_with_header $work/merger_pg_tool.v $out/merger_pg.v "// " [list \
  "merger: netlist of the final layout with supply pins and every cell" "$origin"]
file delete $work/merger_tool.v $work/merger_pg_tool.v

# pin table
set ::env(PIN_CSV) $out/merger_pins.csv
source $root/scripts/pin_table.tcl

# layout and parasitics
# ASAP7's extraction rules hold one process model (rcx_patterns.rules), so the flow's single
# SPEF is the only corner there is.
file copy -force $::env(VIEW_GDS) $out/merger.gds
write_with_header $::env(VIEW_SPEF) $out/merger.spef "// " [list \
  "merger: parasitics of the final layout, the one RC corner of the kit's extraction rules" \
  "Copied by scripts/handoff_views.tcl from [string map [list $root/ ""] [file join [pwd] $::env(VIEW_SPEF)]]," \
  "which the flow's final stage extracted from $database_name (sha256 $digest...)"]
