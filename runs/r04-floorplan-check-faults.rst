r04: the floorplan check on a faulty database
=============================================

tests/cases/floorplan_faults.tcl takes the placed database of r03 and plants one fault of
each kind: bank 2's state macro turned to R90, feed_a_ready moved to the south edge, a scan
flop moved into the notch, and one scan flop's SI disconnected. scripts/check_floorplan.tcl
must fail on it::

    FAULT_ODB=<r03 3_place.odb> FAULT_OUT=build/flow/place_faults.odb \
      openroad -exit tests/cases/floorplan_faults.tcl
    CHECK_ODB=build/flow/place_faults.odb ... openroad -exit scripts/check_floorplan.tcl

It exits 1 and names every fault::

    FAIL: _171972_ lies in the notch
    FAIL: g_bank[2].u_bank.u_state_ram.u_macro is rotated (R90); fakeram pins must stay on a vertical edge
    FAIL: g_bank[2].u_bank.u_state_ram.u_macro is R90, expected R0
    FAIL: g_bank[2].u_bank.u_state_ram.u_macro is not flush with the north edge
    FAIL: bank 2 channel -31.99 um, expected about 10
    FAIL: pin feed_a_ready on side south, expected west
    FAIL: feed A pins are not all above feed B pins
    FAIL: scan chain 0 forks or breaks after 760 flops (0 scan inputs, ports: )

On the unchanged database the same command passes (r03). scripts/check_flow.tcl failed on
its first real input in r01 (6,272 open supply pins) and passed once the flow connected them.
