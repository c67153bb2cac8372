include = ["signoff/atc_top.limits.toml", "signoff/atc_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/atc_top/results/1_synth.v"
odb = "build/atc_top/results/6_final.odb"
gds = "build/atc_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "atc_slice"
lef = "build/atc_slice/views/atc_slice.lef"
gds = "build/atc_slice/results/6_final.gds"
lib = { slow = "build/atc_slice/views/atc_slice_slow.lib", typical = "build/atc_slice/views/atc_slice_typical.lib", fast = "build/atc_slice/views/atc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through atc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "cfg_rst_n asserts asynchronously and is released through atc_reset_sync"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "atc_invalidate"
text = ["default: begin"]
reason = "state resets to IDLE and every arm assigns one of the six listed states, so no input reaches the two unused state codes"
