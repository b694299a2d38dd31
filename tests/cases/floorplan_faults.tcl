# Bad input for scripts/check_floorplan.tcl: a placed database with one fault of each kind.
# env: FAULT_ODB (placed database to start from), FAULT_OUT (database to write)

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# a bank macro turned by 90 degrees
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "g_bank\[2\].u_bank.u_state_ram.u_macro"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# a feed pin moved to the south edge
set bterm [$block findBTerm feed_a_ready]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set layer [[ord::get_db_tech] findLayer M5]
odb::dbBox_create $pin $layer 30000 0 30024 192
$pin setPlacementStatus "FIRM"

# clk_core moved out of its column, 20 um east (a fault with CLOCK_PLAN=2 only)
set bterm [$block findBTerm clk_core]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {[$box xMin] + 20000}]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x 0 [expr {$x + 24}] 192
$pin setPlacementStatus "FIRM"

# a standard cell in the notch
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 5000}] [expr {[$die yMax] - 5000}]
    break
  }
}

# a broken scan chain: one flop loses its scan input
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(FAULT_OUT)
