# Global routing layers and capacity

# Signals on M2 to M7; M8 and M9 carry only the supply mesh. Clock nets above the leaves
# (the trunk rule of flow/post_cts.tcl) go on M5 and M6, over the macros and clear of
# the dense lower layers, and with CLOCK_PLAN=2 on M6 and M7, whose resistance per um is
# about 0.6 times M5's (M7 takes the verticals).
if {[info exists ::env(MERGER_CLOCK_PLAN)] && $::env(MERGER_CLOCK_PLAN) == 2} {
  set_routing_layers -signal M2-M7 -clock M6-M7
} else {
  set_routing_layers -signal M2-M7 -clock M5-M6
}
set_global_routing_layer_adjustment M2-M7 0.25

# notch
# The router's grid covers the die's bounding box, and it took the notch (outside the L)
# as free space for the export wires at the inner corner, so the notch is blocked on
# every routing layer.
source $::env(MERGER_FLOW_DIR)/floorplan/outline.tcl
set block [ord::get_db_block]
set x0 [ord::microns_to_dbu [expr {$::outline(die_w) - $::outline(notch_w)}]]
set y0 [ord::microns_to_dbu [expr {$::outline(die_h) - $::outline(notch_h)}]]
set x1 [ord::microns_to_dbu $::outline(die_w)]
set y1 [ord::microns_to_dbu $::outline(die_h)]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}
