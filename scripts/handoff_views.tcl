# Hand-off views, one mode and corner a session: the mode's SDC as read on the layout, for
# func also the Liberty model of the corner, and with VIEW_FIRST the LEF and the netlist.
# env: VIEW_ODB, VIEW_MODE (func or shift), VIEW_CORNER (ss or ff), VIEW_OUT, VIEW_SPEF

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
file mkdir $out

# libraries of this corner only
# With several corners loaded, the fast view took the slow clock-to-output, so each corner
# is written in a session of its own.
source $platform/liberty_suppressions.tcl
set library_corner [dict get {ss SS ff FF} $corner]
foreach flavor {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${library_corner}_nldm_$date
  }
}
# The SRAM macros have a typical view only, which serves both corners.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEW_ODB)

# parasitics
read_spef $::env(VIEW_SPEF)

# constraints of the mode as sign-off reads them
set mode $::env(VIEW_MODE)
unset -nocomplain ::env(MERGER_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
write_sdc -no_timestamp $out/merger_${mode}_$corner.sdc

if {$mode eq "func"} {
  # The SDC's driving cells would be counted into every arc of the model (25 ps on the
  # clock port), which the integrating level then sees twice, so the model takes ideal
  # drivers.
  set_drive 0 [all_inputs]
  write_timing_model -library_name merger_$corner $out/merger_$corner.lib
}

if {[info exists ::env(VIEW_FIRST)] && $::env(VIEW_FIRST)} {
  write_abstract_lef -bloat_occupied_layers $out/merger.lef
  write_verilog $out/merger.v
}
