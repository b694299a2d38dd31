r03b and r03c: long bank paths registered in the RTL
====================================================

Run r03 placed the depth-3 RTL at -572 ps before repair. The worst groups were the decide
result of a bank going through the park decode and the ring port mux to the address pins of
the ring macros (635 endpoints), and the same result going back to every bank's slot flags
(65 endpoints a bank). Both cross 100 to 300 um between the bank rows and the ring under the
notch, with ten logic levels before the wire::

    Startpoint: g_bank[2].u_bank.res_kind_q[1]
    Endpoint:   u_release.g_ring_data[3].u_data_ram.u_macro/addr_in[4]
    slack (VIOLATED)                                   -572.2

The same database after the flow's repair_timing (placement parasitics, ideal clocks, SS)
was at -23.9 ps, so repair closes most of it, but at the cost of 2,538 resized cells and
189 buffers on paths that the plan meant to register anyway.

Fixes in the RTL, two placement runs (``make place`` in a folder of its own, then
repair_timing with the flow's cell restrictions and scripts/timing_triage.tcl):

* r03b: a park is written to the ring from the record register one cycle later, so the
  ring port sees only flops; the freed slot goes back to the banks from a register beside
  the ring; each bank copies the record's sequence, tag and retry flag at the grant; results
  leave a bank one-hot; the release round robin is a mask; staging credits come from flops.
* r03c: the late grant selects the bank macro address last, the merge compares six
  timestamp pairs instead of twelve, and the window word has its own bypass select.

====  ===============  =============  ============================  ===========================
Run   Synth cells      Placed cells   Before repair WNS / TNS       After repair WNS / TNS
====  ===============  =============  ============================  ===========================
r03   98,830           102,083        -572.2 ps / -659.2 ns         -23.9 ps / -0.164 ns
r03b  97,944           101,417        -575.9 ps / -236.7 ns         -37.6 ps / -0.156 ns
r03c  97,841           101,282        -568.9 ps / -174.4 ns         0.0 ps / 0 ns
====  ===============  =============  ============================  ===========================

clk_half and clk_qtr had no failing endpoint in any of the three runs. Figures through the
SRAM macros rest on typical-only views and are estimates. The window rules, decision order
and credits are unchanged, and the bench still gives feed rate 1000 and latency 15.

Not run here: the tree, post-tree repair, hold, routing and the fast corner. A worst slack of
0.0 ps after repair leaves no margin for skew at the crossing and bank registers. The largest
groups before repair are now the merge read pointer fanning out to its check registers
(-569 ps, repaired by buffering), the arbiter to the far banks' macros (-435 ps) and the
export unit (-241 ps).
