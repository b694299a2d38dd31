# Placement region under the notch, before global placement (runs/r12)
#
# Under the notch only the ring macros, the export register row along the notch's horizontal
# edge (export bits 255:0) and the logic between them may be placed. Without it, global
# placement spread the merge, the hash and the ingress into the ring channels and the band
# above the ring, and about 2,250 nets crossed the ring's west edge, where only M6 runs over
# the macros (runs/r09, r11). With the rest of the logic kept west of the notch's vertical
# edge, the nets that cross are the ring's write and read data, its control and the export
# row's inputs.
#
# The region is a placement group with a region (a fence): global placement places the
# members inside it and every other cell outside it. flow/pre_detail_place.tcl removes it before detailed placement, which then legalizes every
# cell where global placement and its repair left it.
#
# Members: the export row's registers of bits 255:0 (export, holding and keep registers) and
# the logic between them and their ports (output buffers, inverters, input multiplexers); see
# the rule below. A cell fed only from outside stays outside, so the merge's output
# multiplexer does not follow the export row east.
#
# The ports are buffered here, before the group is made, so that the export row's output
# buffers can join it; flow/config.mk sets DONT_BUFFER_PORTS so the flow does not do it again.

source $::env(MERGER_FLOW_DIR)/floorplan/outline.tcl

# The flow sources this file inside a procedure; the procedures below read these as globals.
global x_lo x_hi y_lo y_hi member in_set loads drivers

set block [ord::get_db_block]

# The flow sets the cells not to use after this hook, so set them here first.
set_dont_use $::env(DONT_USE_CELLS)
puts "east_region: buffering ports"
buffer_ports

set margin $::outline(margin)
set x_lo [expr {$::outline(die_w) - $::outline(notch_w)}]
set x_hi [expr {$::outline(die_w) - $margin}]
set y_lo $margin
set y_hi [expr {$::outline(die_h) - $::outline(notch_h) - $margin}]

proc bare {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# seeds
set member [dict create]
set seeds 0
foreach inst [$block getInsts] {
  if {[regexp {^u_export\.(export_data|hold_q|keep_q)\[(\d+)\]} [bare $inst] -> reg bit] && $bit < 256} {
    dict set member [$inst getId] 1
    incr seeds
  }
}
if {$seeds != 768} {
  utl::error FLW 120 "east_region: found $seeds export row registers, expected 768"
}

# A port counts as a member load when it sits on the notch's horizontal edge.
proc port_in_region {bterm} {
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  return [expr {$x >= $::x_lo && $y >= $::y_hi}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  if {[$inst isFixed]} {
    return 0
  }
  return 1
}

# Members are the largest set of logic cells in which every cell has all its loads among the
# members (or on the region's ports) and at least one driver among them: start from every
# logic cell, and drop cells that break either rule until none does.
set in_set [dict create]
set loads [dict create]
set drivers [dict create]
foreach inst [$block getInsts] {
  if {![is_logic $inst] || [dict exists $member [$inst getId]]} {
    continue
  }
  set id [$inst getId]
  set load_ids {}
  set driver_ids {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend load_ids [[$other getInst] getId]
        }
      }
      foreach bterm [$net getBTerms] {
        if {![port_in_region $bterm]} {
          lappend load_ids -1
        }
      }
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend driver_ids [[$other getInst] getId]
        }
      }
    }
  }
  if {[llength $load_ids] == 0} {
    continue
  }
  dict set in_set $id 1
  dict set loads $id $load_ids
  dict set drivers $id $driver_ids
}

# users: for each cell, the candidates that list it as a load or a driver
set users [dict create]
dict for {id load_ids} $loads {
  foreach other [concat $load_ids [dict get $drivers $id]] {
    dict lappend users $other $id
  }
}

proc holds {id} {
  foreach other [dict get $::loads $id] {
    if {!([dict exists $::member $other] || [dict exists $::in_set $other])} {
      return 0
    }
  }
  foreach other [dict get $::drivers $id] {
    if {[dict exists $::member $other] || [dict exists $::in_set $other]} {
      return 1
    }
  }
  return 0
}

set work [dict keys $in_set]
while {[llength $work] > 0} {
  set next [dict create]
  foreach id $work {
    if {[dict exists $in_set $id] && ![holds $id]} {
      dict unset in_set $id
      if {[dict exists $users $id]} {
        foreach other [dict get $users $id] {
          dict set next $other 1
        }
      }
    }
  }
  set work [dict keys $next]
}
set absorbed [dict size $in_set]
dict for {id flag} $in_set {
  dict set member $id 1
}

set region [odb::dbRegion_create $block east_row]
odb::dbBox_create $region [ord::microns_to_dbu $x_lo] [ord::microns_to_dbu $y_lo] \
  [ord::microns_to_dbu $x_hi] [ord::microns_to_dbu $y_hi]
set group [odb::dbGroup_create $region east_row]
set count 0
foreach id [dict keys $member] {
  set inst [odb::dbInst_getInst $block $id]
  $group addInst $inst
  $region addInst $inst
  incr count
}
puts [format "east_region: %d members (%d registers, %d logic cells) in x %.2f-%.2f, y %.2f-%.2f um" \
  $count $seeds $absorbed $x_lo $x_hi $y_lo $y_hi]
