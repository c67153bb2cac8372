include = "signoff/atc_slice.limits.toml"
design = "designs/atc_slice.json"

[files]
synth = "build/atc_slice/results/1_synth.v"
odb = "build/atc_slice/results/6_final.odb"
gds = "build/atc_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_slice.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
