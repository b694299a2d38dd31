# Database, libraries, constraints and parasitics of one mode and corner, as sign-off reads them
fconfigure stdout -buffering line

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
# The test cases under tests/cases/clock_report bring their own small design and constraints.
set sdc_file $root/constraints/$mode.sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set sdc_file [file normalize $::env(CLOCK_SDC)]
}

# design and libraries
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

set library_corner [dict get {ss SS ff FF} $corner]
foreach flavor {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${library_corner}_nldm_$date
  }
}
# The SRAM macros have a typical view only, which serves both corners.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# constraints of the mode, as sign-off reads them
unset -nocomplain ::env(MERGER_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc_file
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every
# gated register of shift mode without a clock. scan_en selects no clock path, so we release it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# parasitics
# ASAP7 has one set of extraction rules, so the same SPEF serves the slow and fast corner.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  # Without a SPEF, the wires are estimated as the flow estimates them at that stage: clock
  # wires on the layers that CLOCK_WIRE_LAYERS names (M5 for CLOCK_PLAN=1, "M6 M7" for
  # CLOCK_PLAN=2; the platform's 51 ohm/um otherwise), or from the global route's guides.
  source $platform/setRC.tcl
  if {[info exists ::env(CLOCK_WIRE_LAYERS)] && [llength $::env(CLOCK_WIRE_LAYERS)] == 1} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYERS)
  } elseif {[info exists ::env(CLOCK_WIRE_LAYERS)] && [llength $::env(CLOCK_WIRE_LAYERS)] == 2} {
    set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
  } elseif {[info exists ::env(CLOCK_WIRE_LAYERS)] && $::env(CLOCK_WIRE_LAYERS) ne ""} {
    error "CLOCK_WIRE_LAYERS names one or two layers, not '$::env(CLOCK_WIRE_LAYERS)'"
  }
  if {[info exists ::env(CLOCK_GUIDES)] && $::env(CLOCK_GUIDES) ne ""} {
    read_guides $::env(CLOCK_GUIDES)
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
