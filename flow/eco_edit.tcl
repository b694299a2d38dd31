# ECO on the routed database, third session: the edits that need new cells and new wires.
# Reads the routed database with the threshold swaps (5_5_eco_swapped.odb, from
# flow/eco_apply.tcl) and the parasitics that flow/eco.tcl extracted from the same wires
# (5_4_eco.spef; a swap changes no wire). Writes the edited design as DEF with the wires of
# every changed net removed (5_6_eco_edit.def), the list of those nets
# (5_6_eco_reroute.txt), the constraints (5_6_eco_edit.sdc) and the database
# (5_6_eco_edit.odb). flow/eco_route.tcl (ECO_EDIT=1) routes the listed nets with every other
# wire held as it is; flow/eco_reroute.tcl (ECO_EDIT=2) routes them in OpenROAD's ECO form.
#
# The edits:
#   a buffer on each input port that reaches logic without one (scan_in[0] went straight to
#     a scan flop's SI after flow/scan_stitch.tcl and missed hold in shift, r13);
#   a repeater beside the sinks of a clock net whose driver is far from them, and a new
#     route for other clock nets with a slow edge (four register clock pins over 60 ps at
#     TT in r13: the divider at the end of the port wire, leaf nets the router detoured);
#   slew and capacitance repair (76 pins over 320 ps at SS, 12 clock-gate SE pins at TT);
#   setup repair. Hold is not repaired here (see below).
# Only new and resized cells move in legalization. A cell whose master changed only its
# threshold keeps its outline, pins and metal, so its nets keep their wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_swapped.odb 5_5_eco_swapped.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads

# --- the design before the edits
# A cell's layout key: its master without the threshold suffix, place and orientation.
proc inst_state {inst} {
  set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
  lassign [$inst getLocation] x y
  return [list $master $x $y [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [inst_state $inst]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_net [$net getName] [net_pins $net]
  }
}

# --- clock nets whose driver is far from its register sinks
# In r13 the divider flops and the core clock mux sat at the end of the 143 um wire from
# the clk_core port's buffer (106 ps of slew at SS, 129 at TT on another such pin). A net
# that drives register or clock-gate clock pins from more than 100 um away from the middle
# of its sinks gets a repeater there (the next longest in r13, a leaf net at 86 um, had
# its pins under 55 ps at SS). This is done before any timing is computed: the
# divided clocks are generated from these pins, and inserting the buffer after the timer
# had traced their source paths crashed it (Genclks::copyGenClkSrcPaths).
proc clock_sink {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  return [expr {$pin eq "CLK" && [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}
set repeated_nets [dict create]
set index 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
      incr registers [clock_sink $iterm]
    }
  }
  if {$registers == 0 || $driver eq ""} {
    continue
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$driver getAvgXY] found dx dy
  set distance [ord::dbu_to_microns [expr {abs($dx - $cx) + abs($dy - $cy)}]]
  if {$distance <= 100} {
    continue
  }
  set name [$net getName]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [get_nets $name] \
    -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
    -buffer_name eco_clock_repeater_$index -net_name eco_clock_repeater_net_$index
  set sink_net [[lindex $sinks 0] getNet]
  $sink_net setSigType CLOCK
  dict set repeated_nets $name $net
  dict set repeated_nets [$sink_net getName] $sink_net
  utl::info FLW 448 [format "ECO: repeater eco_clock_repeater_%d on clock net %s, %d sinks %.1f um from the driver" \
    $index $name [llength $sinks] $distance]
  incr index
}

set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef]} {
  utl::error FLW 460 "ECO: $spef is missing (flow/eco.tcl writes it)"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc report_slack {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
report_slack "routed, with the threshold swaps"

# The resizer estimates each net that it changes from placement: the routed wires that
# the database holds are not global routes, and repair on a routed design read from disk
# stops on the first changed net (RSZ-0074, runs/r13). Unchanged nets keep the SPEF.
rename design_is_routed merger_design_is_routed
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# --- input ports without a buffer
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [$bterm getName]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name eco_port_buffer_[regsub -all {[^A-Za-z0-9]} $name _]
  utl::info FLW 443 "ECO: buffer on input $name"
}

# --- register clock pins with a slow edge
# signoff holds register clock pins to 60 ps at TT; this session reads the slowest corner,
# where r13's four pins over the limit read 76 to 132 ps and the next 52. Nets with such a
# pin that got no repeater above are routed again (leaf nets that the router detoured).
set clock_limit [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 55}]
set clock_slews {}
foreach pin [all_registers -clock_pins] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
puts "Slowest register clock pins (ps, slowest corner):"
foreach entry [lrange $clock_slews 0 14] {
  puts [format "  %7.1f %s" {*}$entry]
}
set detoured_nets [dict create]
foreach entry $clock_slews {
  lassign $entry slew name
  if {$slew <= $clock_limit} {
    break
  }
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if {$net eq "NULL" || [dict exists $repeated_nets [$net getName]]} {
    continue
  }
  dict set detoured_nets [$net getName] $net
  utl::info FLW 444 [format "ECO: clock pin %s at %.1f ps, net %s routed again" $name $slew [$net getName]]
}

# The driver of a net with a register clock pin over ECO_CLOCK_UPSIZE_PS at this corner
# goes one size up, if it is a clock gate or a buffer. In r20 the five pins over signoff's
# 60 ps at TT (60.95 ps worst) were on two leaf nets of the merge's staging entries, each
# driven by an ICGx4 copy with 11 to 23 registers, and read 75 to 77 ps here; the routes
# were not detours, so routing them again (r22) cannot mend them.
set upsize_limit [expr {[info exists ::env(ECO_CLOCK_UPSIZE_PS)] ? $::env(ECO_CLOCK_UPSIZE_PS) : 70}]
set upsize_order {
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
set upsized [dict create]
foreach entry $clock_slews {
  lassign $entry slew name
  if {$slew <= $upsize_limit} {
    break
  }
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [dict exists $upsized [$driver getName]]} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^((ICG|BUF)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size family flavor]} {
    utl::warn FLW 498 "ECO: clock pin $name at [format %.1f $slew] ps, driver $master is no clock gate or buffer"
    continue
  }
  set sizes [dict get $upsize_order $family]
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    utl::warn FLW 499 "ECO: clock pin $name at [format %.1f $slew] ps, no larger size than $master"
    continue
  }
  set bigger [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavor]
  if {$bigger eq "NULL"} {
    utl::warn FLW 499 "ECO: clock pin $name at [format %.1f $slew] ps, no larger size than $master"
    continue
  }
  $driver swapMaster $bigger
  dict set upsized [$driver getName] 1
  utl::info FLW 445 [format "ECO: clock pin %s at %.1f ps, driver %s from %s to %s" $name $slew \
    [$driver getName] $master [$bigger getName]]
}

# --- slew, capacitance and setup
repair_design -verbose
report_slack "after slew repair"
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
report_slack "after setup repair"

# --- hold: not repaired here
# With both corners loaded, a divided clock takes the slow corner's latency up to its
# divider at the fast corner too, so this session sees hold misses that sign-off, one
# corner at a time, does not: u_export.export_data[124]/SI at -7.7 ps here, met in r13's
# sign-off, took 87 buffers without moving (runs/r14). The edits above add delay on
# data paths (buffers) or move every clock of the generator alike (the repeater); hold
# is judged by sign-off on the routed result.
rename design_is_routed ""
rename merger_design_is_routed design_is_routed
report_slack "before legalization"

# --- legalization: only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] &&
      [lindex [dict get $before_inst $name] 0] eq [lindex [inst_state $inst] 0] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} message]} {
  write_db $::env(RESULTS_DIR)/5_6_eco_unlegal.odb
  catch {check_placement -verbose}
  utl::error FLW 471 "ECO: legalization failed ($message); the design before it is 5_6_eco_unlegal.odb"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# --- the nets to route again: new nets, nets whose pins changed, nets of new, resized or
# moved cells, and the slow clock nets
set reroute [dict create]
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_state $inst]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
dict for {name net} $detoured_nets {
  dict set reroute $name $net
}
set destroyed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  $net clearGuides
}
utl::info FLW 441 "ECO: $changed_insts cells new, resized or moved; [dict size $reroute] nets to route again, $destroyed wires removed"

set file [open $::env(RESULTS_DIR)/5_6_eco_reroute.txt w]
foreach name [lsort [dict keys $reroute]] {
  puts $file $name
}
close $file
write_def $::env(RESULTS_DIR)/5_6_eco_edit.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_eco_edit.sdc
# flow/eco_reroute.tcl (ECO_EDIT=2) reads the database; flow/eco_route.tcl the DEF
write_db $::env(RESULTS_DIR)/5_6_eco_edit.odb
