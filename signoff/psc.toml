include = "signoff/psc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/psc/results/1_synth.v"
odb = "build/psc/results/6_final.odb"
gds = "build/psc/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after floorplan and global placement"

[power]
mode = "func"
