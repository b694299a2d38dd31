# PRE_FINAL_REPORT_TCL: settings for the flow's final report.

# M8 and M9 carry only the supply mesh and have no resistance in the platform, which
# stops the final IR analysis (PSM-0021); give them the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The die is an L. OpenROAD marks the blockages it creates over the notch, one on every
# layer, as system-reserved, and refuses to delete them (ODB-1111). The flow's
# deleteRoutingObstructions, run just after this hook before 6_final.def is written,
# deletes every obstruction and so stopped there (runs/r12). Deleting skips the system's
# own; the project's M1-M7 blockages over the notch (flow/fastroute.tcl) are still deleted
# as before. 6_final.odb is written ahead of this and keeps all of them.
if {[info commands ::odb::merger_obstruction_destroy] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::merger_obstruction_destroy
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::odb::merger_obstruction_destroy $obstruction
  }
}
