include = "signoff/zws_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/zws_top/1_synth.v"
odb = "build/zws_top/6_final.odb"
gds = "build/zws_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zws_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zws_top.shift.sdc"]

# Project model of the macro whose kit view is an empty stub
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode low"
