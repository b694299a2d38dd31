include = "signoff/merger.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/merger/base/1_synth.v"
odb = "build/flow/results/asap7/merger/base/6_final.odb"
gds = "build/flow/results/asap7/merger/base/6_final.gds"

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
