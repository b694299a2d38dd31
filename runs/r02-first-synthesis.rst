r02: first synthesis of the RTL
===============================

``make synth`` on the first complete RTL, MERGE_DEPTH = 4 (the RTL default), at the mission
clock (941.176 ps) with the slow Liberty (CORNER = WC), ASAP7_USE_VT = LVT RVT SLVT, an empty
ADDER_MAP_FILE, SYNTH_ARGS = -noabc and DFFHQx4 barred, so that every flop maps to DFFHQN.
Yosys took 3 min 45 s. From build/flow/reports/asap7/merger/base/synth_stat.txt::

    103647 2.87E+04 cells
     21542 6.28E+03   DFFHQNx1_ASAP7_75t_L
         9    3.412   DFFASRHQNx1_ASAP7_75t_L
       306   80.307   ICGx1_ASAP7_75t_R
    Chip area for module '\merger': 28704.231880

================================  ===========  ================
Item                              Plan         r02
================================  ===========  ================
Flops                             23,000       21,551
Other standard cells              26,500       82,075
Synthesized instances             49,500       103,647
Standard-cell area, scan flops    ..           15,827 um2
Macro area                        14,747 um2   14,747 um2
SLVT share                        at most 28%  10.2%
================================  ===========  ================

The flop count is close to the plan; the logic is three times larger. Most of it is
two-input and AO/OA cells (8,461 AO21, 7,194 NAND2, 6,567 OA211, 5,137 XNOR2, 10,946
inverters, 7,958 buffers): the kit has no MUX2, so every bit of a multiplexer becomes an
AO/OA cell, and the comparators of the flow banks and of the merge's order check are
XNOR trees.

With the plan's buffer allowance (7,070 to 16,170 for hold at the macro inputs, scan hold,
ports and the tree) the placed count at depth 4 would be about 110,700 to 119,800. That is
above the limits file's ceiling of 100,000 cells and twice the specification's estimate of
50,000. MERGE_DEPTH nearest 50,000 is the smallest allowed, 2, but the testbench stalls the
feeds at depth 2, and 3 is the smallest depth that keeps full rate. Even at depth 2 the design
stays near 90,000, so the logic itself has to shrink.

Outline
-------

flow/floorplan.py sizes the L from this netlist with the flops counted as SDFH::

    floorplan: die 343.008 x 216.0 um, notch 137.376 x 97.2 um, core 59534 um2,
    utilization 52.0% (21542 flops as scan flops, 123 masters)

The plan expected a box of 314 by 196 um (an L of 50,500 um2).
