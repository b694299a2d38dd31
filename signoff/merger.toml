include = "signoff/merger.limits.toml"
design = "design.json"
patience = 4

# -D flow=build/ci_check -D final=3_place -D variant=base judges an earlier database while
# working. The ECO and final stages write the flow variant 'eco'.
[vars]
flow = "build/flow"
final = "6_final"
variant = "eco"

[files]
synth = "$flow/results/asap7/merger/base/1_2_yosys.v"
odb = "$flow/results/asap7/merger/$variant/$final.odb"
gds = "$flow/results/asap7/merger/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "the feed and export resets are asynchronous pins, synchronized on assertion and release in their own domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_sync.stage_q"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released by its three-stage synchronizer"
