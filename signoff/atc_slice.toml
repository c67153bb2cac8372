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

# the top's tables, simulated when the slice is tested where it stands
[[macro]]
name = "fakeram_256x64"

# PORT BUDGETS
# The top keeps 360 ps of each boundary path, the slice the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
